Release runs
============

A release run is ``make signoff`` in a clean clone with an empty build
folder. It builds both levels and the hit cap's change from RTL to GDS, runs
the sign-off command on all four configurations and runs every script of the
project's own. Each step writes its log and exit status under
``build/release``.

Run U1 (commit 934328b)
-----------------------

The run was stopped once in the top's detailed route and resumed with
``make signoff`` in the same clone, so its stages after the top's global
route were built in the second start. Twelve of its seventeen steps passed.

==============================  ========  ===========================================
Step                            Result    Figures and cause
==============================  ========  ===========================================
``levels``                      pass      partition SIGNOFF PASS: setup +65.7 ps SS,
                                          hold +10.6 ps FF, power 35.45 mW
``hru-signoff``                 FAIL      setup +45.4 ps SS, hold +4.0 ps FF, DRC
                                          passes; fails on the pending row
                                          ``hru:slack`` with no miss under it, and
                                          on ``record`` against T5's setup figure
``hru_layer_eco-signoff``       FAIL      setup +40.6 ps, hold +12.3 ps, 274 cells
                                          added; ``[frozen]`` names R5's removed
                                          hold buffer ``hold3380``, which is
                                          ``hold3386`` in this build
``hru_eco-layout``              FAIL      two steps wrote one scratch file of the
                                          frozen-content stamp at once
``hru_eco-signoff``             FAIL      no layout (as above)
``scan-shift-hru_eco``          FAIL      no layout; passed when run again alone
                                          after ``hru_eco-clocks`` had built it
                                          (40 chains)
``final-checks``                pass
``hru-clocks``                  pass      every interface within 30 ps; worst
                                          ``trk_ready`` register -26.5 ps off the
                                          mean (SS)
``hru_eco-clocks``              pass      every interface within 30 ps
``flat-timing``                 pass      0 of 8 sessions fail
``flat-timing-eco``             pass      0 of 8 sessions fail
``scan-shift-hru_layer``,       pass      every chain shifts with no wrong bit
``scan-shift-hru``,
``scan-shift-hru_layer_eco``
``fourstate``, ``proofs``       pass
``views``                       pass      four hand-offs under ``build/handoff``
==============================  ========  ===========================================

The top's detailed route at 12 threads took 2 hours 21 minutes and ended
with no marker. The routed change found nothing to swap. The flow's final
report (``func``, sign-off view) and the sign-off command read the top as
follows:

===========  =============  ============  ==============
Corner       Flow setup     Flow hold     Sign-off
===========  =============  ============  ==============
SS           +47.8 ps       +1.4 ps       setup +45.4 ps
FF           +208.4 ps      +10.0 ps      hold +4.0 ps
===========  =============  ============  ==============

The sign-off run also read 293.67 mW on the workload, 5,145.6 um2 of
standard cells in the spine and 342,370 um of wire.

Flat timing of the whole unit in ``func`` (both builds had no unconstrained
endpoint in either mode):

=================  ==============  ==============  ==============  ==============
Build              Setup SS        Hold SS         Setup FF        Hold FF
=================  ==============  ==============  ==============  ==============
frozen             +45.3 ps        +3.8 ps         +208.9 ps       +6.4 ps
with the hit cap   +45.3 ps        +3.8 ps         +210.6 ps       +8.2 ps
=================  ==============  ==============  ==============  ==============

Every boundary path kept its share at each side. The least margins to a
share in the frozen build were 69.2 ps (input setup), 55.5 ps (input hold),
215.6 ps (output setup) and 5.4 ps (output hold).

The three causes of failure were fixed in commits fb333b3 and 2d56758: the
pending rows ``hru:slack`` and ``hru_flat_timing`` were removed, the
``[frozen]`` exception names ``hold3386``, and each stamp writes a scratch
file named after its process in one shell line. The top's sign-off was not
run again with ``--record`` on this build, because the build was lost with
the machine before that run.

Run U2 (commit 2d56758)
-----------------------

