Closure of both levels
======================

Runs R3 and T5 rebuild the partition from its stitched placement and the top
from its synthesis, with every fix that the misses of runs R2 and T4 called
for: scan chains restitched down the clock tree, boundary registers held
beside the partitions, the row delay chains sized again on global-route
parasitics, slew repaired with margin, a routed change stage, and one
register more in the reset path to ``road_ready``. Both were built by
``make hru_layer-gds hru_layer-views`` and ``make hru-gds`` from the flow as
committed in 9292c28, with the partition's views of R3 under the top.
The routed change was later split in two sessions (see below), and the
final database, GDS and sign-off come from that version.

Scan order against the clock tree
---------------------------------

Chains stitched by location hopped between clock leaves on almost every
flop, and at the top between the rows' branches, and each such hop took a
hold buffer. After the tree is built, ``restitch_by_clock``
(``flow/common/scan.tcl``) chains each clock's flops again in the order of a
walk down the tree, flops of a leaf nearest first and the subtrees below a
net nearest first, and cuts that order into the chains, each keeping its
ports. A synchronizer's stages stay together. Nine hops in ten now stay on
one leaf, and a chain leaves a row's branch at most once.
``scripts/hold_buffers.tcl`` counts hold buffers by the path they sit on:

==========================  ==========  ==========  ==========  ==========
Hold buffers                R2          R3          T4          T5
==========================  ==========  ==========  ==========  ==========
Port paths                  291         286         622         504
Scan hops                   2,419       315         5,938       426
Functional                  281         16          595         346
All                         2,991       617         7,155       1,276
==========================  ==========  ==========  ==========  ==========

Hold repair after the top's tree found 945 endpoints and inserted 1,354
buffers, against 5,755 and 7,131 in T4. Detailed routing of the top still
took 75 minutes at 12 threads (peak 25.8 GB, T4 62 minutes), so the hold
buffers were not what set its run time.

The partition was signed off again on the restitched chains
(``signoff run signoff/hru_layer.toml --record``)::

  SIGNOFF PASS hru_layer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +81.1 ps (SS), hold +7.6 ps (FF), clock slew 58.7 ps (TT),
port registers 24.3 ps off their mean, IR drop 0.40% and 35.4 mW. Its
utilization fell from 43.3% to 42.3%, since 2,374 fewer hold buffers leave
2,278.0 um2 of standard cells.

Boundary registers
------------------

Synthesis merges equal registers, so the request, release and reset
registers that the RTL keeps for each layer had become one register for all
eight partitions, and the link and request registers were placed by the rest
of their units, up to 300 um from the partition that they feed (run X2). At
placement, ``flow/hru/boundary.tcl`` gives every partition its own copy of
each register that reaches its inputs through buffers and inverters alone
(77 copies of 11 registers), and holds the 616 registers beside the pins
that they drive while the spine is placed. Eight registers that an input
port reaches through logic alone (each lane's ``resp_ready``, fed from
``trk_ready``) are left free, because a first attempt that held them missed
setup by 29.4 ps at global route from the south pin to the lanes of the
north rows.

Clock tree
----------

Row 1's spine sinks north and south of the keep-out have branches of their
own, so that no tree below a branch finds its way round the keep-out. The
delay chains are sized at the tree on placement estimates and again, in a
session of its own (``flow/hru/grt_clock.tcl``), on global-route
parasitics, with the new buffers routed incrementally. The partitions' cell
insertion and the spine's wire-heavy branches do not scale alike between
SS and FF, so the two corners can ask for opposite steps. Each round takes
the step of one buffer that the measured delay per buffer predicts will
bring the worse corner closest to zero. At global route this took a buffer
out of rows 1 and 3, and row 1's spine from 21.3 ps to 6.3 ps after its
partitions at SS.

Arrivals on the extracted layout (``make hru-clocks``):

=====================================  ================  ================
Figure at SS                           T4                T5
=====================================  ================  ================
Spine registers, mean and spread       550.1 ps, 113.2   550.7 ps, 53.6
Row 1 spine against its partitions     +8.0 ps           -5.2 ps
Worst port register off the mean       +57.5 ps          +29.5 ps
=====================================  ================  ================

Every interface's port registers are within 30 ps of the mean at both
corners. The worst is ``u_merge/head_slot[4]`` of ``trk`` at +29.5 ps. The
global spread of 53.6 ps is set by row 1, whose spine registers range from
537.7 to 581.6 ps, and whose two partitions arrive at 572.8 and 563.0 ps
against about 550 ps in the other rows, because the tap's wires to both
clock pins pass the keep-out. Each row's spine follows its partitions, so
the row's lateness moves its spine registers with it.

