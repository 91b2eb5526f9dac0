Boundary budgets, second attempt
================================

Flat timing of runs R3 and T5 (run X3) met setup and hold over the whole
unit, but failed the split of each boundary path between the spine and the
partition. Four causes were found, and each was fixed at both levels in
commit ed0e3d8:

=================================  ====================  =====================
Miss in run X3                     Cause                 Fix
=================================  ====================  =====================
Scan passthroughs took up to       the top's own budget  the top's ``func``
820 ps of the partition's 650 ps   on its scan pins      scan budget on clk
(``func``) and more than its 3 ns  (333 ps, 3 ns) left   goes to 100 ps, the
(``shift``)                        the crossing no       partition's ``shift``
                                   share                 budget to 4 ns
``cfg_rst_n`` to ``u_layer0``      the copy rule left    a register that also
took 692.7 ps                      the original with     drives spine logic is
                                   the first partition,  copied for every
                                   though it also feeds  partition
                                   the reset tree
The spine captured partition       the launch clock      outputs hold for
outputs up to 92.1 ps (SS) after   takes the early       110 ps after the mean
the mean, against ``-min 0``       derate and the        (``-min -110``)
                                   capture clock the
                                   late one over the
                                   whole tree
Partition inputs saw spine data    the same derate, on   inputs may change
up to 13.3 ps (FF) earlier than    the input side        30 ps before the mean
the partition's own view                                 (``-min -30``)
=================================  ====================  =====================

