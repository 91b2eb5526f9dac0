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

Release 1.0 beside the 1 GHz grade
----------------------------------

The 1 GHz grade leaves release 1.0's design files as they are, so ``make
signoff`` still rebuilds and signs off both 1.0 builds. Against commit
67777bb, the release's RTL, constraints, flow scripts, scripts, tests,
bench, patches and sign-off configurations differ only by new files and
by the ``Makefile``'s two include lines and one more CI step::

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