Reset path to the north ports
-----------------------------

``road_ready`` missed by 3.4 ps in T4 on the path from the core reset
synchronizer through the reset chain's gates to the north pin. In the RTL,
``port_ready`` now holds every term of the port enable but the
synchronizer's output, a cycle ahead from the same next states, so the
ports see one gate after the synchronizer. ``make proofs`` shows with
SymbiYosys that the port enable equals the old expression from the second
cycle on, whatever the start state, and fails on an expression that differs
by one term. The bench passed all 16 items with the change (hits per cycle
6.307, road latency 10).

Routing, the routed change and the final report
-----------------------------------------------

Global routing had no overflow (M2 9.8%, M3 21.1%, M5 11.0%). Slew was
repaired with a 20% margin, which found 19 nets, and repair left setup at
-12.5 ps (SS) on ``trk_ready`` paths, inside the -20 ps that the stage
allows. Detailed routing ended with 0 markers.

The routed change (``flow/hru/eco.tcl``, stage ``5_3_eco``) times the
extracted layout and swaps threshold voltages only, since a cell's three
flavours share footprint and pins, so nothing is placed or routed again. An
incremental detailed route tried first on T4's database reported over
400,000 markers in its first pass, also after every untouched net's guides
were cleared, and was stopped. On T4 the swaps took hold at FF from -14.3 to
-7.4 ps (85 cells), setup at SS from -1.9 to +1.1 ps (1 cell) and cleared
the 15 slew misses (13 drivers); what remained needed delay that a swap
cannot give. On T5 it found setup +11.4 ps and hold +6.9 ps already met and
sped up one driver for slew.

The first sign-off run of T5 failed routing (19,340 ``Min_Area`` markers on
M2 among others) and LVS (13 wires missing from the GDS), with the note that
no wire had a patch: the change stage had written its database after
extraction, which drops the router's patches. Its other checks passed,
slack, clocks and electrical among them. The stage now writes the list of
swaps, and a session of its own (``flow/hru/eco_apply.tcl``) applies them to
the routed database read afresh. The final database, GDS and reports were
made again from it, with the same figures.

Each stage that has parasitics now reads them before the constraints,
because a port budget counts from the register nearest the mean arrival
when the SDC is read. The flow's final report (``make hru-modes``) times
``func`` with ``scan_en`` and ``test_mode`` held by case analysis and
``shift`` from its own constraints, as sign-off does. On T4's layout it reads
-1.9 ps of setup at SS where the old report read -17.0 ps, and sign-off
-3.4 ps.

================  ==============  ==============  ==============  ==============
Final report      Setup SS (ps)   Hold SS (ps)    Setup FF (ps)   Hold FF (ps)
================  ==============  ==============  ==============  ==============
T5 ``func``       +11.4           +21.0           +171.9          +6.9
T5 ``shift``      +6,387.2        +22.4           +6,579.9        +8.6
================  ==============  ==============  ==============  ==============

The top's SLVT share is 2.2% (700 of 32,344 cells), and the floorplan and
keep-out checks pass on the routed database.

Sign-off of the top
-------------------

``signoff run signoff/hru.toml --record`` on the final database ends::

  SIGNOFF PASS hru: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The rows ``hru:slack``, ``hru:electrical`` and ``hru:clocks`` left the pending
list before the run, because the first run of T5 had found nothing under
them.

==========================  ===================================  ============
Check                       T5                                   Limit
==========================  ===================================  ============
slack, setup                +11.1 ps (``func``, SS)              0
slack, hold                 +6.9 ps (FF)                         0
clocks, latency and skew    550.7 ps, 53.6 ps (SS)
clocks, port registers      29.5 ps off the mean                 55.6 ps
clocks, slew                35.3 ps at TT                        60 ps
electrical                  no slew, capacitance or fanout miss
routing                     0 markers                            0
drc                         0 markers on 344 of 1,720 windows    0
lvs                         pass
ir                          1.37%                                1.5%
power                       293.8 mW
mutants                     29 of 30, 19 of 20 in control        26, 14
==========================  ===================================  ============

The figures are in ``signoff.csv``. The spine has 27,197 cells after
synthesis and 32,344 placed, with 5,166.4 um2 of standard cells. Scan shift
(run S2) passes on every chain of both levels, and ``make views`` wrote the
hand-off views of R3 and T5. Flat timing of the pair is run X3 (see Flat
timing of the assembled unit).