The reasons are derived in the specification (Floorplan, Timing budgets).
The register copy rule now traces each boundary register's other loads
through logic, and a register whose logic ends only at its own data pin (a
hold register's next-state multiplexer) still counts as unshared. At the top
four registers drive spine logic and are copied for every partition, which
gives 81 copies where T5 had 77::

    boundary: 4 registers also drive spine logic: {u_reset/cfg_rst_n$_DFF_P_} {u_reset/layer_rst_n\[0\]$_DFF_P_} {u_road/release_event$_DFFE_PP_} {u_road/release_valid$_SDFF_PN0_}
    boundary: 81 register copies, 81 cells removed, 616 registers held beside the pins, 8 fed by ports left free

Run R4: the partition under the new budgets
-------------------------------------------

Run R4 is the partition of ``make signoff`` on a clean checkout of commit
ed0e3d8. Routing was clean, and sign-off failed on one hold path at FF::

    hold/func/FF  fail  -0.004817 ns (at least 0), scan_in[1] to u_table/modified_word[12]$_DFF_P_/SI; 1 of 6389 endpoints miss
    SIGNOFF FAIL hru_layer (not signed off): 26 passed; failed: slack, record

The path has no hold buffer. At global route it had 19.0 ps at FF, above
the 16 ps that the repair keeps, and it lost 16 ps by the routed database:
the long input net read 13 ps slower at global route than extracted (53.4
ps against 40.6 ps from the port buffer to SI), and the budgets' reference
register came out 10 ps earlier once routed. Sign-off's extraction took
another 7 ps.

Run R5: inputs repaired against a tighter budget
------------------------------------------------

Commit 567a50b repairs hold at the inputs against a budget 20 ps tighter at
global route, and restores it afterwards. Run R5 is R4 rerouted from its
clock tree with that change. It was then built again from synthesis in an
empty build folder (``make hru-layout`` at 8 threads), which gave the same
flow figures (setup +48.4 ps at SS, hold +8.7 ps at FF in the final report),
and sign-off of that build passes and records its figures
(``signoff run signoff/hru_layer.toml --record``)::

    PASS  slack        36 of 36 items passed, 106 s
    SIGNOFF PASS hru_layer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ===========  ===========  ===========
Partition                      R3           R4           R5
=============================  ===========  ===========  ===========
Setup, SS                      +81.1 ps     +56.8 ps     +68.6 ps
Hold, FF                       +7.6 ps      -4.8 ps      +11.0 ps
Placed cells                   15,370       15,972       16,002
Cell area                      2,278 um2    2,322 um2    2,324 um2
Utilization                    42.3%        42.6%        42.6%
Clock slew, TT                 58.7 ps      57.2 ps      57.9 ps
Power                          35.41 mW     35.45 mW     35.45 mW
=============================  ===========  ===========  ===========

The hold budgets cost hold buffers on the port paths
(``scripts/hold_buffers.tcl``):

==================  ======  ======
Hold buffers        R3      R5
==================  ======  ======
Port paths          286     694
Scan hops           315     309
Functional          16      97
All                 617     1,100
==================  ======  ======

The floorplan check of R5's final database first failed on chain 0::

    FAIL chain 0 is broken after 0 flops (0 scan loads)
    FAIL 733 of 2933 scan flops are on no chain

The chain was whole. ``scan_in[0]`` reaches its first flop through the port
buffer and seven hold buffers, and the check searched only eight cells
deep. With a search of 32 cells it passes (four chains of 733 and 734
flops), and the scan shift simulation of R5 (run S3) shifts every chain
with no wrong bit.

Run T6: the top on R5's views
-----------------------------

Run T6 builds the top from synthesis on R5's views (``make hru-layout``),
with the top's scan budget at 100 ps and the 81 register copies. Its clock
tree stage first stopped in the repair after the restitch::

    restitch: clk chains from 32: 1057 1058 1057 1058 1057 1058 1058, 2 scan buffers removed
    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
    Error: cts.tcl, 163 ORD-2018

The restitch destroyed two buffers that had served the old chains alone,
and the timer kept a stale pin of one of them. Commit f92e266 only
disconnects such buffers during the restitch and destroys them after the
stage's last timing step, and the stage then completes::

    Corner slow: setup WNS 9.9 TNS 0.0, hold WNS 29.8 TNS 0.0 ps
    Corner fast: setup WNS 199.1 TNS 0.0, hold WNS 15.0 TNS 0.0 ps
    cts: 2 dead scan buffers destroyed

At global route, after the tree was balanced again and repaired, the flow's
view reads::

    Corner slow: setup WNS -0.8 TNS -0.8, hold WNS 35.6 TNS 0.0 ps
    Corner fast: setup WNS 175.9 TNS 0.0, hold WNS 15.1 TNS 0.0 ps

The one miss is ``trk_ready`` to ``u_merge/g_lane[0].u_lane/resp_ready``,
a port path on the 555 ps input budget. Global routing has no overflow, and
every interface's port registers lie within 18.3 ps of their mean. Routing
has so far gained 20 to 45 ps of setup, so detailed routing was started.
Its first run was stopped by the kernel's out-of-memory killer in its
second pass, with 25.8 GB in use beside other jobs. The second was
stopped by hand after two passes (12,714 violations after the first, 2,058
after the second), because it could not finish with the stages after it
before the build was left.

The third run (``make build/hru/5_2_route.odb`` with nothing large beside
it) routed T6 clean in 2 hours 51 minutes at 12 threads, with a peak of
25.0 GB. The router had 12,714 violations after its first pass, 2,058
after the second, 1,229 after the third and 22 after the fourth. One M5
spacing violation between ``u_merge/_2080_`` and the sensor keep-out's
top edge (y = 178.168 um) stayed from the seventh pass on, and the 35th
pass, one of its stubborn-tile passes, removed it::

    [INFO DRT-0267] cpu time = 24:12:20, elapsed time = 02:51:00, memory = 21374.00 (MB), peak = 25008.36 (MB)
    route: wrote build/hru/5_2_route.odb
    Checked the keep-out at 193.680 134.168 229.680 178.168, with 32284 routed nets
    Top floorplan check passed

Extraction then read setup 36 ps worse than global routing, on the same
``trk_ready`` paths. The routed change can only swap threshold voltages,
and every cell on the worst path is already SLVT, so its 252 swaps cut the
total but not the worst slack::

    Corner slow: setup WNS -36.0 TNS -1786.0, hold WNS 24.4 TNS 0.0 ps
    eco: 335 cells sped up for setup
    Corner slow: setup WNS -36.0 TNS -300.6, hold WNS 24.4 TNS 0.0 ps

The final report in each mode, read as sign-off reads it
(``make hru-modes``)::

    6_final_func timing: Corner slow: setup WNS -36.0 TNS -300.6, hold WNS 24.4 TNS 0.0 ps
    6_final_func timing: Corner fast: setup WNS 149.7 TNS 0.0, hold WNS 4.2 TNS 0.0 ps
    6_final_shift timing: Corner slow: setup WNS 6288.8 TNS 0.0, hold WNS 17.6 TNS 0.0 ps
    6_final_shift timing: Corner fast: setup WNS 6547.2 TNS 0.0, hold WNS 6.7 TNS 0.0 ps

The worst path runs from ``trk_ready`` through the port buffer and one
AOI21 (87.8 ps, with a 69 ps output slew) to a chain of five buffers across
the spine (one of them 66.1 ps for its wire) and four gates of lane 0 into
``u_merge/g_lane[0].u_lane/resp_ready``. That register is one of the fitter
interface's port registers, and with the derates its clock arrives 91.7 ps
before the budget's reference (506.4 against 598.1 ps), so the 555 ps input
budget leaves the path 405 ps for its 441 ps. Repair at global route had
already stopped at -0.4 ps on it (RSZ-0062, "Unable to repair all setup
violations"), and the stage started detailed routing at -0.8 ps because
routing had so far gained 20 to 45 ps. On T6 it lost 35 ps.
``make hru-clocks`` passes: every interface's port registers lie within
30 ps of their mean (29.4 ps at worst, the hit links at SS)::

    Clock clk  slow  7403 registers, insertion mean  558.2 min  535.1 max  591.7, spread  56.6 ps
    Clock clk  fast  7403 registers, insertion mean  341.6 min  326.7 max  367.9, spread  41.2 ps
    Clock arrival check passed

Sign-off of T6 (``signoff run signoff/hru.toml -j 4``, without
``--record``) fails setup, and every other check passes but ``record``,
which compares the figures with those recorded for T5 and fails on the
setup slack alone. Its DRC check took 1 hour 56 minutes, and the run
ended after the records of that build had been written::

    FAIL  slack        29 of 30 items passed, 855 s
            fail setup/func/SS: -0.035157 ns (at least 0), trk_ready to u_merge/g_lane[0].u_lane/resp_ready$_SDFF_PN0_/D; 54 of 15696 endpoints miss, by 0.251 ns in all
    PASS  lvs          7 of 7 items passed, 899 s
    PASS  routing      6 of 6 items passed, 1173 s
    PASS  power        4 of 4 items passed, 1250 s
    PASS  ir           2 of 2 items passed, 1587 s
    PASS  clocks       16 of 16 items passed, 1679 s
    PASS  equiv        6 of 6 items passed, 1680 s
    PASS  gatesim      24 of 24 items passed, 1989 s
    PASS  mutants      2 of 2 items passed, 4032 s
    PASS  drc          3 of 3 items passed, 6947 s
    SIGNOFF FAIL hru (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

Hold at FF is +4.8 ps in its reports, the IR drop 1.32% (VDD), the
power 293.6 mW (TT, workload), the clock slew 28.0 ps (TT), and the
mutants caught 29 of 30 and 19 of 20 in control. The project's scripts on
the final database count 32,085 cells and 5,140.7 um2 of standard cells
in the spine, 2.2% of them SLVT, and 1,036 hold buffers (471 on port
paths, 419 on scan hops, 146 functional; T5 had 1,276). The scan shift
simulation shifts all 40 chains with no wrong bit (run S4).

A fix at the cause needs the top rebuilt from placement, with the lanes'
logic behind ``trk_ready`` placed nearer the port or its registers
clocked later within the 30 ps that the interface allows. It was not
started in this build, because a rebuild of the top takes about five
hours.