The run started in a clean clone with an empty build folder and ran
without a stop. The first phase (both levels and the hit cap's change to
GDS, and the partition's sign-off) took 1 hour 54 minutes, of which the
top's detailed route at 12 threads took 55 minutes and ended with no
marker. Fifteen of its seventeen steps passed.

==============================  ========  ===========================================
Step                            Result    Figures and cause
==============================  ========  ===========================================
``levels``                      pass      partition SIGNOFF PASS: setup +65.7 ps SS,
                                          hold +10.6 ps FF, power 35.45 mW
``hru-signoff``                 FAIL      setup +45.4 ps SS, hold +4.0 ps FF, DRC
                                          and LVS pass; fails on ``mutants`` (the
                                          command could not start one bench run)
                                          and on ``record`` against T5's setup
``hru_layer_eco-signoff``       pass      SIGNOFF PASS: setup +40.6 ps, hold
                                          +12.3 ps, 274 cells added
``hru_eco-layout``              pass      no swap in the routed change
``hru_eco-signoff``             FAIL      setup +45.4 ps SS, hold +4.0 ps FF; every
                                          check passes but ``record``, because
                                          ``runs/signoff.csv`` had no row for the
                                          changed top
``final-checks``                pass      SLVT 0.3% partition, 2.2% top
``hru-clocks``                  pass      every interface within 30 ps; worst
                                          ``road_ready`` register +27.1 ps off the
                                          mean (SS)
``hru_eco-clocks``              pass      every interface within 30 ps
``flat-timing``                 pass      0 of 8 sessions fail
``flat-timing-eco``             pass      0 of 8 sessions fail
``scan-shift-hru_layer``,       pass      every chain shifts with no wrong bit
``scan-shift-hru``,
``scan-shift-hru_layer_eco``,
``scan-shift-hru_eco``
``fourstate``, ``proofs``       pass
``views``                       pass      four hand-offs under ``build/handoff``
==============================  ========  ===========================================

The top's sign-off step printed:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 352 s
           error run: the bench did not start: prlimit: failed to execute
           .../signoff/hru.full/mutants/bench0/test=core_reset.sh: Text file busy
   SIGNOFF FAIL hru (not signed off): 28 passed; failed: mutants, record;
           not applicable: frozen, antenna, rebuilt, faults

The changed top's sign-off step printed:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hru_eco: run once with
           --record, and commit it
   SIGNOFF FAIL hru_eco (not signed off): 30 passed; failed: record;
           not applicable: antenna, rebuilt, faults

The first error of the top's step is the command's own. It wrote the bench script and could
not execute it, because the file was still open for writing, while the
changed partition's sign-off and five other steps ran beside it. The
mutants of the same RTL passed in run U1, and the changed top's mutants
passed in this run. The other two errors are a stale and a missing record.
The build repeats U1 exactly where both ran the same stages: the
partition's slack, the top's slack (+45.427 ps and +4.005 ps) and the flat
timing figures are equal.

After the run, these sign-off runs were made on its build, from a second
clone whose build folder is a link to U2's:

* ``signoff run signoff/hru.toml --record --only slack`` wrote the top's
  setup and hold slack (commit 1eec4b9).
* ``signoff run signoff/hru_eco.toml --record`` ended in SIGNOFF PASS and
  wrote the changed top's first record (commit 7399b69).
* ``signoff run signoff/hru.toml`` at commit 1eec4b9 ended in SIGNOFF FAIL
  on ``routing`` alone, because the kernel killed one of its OpenROAD runs
  for lack of memory while three top-level sign-off runs ran side by side.
  Its ``mutants`` and ``record`` passed.
* ``signoff run signoff/hru.toml`` at commit 7399b69, run alone, ended in
  SIGNOFF PASS (30 passed, ``record`` among them).
* ``signoff run signoff/hru_eco.toml`` at commit 7399b69 ended in SIGNOFF
  PASS (31 passed, ``record`` among them).

Every level has so passed the sign-off command on U2's databases: the
partition and the changed partition within the run, both tops in the runs
after it. That is not the single clean run that signs the design off.

The changed top reads setup +45.4 ps SS, hold +4.0 ps FF and 292.7 mW. The
hold buffers counted by ``scripts/hold_buffers.tcl`` on U2's databases are
1,107 in the partition and 1,092 in the top (455 on port paths, 491 on scan
hops, 146 functional).

Flat timing of the frozen build, ``func`` at SS, as the script printed it:

.. code-block:: text

   Unconstrained endpoints: 0
   Whole unit: setup WNS 45.3 ps, TNS 0.0 ps
   Whole unit: hold WNS 3.8 ps, TNS 0.0 ps
   Boundary setup: WNS 192.4 ps, TNS 0.0 ps over 1176 endpoints
   Boundary hold: WNS 162.6 ps, TNS 0.0 ps over 1176 endpoints
   Least margin in setup: 69.2 ps
   Least margin in hold: 55.5 ps
   Least margin out setup: 215.6 ps
   Least margin out hold: 5.4 ps
   RESULT func_SS PASS

With the hit cap, flat timing reads the same whole-unit setup and hold at
SS (+45.3 ps and +3.8 ps), and +210.6 ps and +8.2 ps at FF against the
frozen build's +208.9 ps and +6.4 ps.

No step was left out. U2 is not the single run in which every step
passes.

Run U3 (commit 67777bb)
-----------------------

The run started in a clean clone with an empty build folder and ran
without a stop, with nothing else on the machine. It took 2 hours 37
minutes. The first phase took 1 hour 45 minutes, of which the top's
detailed route at 12 threads took 53 minutes and ended with no marker.
All seventeen steps passed, so this run signs the design off.

==============================  ========  ===========================================
Step                            Result    Figures
==============================  ========  ===========================================
``levels``                      pass      partition SIGNOFF PASS: setup +65.7 ps SS,
                                          hold +10.6 ps FF, power 35.49 mW,
                                          utilization 42.6%
``hru-signoff``                 pass      SIGNOFF PASS: setup +45.4 ps SS, hold
                                          +4.0 ps, 293.67 mW, IR drop 1.37%,
                                          mutants 29 of 30 and 19 of 20
``hru_layer_eco-signoff``       pass      SIGNOFF PASS: setup +40.6 ps, hold
                                          +12.3 ps, 274 cells added, 0 resized,
                                          mutants 29 of 30 and 20 of 20
``hru_eco-layout``              pass      no swap in the routed change
``hru_eco-signoff``             pass      SIGNOFF PASS: setup +45.4 ps SS, hold
                                          +4.0 ps, 292.75 mW
``final-checks``                pass      SLVT 0.3% partition, 2.2% top
``hru-clocks``                  pass      every interface within 30 ps; worst
                                          ``road_ready`` register +27.1 ps off the
                                          mean (SS)
``hru_eco-clocks``              pass      every interface within 30 ps
``flat-timing``                 pass      0 of 8 sessions fail
``flat-timing-eco``             pass      0 of 8 sessions fail
``scan-shift-hru_layer``,       pass      every chain shifts with no wrong bit
``scan-shift-hru``,
``scan-shift-hru_layer_eco``,
``scan-shift-hru_eco``
``fourstate``, ``proofs``       pass
``views``                       pass      four hand-offs under ``build/handoff``
==============================  ========  ===========================================

The four sign-off steps printed:

.. code-block:: text

   SIGNOFF PASS hru_layer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hru: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hru_layer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hru_eco: 31 passed; not applicable: antenna, rebuilt, faults

and the run ended with ``signoff: 17 passed, 0 failed``. The command's
``mutants`` check on the top started every bench run this time. Gate-level
simulation (``gatesim``) ran in all four sign-off steps with the table
model that starts with scrambled words, and passed.

Every figure that U2 also measured is the same but one, down to the
top's slack (+45.427 ps and +4.005 ps), the flat timing summaries of both builds and
the hold buffers that ``scripts/hold_buffers.tcl`` counts on the final
databases (1,107 in the partition, 1,092 in the top). The layout pictures
drawn again from U3's databases by ``make pictures`` are pixel for pixel
those of U2, so the committed ones were kept. The one figure that moved
is the partition's power on the workload, 35.49 mW against U2's 35.45 mW
(35.37 mW against 35.33 mW with the hit cap). Between the two commits the
only change that reaches a simulation is the table model's scrambled
start words (commit 24d6882), which changes the workload run's activity.
The top's power, which takes the partition from its Liberty view, is the
same.

The hand-off views that ``make views`` wrote give each corner its own
timing. The partition's clock-to-output at the smallest load reads
552.9 ps at SS, 389.6 ps at TT and 297.9 ps at FF, so the fast view does
not carry the slow corner's delays.

After the run, ``signoff run --release`` (the release bars, under which
nothing may be open) was run on U3's build for each of the four
configurations, at commit 70cb125, which changes only records and
documents (run K1). Each ended in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS hru_layer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hru: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hru_layer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hru_eco: 31 passed; not applicable: antenna, rebuilt, faults

Run U4 (commits 0295016 and 2d77f7a)
------------------------------------

The run is the first build of the spine whose completion queue keeps the
order in which slots completed (commit 6991473, design review row 54). It
started in a clean clone of commit 0295016 with an empty build folder and
was started again once in the same clone, so the top's stages from global
route on were built in the second start.

In the first start the partition was signed off (SIGNOFF PASS, setup
+65.7 ps SS, hold +10.6 ps FF, 35.49 mW) and the partition with the hit
cap was built, but the top stopped at its routing gate::

    Corner slow: setup WNS -43.9 TNS -2549.7, hold WNS 23.4 TNS 0.0 ps
    Error: grt.tcl, 63 Global route leaves setup -43.9 ps at slow, so detailed routing is not started

Every failing path runs from ``trk_ready`` to the lane buffers. The worst
crosses 290 um of spine to lane 0's ``write_pointer``. The age matrix's 496
registers sit at y = 180 to 240 um, on that path's way north. The layers
that the global route gave the path's long nets were not read. The path had -18.8 ps
after the tree on placement estimates, -56 ps at global route before
repair and -43.9 ps after it. Each step of the second phase then tried to
build the top's global route again side by side, so the run was stopped
by hand.

Commit 2d77f7a routes the most critical tenth of the nets first and on
the less resistive layers (``global_route -resistance_aware
-critical_nets_percentage 10``). Timed from the same clock tree database,
outside the build first and then in the second start, which gave the same
figures:

==============================  ==============  ==============
Global route                    Default         Resistance
                                                aware
==============================  ==============  ==============
Setup at SS before repair       -33.7 ps [#]_   +29.9 ps
Setup at SS after repair        -43.9 ps        +20.0 ps
Hold at FF after repair         +15.0 ps        +15.1 ps
Hold buffers added              154             21
Overflow                        0               0
Clock spread at SS              44.7 ps         37.1 ps
==============================  ==============  ==============

.. [#] against a reference register timed before the global route's
   parasitics were read; -56 ps against the one used after repair.

The second start kept the partition's files and the top up to its clock
tree, rebuilt the top from global route on, and ended after 2 hours 43
minutes with 11 of its 17 steps passed. The top's detailed route
at 12 threads took 70 minutes and ended with no marker (13,832, 2,231,
1,477, 28, 10, 6, 6 and 0 markers after its passes). The routed change
swapped one cell.

==============================  ========  ===========================================
Step                            Result    Figures and cause
==============================  ========  ===========================================
``levels``                      pass      partition SIGNOFF PASS: setup +65.7 ps SS,
                                          hold +10.6 ps FF, 35.49 mW (both starts)
``hru-signoff``                 FAIL      setup +23.8 ps SS, hold +0.9 ps FF,
                                          295.44 mW; fails ``ir`` (VSS 2.04%
                                          against 1.5%) and ``record``
``hru_layer_eco-signoff``       pass      SIGNOFF PASS: setup +40.6 ps, hold
                                          +12.3 ps, 274 cells added, 0 resized
``hru_eco-layout``              pass      no swap in the routed change
``hru_eco-signoff``             FAIL      setup +26.2 ps SS, hold +0.9 ps FF,
                                          294.12 mW, no change at the top; fails
                                          ``ir`` (VSS 1.96%) and ``record``
``final-checks``                pass      SLVT 0.3% partition, 2.4% top
``hru-clocks``,                 FAIL      port registers up to 41.1 ps (SS) off
``hru_eco-clocks``                        the mean against 30 ps
``flat-timing``                 FAIL      2 of 8 sessions fail (func and shift at
                                          SS): spine side of 48 partition outputs
                                          down to -123.1 ps of hold against
                                          -110 ps; whole unit setup +23.4 ps, hold
                                          +9.1 ps
``flat-timing-eco``             FAIL      the same two sessions: 31 outputs, up
                                          to 10.5 ps over the share
``scan-shift-hru_layer``,       pass      every chain shifts with no wrong bit
``scan-shift-hru``,
``scan-shift-hru_layer_eco``,
``scan-shift-hru_eco``
``fourstate``, ``proofs``       pass
``views``                       pass      four hand-offs under ``build/handoff``
==============================  ========  ===========================================

The top's sign-off printed::

    FAIL  ir           1 of 2 items passed, 1627 s
            fail drop/VSS: 2.0437 % (at most 1.5), 14.3 mV at clkbuf_0_clk_spine_north_1 (212.382, 178.2)
    SIGNOFF FAIL hru (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, faults

The worst 20 um tile of the VSS drop map, at x = 200 to 220 um and y = 160
to 180 um, reads 14.3 mV. The next reads 11.4 mV and the partitions 9.6 mV
at most. That tile holds the completion queue's registers and 60 buffers of
its gated clock trees, 22 of them BUFx12, beside the spine's north clock
root. The clock's tree came out unbalanced between its rows after routing:
rows 2 and 3 arrive at 520 to 525 ps and rows 0 and 1 at 548 and 567 ps at
SS, where the global route's estimate spread all registers over 37.1 ps.
The same early rows give the flat timing's hold miss on partition outputs.
Neither cause was worked on in this run.

Two more things were seen. The partition's and the top's ``record`` rows
were renewed apart from the run: ``signoff --record`` on the partition and
the partition with the hit cap, both SIGNOFF PASS with the figures above.
A ``--record`` run of the top beside the top's own sign-off failed to start
a bench run of its mutant check ("Text file busy", the command's fault seen
in U2) and was stopped. In the top's sign-off, the command could not finish
its analysis of the mutants' survivors on the loaded machine, so an SRAM
address mutant that it sets aside by rule stayed a survivor (28 of 30,
against 29 of 30 in U3).

Note that ``flow/hru/finish.tcl`` reads the constraints before the
extracted parasitics, so ``6_final_timing.rpt`` times input paths from a
reference register estimated without them (618.3 against 576.8 ps) and
reads -15.4 ps on ``hit_valid[0]``, where the change stage, the mode
reports and the sign-off command give +26.0 ps in the flow's view and
+23.8 ps at sign-off.

The causes of U4's misses, read on its databases
------------------------------------------------

Static drop. Every point over 10.5 mV lies on one rail: the VSS rail at
y = 178.2 um, the south edge of the first row north of the sensor
keep-out, between x = 190 and 232 um. The worst is 14.3 mV at the spine's
north clock root and 13.7 mV at its neighbours; the next points off that
rail read 9.6 mV, in a partition. In the top's power grid database, the
spine's VSS straps on M5 start at y = 178.717 um over the keep-out's
width, so that rail had no via to them there, and its cells drew their
current along 18 um of M1 and M2 rail to the straps beyond the keep-out.
pdngen stops the M5 straps up to 0.55 um short of the keep-out (0.225 to
0.549 um on its four edges). Commit b1d2624 splits every row within
0.55 um of the keep-out round it; rebuilt on U4's netlist, every
full-width rail next to the keep-out then meets an M5 strap of its net.

Clock rows. The same clock path to a row 3 register and to a row 1
register, timed on the global route's parasitics and on the extraction,
differ stage by stage on the north side only: the north trunk net's wire
capacitance is 18.1 fF at global route and 12.6 fF extracted, row 3's and
row 2's tap nets 15.8 and 16.0 fF against 9.7 and 11.8 fF, and the row 3
spine tree's nets 30 to 50% less as well, while the south trunk reads
21.6 against 22.7 fF and row 1's spine root 16.0 against 20.4 fF. The
routed lengths and layers of the trunk nets match their guides (118 um
on M6 and M7 north, 137 um south), so the estimate's fixed capacitance
per micron is what misses: the extraction reads 0.11 fF/um on the north
trunk and 0.17 fF/um on the south one. The routed tree was therefore 32 ps
faster to row 3 than the tree that the global route balanced.

Run U4b: the routed change balanced by flavour, on U4's database
----------------------------------------------------------------

Commits b1d2624 and c17706a balance the routed tree again on the
extracted parasitics, as the first part of the routed change
(``flow/hru/eco.tcl``): the trunk and the taps keep the partitions' rows
together at both corners, and each row's spine root and branches aim the
spine's registers 8 ps before that row's partitions at SS. Each step moves
one buffer one threshold flavour, so the layout keeps its cells and wires.
Run outside the build on U4's routed top (``5_2_route.odb``), with
``finish.tcl``, ``scripts/clock_report.tcl`` and ``make flat-timing``
(func only) after it:

==============================  ==============  ==============
Figure                          U4              U4b
==============================  ==============  ==============
Swaps in the routed change      1               19
Clock spread at SS              71.4 ps         32.7 ps
Port registers off the mean     41.1 ps         19.4 ps
Setup at SS (flow's view)       +26.0 ps        +38.1 ps
Hold at SS and FF               -1.4, +0.5 ps   +13.5, +9.4 ps
Flat timing, func at SS         fails           passes
Flat timing, func at FF         passes          passes
Out hold margin at SS           -13.1 ps        +20.1 ps
In hold margin at FF            35.6 ps         32.0 ps
==============================  ==============  ==============

A first try (commit b1d2624) balanced the spine at both corners. It gave a
spread of 37.1 ps and port registers within 21.5 ps, but left the spine
side of seven ``u_layer6`` outputs 1.9 ps over their hold share at SS,
because the routed tree's spine runs later against its partitions at SS
than at FF. Hence the 8 ps lead at SS.

The change stage took 9.5 minutes at 8 threads, against 3 minutes before.
Shift mode, flat timing of the build with the hit cap and sign-off were
not run on U4b.

Run U5 (commit c17706a)
-----------------------

``make signoff`` in a clean clone of commit c17706a, with an empty build
folder, from 22:09. CI run C13 ran beside its first 40 minutes.

The partition signed off as in U4 (SIGNOFF PASS, setup +65.7 ps SS, hold
+10.6 ps FF, 35.49 mW). The top with the rows split off the keep-out's
edge placed, built its tree and passed its routing gate (setup +10.3 ps at
SS and hold +15.0 ps at FF after repair, no overflow). Its clock tree at
global route spread its rows' spine means over 550.0 to 559.4 ps at SS.

Detailed routing at 12 threads ended after 64 passes with 2 markers
(13,820, 2,118, 1,508, 56, 9, 6, 5, 5, then 4 for over 40 passes, then
2), so the stage stopped with ``Detailed routing left 2 violations``. Both
are shorts on M6 between ``clk_row_1`` and ``u_layer2``'s blockage, 0.2 um
wide at the partition's east edge (x = 181.24 to 181.44 um, y = 153.0 and
180.3 um): the M6 ends of the net's vias down from M7 reach into the
partition. The release's second phase then started its seven steps, and
four of them began the top's detailed route again side by side, into the
same files, so the run was stopped by hand.

A second try on the failed database, with only ``clk_row_1``'s wires taken
away (``flow/hru/route_repair.tcl``), stopped at once on a pin of an
untouched net without an access point (DRT-1231), the fault that the
closing notes of the sign-off command describe for a routed block.
``scripts/route_repair.sh`` now adds each such pin's net to the nets
routed again and tries once more. Run on U5's failed database outside the
build, its first two tries each stopped on one more pin without an access
point (``g_entry[3].word[22]`` of lane 1's buffer, then
``g_entry[6].word[11]`` of lane 2's), about 7 minutes a try. The third
passed pin access and routed the whole top again: 1,311 markers after its
first pass. It was stopped by the end of its session, and run U6 routed
the top again from U5's global route instead.

Run U6 (commits 07866ad to 03c7c4b)
-----------------------------------

The steps of ``make signoff``, run one at a time in run U5's clone, on
U5's partition, partition with the hit cap and top up to the clock tree's
balance at global route (``5_1_grt_clock.odb``). Their inputs did not
change after commit c17706a, so they were not built again. CI run C15
ran beside the top's second route.

First route. Commit 07866ad blocks V6 over each partition and 0.04 um
round it, and M7 from each partition's spine-facing edge 0.3 um inward,
for the detailed route alone. From U5's global route at 12 threads, the
router ended with no marker in 65 minutes (13,816, 2,114, 1,505, 52, 7,
4, 3, 3, then 0 markers). The routed change swapped 22 cells. A partial
sign-off of that top (``--only power,ir,slack,clocks,electrical``) passed
the drop (VDD 1.33%, VSS 1.37%), the slack (+8.6 ps setup at SS, +6.9 ps
hold at FF) and the clocks, and failed ``electrical`` on one pin:
``output6725/A``, the port buffer of ``scan_out[9]``, read 367.4 ps of
slew at SS against 320 ps, at the end of the net from ``u_layer2``'s
``scan_out[1]``, whose pins lie 138 um apart. The routed change only swaps
cells, and a partition's pin cannot be sized, so the top was routed again.

Second route. Commit 15849c5 gives each top net from a partition's output
pin whose pins span more than 100 um a BUFx4 halfway at global route, as
the grade's flow does: six nets, the four scan outputs of ``u_layer2`` and
one of ``u_layer0`` and ``u_layer5``, 105.6 to 138.4 um. The routing gate
read the same figures as U5's (setup +10.3 ps at SS, hold +15.0 ps at FF,
no overflow). The router ended with no marker in 56 minutes (14,003,
2,249, 1,702, 31, 4, 4, then 0). The routed change swapped 22 cells and
left the clock's registers spread over 39.1 ps at SS.

Top with the hit cap. Its routed change first balanced the frozen top's
clock tree again on the changed partition's views and swapped 3 of its
buffers, so its sign-off failed ``frozen`` (``clock_tree: 3 changes``),
though it met timing on those views before any swap (setup +14.3 ps at
SS, hold +8.1 ps at FF). Commit 03c7c4b keeps the tree there; built
again, its routed change swapped nothing. The commit does not change
what the script does for the frozen top, so the frozen top was not built
again.

The first start of the top's sign-off was stopped after 10 minutes: its
drop check passed, and the command fails a pending row under which
nothing fails, so the rows of the drop and the record were removed
(commit 77674d1) and the run started again with ``--record``.

==============================  ========  ===========================================
Step                            Result    Figures and cause
==============================  ========  ===========================================
``levels``                      pass      partition SIGNOFF PASS: setup +65.7 ps SS,
                                          hold +10.6 ps FF, 35.49 mW (run U5)
``hru-signoff``                 pass      SIGNOFF PASS with ``--record``: setup
                                          +9.8 ps SS, hold +6.9 ps FF, 295.46 mW,
                                          drop 1.33% VDD and 1.37% VSS, worst slew
                                          314.0 ps, DRC and LVS pass
``hru_layer_eco-signoff``       pass      SIGNOFF PASS: setup +40.6 ps, hold
                                          +12.3 ps, 274 cells added, 0 resized
``hru_eco-layout``              pass      no swap in the routed change
``hru_eco-signoff``             pass      SIGNOFF PASS with ``--record``: setup
                                          +14.0 ps SS, hold +6.9 ps FF, 294.13 mW,
                                          drop 1.37% VSS, no change at the top
``final-checks``                pass      SLVT 0.3% partition, 1.6% top
``hru-clocks``,                 pass      port registers up to 23.3 ps (SS) off
``hru_eco-clocks``                        the mean against 30 ps
``flat-timing``                 pass      0 of 8 sessions fail; whole unit setup
                                          +13.6 ps SS, hold +12.9 ps SS and
                                          +6.8 ps FF; least out hold margin
                                          21.6 ps (SS), in hold 28.9 ps (FF)
``flat-timing-eco``             pass      0 of 8 sessions fail; whole unit setup
                                          +9.5 ps SS, hold +8.8 ps SS and
                                          +7.9 ps FF
``scan-shift-hru_layer``,       pass      every chain shifts with no wrong bit
``scan-shift-hru``,
``scan-shift-hru_layer_eco``,
``scan-shift-hru_eco``
``fourstate``, ``proofs``       pass
``views``                       pass      four hand-offs under ``build/handoff``
==============================  ========  ===========================================

The top's sign-off printed::

    PASS  ir           2 of 2 items passed, 453 s
    SIGNOFF PASS hru: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and the top's with the hit cap::

    PASS  frozen       25 of 25 items passed, 218 s
    SIGNOFF PASS hru_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Both ``--record`` runs renewed the tops' rows of ``runs/signoff.csv``. The
partitions' rows stay as U4 recorded them, which U5's partition and U6's
sign-off of the partition with the hit cap repeated to the last digit.

The top has 34,683 cells and 937 hold buffers (407 on port paths, 424 on
scan hops, 106 functional; ``scripts/hold_buffers.tcl``). Its worst slew,
314.0 ps at SS on ``place4870/A``, leaves 6 ps to the limit.

The run took 4 hours, from the first route at 03:26 to the views at
07:24, on 15 cores with up to four steps side by side. ``make signoff``
was not run from a clean checkout of commit 03c7c4b.

Release 1.0 beside the 1 GHz grade
----------------------------------

The 1 GHz grade leaves the 1.0 builds' design files as they are. Up to
the completion order change (commit 6991473, run U4), the release's RTL,
constraints, flow scripts, scripts, tests, bench, patches and sign-off
configurations differed from commit 67777bb only by new files and by the
``Makefile``'s two include lines and one more CI step::

    $ git diff --stat 67777bb -- rtl flow/hru flow/hru_layer flow/common flow/*.mk scripts tests tb model \
        eco design.json designs signoff/hru.toml signoff/hru_layer.toml signoff/hru_eco.toml \
        signoff/hru_layer_eco.toml signoff/hru.limits.toml signoff/hru_layer.limits.toml Makefile .ci
     Makefile              |   4 +-
     flow/grade.mk         | 206 ++++++++++++++++++++++++++++++++++++++++++++++++++
     tests/lockstep.mk     |   7 ++
     tests/lockstep.sh     | 185 +++++++++++++++++++++++++++++++++++++++++++++
     tests/lockstep_top.sv | 170 +++++++++++++++++++++++++++++++++++++++++
     5 files changed, 571 insertions(+), 1 deletion(-)

The grade's own files (``grade/``, the ``*_1ghz`` configurations and
limits) and the records are not part of the 1.0 build. No release run of
1.0 was made after these changes, and CI run C8 on commit 55a7d1c passed
the 1.0 steps with the grade's.
