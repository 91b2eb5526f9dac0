The last two misses: ``trk_ready`` and the scan inputs' hold share
===================================================================

Run T6, the top on R5's views, missed setup by 35.2 ps at SS on the fitter's
``trk_ready`` input, and flat timing of R5 inside T6 (run X4) found the
partition's side of ``scan_in[2]`` and ``scan_in[3]`` up to 9.9 ps over its
hold share at FF. This record covers the attempts at both causes.

Why the routed change cannot fix ``trk_ready``
----------------------------------------------

The top's change stage on the routed database only swaps threshold
voltages, and every cell on the worst path is already SLVT. A change that
adds or moves cells needs a detailed route. On T6's routed database, with no
cell changed and no wire removed, ``detailed_route`` at 8 threads took up the
whole die again: 529 violations at 20% of its first pass after 7.5 minutes,
and 14 GB. It was stopped there. Any change that adds cells at the top
therefore costs a full detailed route, so the fix went into the global route
stages, ahead of the one detailed route.

Where the 35 ps went
--------------------

The same path, timed on T6's global-route database and on its routed
database (flow view, SS, ``trk_ready`` to lane 0's ``resp_ready``):

==============================  =============  ========  =======
Stage                           Global route   Routed    Change
==============================  =============  ========  =======
AOI21 behind the port buffer,   70.1 ps        87.8 ps   +17.7
with 122.5 um of M3 before it
``rebuffer6272`` and its wire   54.1 ps        66.1 ps   +12.0
other cells                     295.6 ps       287.4 ps  -8.2
data path                       419.8 ps       441.3 ps  +21.5
slack                           -0.8 ps        -36.0 ps  -35.2
==============================  =============  ========  =======

Two long nets carry most of the data path's loss, and the routed tree
clocked the capture register about 14 ps earlier against the budget's
reference register. Extraction and the global-route estimate agree on the
long M3 net's totals (4.1 against 4.4 kOhm, 20.0 against 18.8 fF); the
difference is in how the timer reads a distributed wire of that length.

Attempts at global route (on T6's placement and tree)
-----------------------------------------------------

Each attempt starts again from T6's clock tree database (``5_1_cts.odb``)
and runs the clock balance and repair stages of commit f2ffe79 or its drafts.

=======  =================================================  ================
Attempt  Change                                             Worst setup at
                                                            global route
=======  =================================================  ================
G1       delay buffers in the repair stage's own session    stopped:
                                                            EST-0104
G2       delay buffers in the clock balance stage; 19 ps    not repaired;
         a buffer assumed                                   a register
                                                            +27.8 ps off
                                                            the mean
G3       as G2, then measured, and a chain that puts a      +13.5 ps
         register more than 25 ps off the mean loses a      (``trk_ready``
         buffer; 35 ps more setup margin on the capture     +14.2 ps)
         registers during repair
G4       G3, and the 8 cells behind ``trk_ready``'s port    -14.0 ps
         buffer moved beside it
=======  =================================================  ================

G1 inserted the buffers inside the repair stage, and ``repair_design``
then stopped on the edited database::

    [ERROR EST-0104] inconsistent parasitics state
    Error: grt.tcl, 34 EST-0104

G3 puts one delay buffer in front of 51 leaves (four leaves had theirs taken
off again), and the fitter interface's port registers stay within
+24.6 ps of the clock's mean at SS and +14.6 ps at FF, inside the 30 ps
limit. Repair could not bring the capture registers to their 45 ps target
(RSZ-0062), but it left them 15 ps better than on T6::

    Corner slow: setup WNS 13.5 TNS 0.0, hold WNS 36.5 TNS 0.0 ps
    Corner fast: setup WNS 183.0 TNS 0.0, hold WNS 14.7 TNS 0.0 ps
    route: wrote build/hru/5_1_grt.odb

G4 pulled the AOI21, the inverter and the strong buffer behind it, and
five cells on the stall count's branch, next to the port. That put a long
wire behind each of them, and setup fell to -117.2 ps before repair and
-14.0 ps after it, so the move was dropped. G3 was run again with the
committed scripts and repeated its figures exactly.

Commit f2ffe79 keeps G3 and adds two things. Detailed routing starts only
with setup met at global route, where the floor had been -20 ps. The 19 nets
between ``trk_ready`` and its capture registers that span more than 30 um,
among them the 122 um net on M3, are routed at double width and spacing on
M2 to M7. The global-route estimate does not see the wider wires.

Run T8, the top routed with the change
--------------------------------------

Run T8 routes G3's database with the wide nets (``make hru-layout`` in a
clone of f2ffe79 whose ``build/`` holds T6's databases up to the clock
tree, so that only the changed stages run), at 12 threads from 01:01. The
router's passes went as T6's did at first and then slowed:

=====  ==============  ==============
Pass   T6 violations   T8 violations
=====  ==============  ==============
1      12,714          13,656
2      2,058           2,308
3      1,229           1,731
4      22              248
5      2               127
6      2               88
7      1               73
=====  ==============  ==============

Of the 88 after the sixth pass, 80 break the kit's rule that every shape
on M2 to M7 be a rectangle, all on the wide nets' corners and via ends
(``u_merge/net3713``, ``net3502`` of lane 4, ``net6247`` and others); the
rest are 5 spacing markers and 3 shorts. From the seventh pass on, the
router worked one tile at a time on a single thread. It was stopped by hand
at 04:10, 3 hours 9 minutes in, after 30 minutes on one tile of its eighth
pass with 73 markers left, so T8 has no routed database and no timing.

Commit 1cd28aa therefore keeps the default width on those nets and only
doubles their spacing, which cuts their coupling, three quarters of the long
M3 net's capacitance in T6's extraction, and leaves the shapes as the
router draws any other net. That rule has not been routed yet.

Run R6: the partition's scan inputs
-----------------------------------

Flat timing reads the partition's paths from its scan inputs up to 20 ps
later than the partition alone does, since the derate on the top's clock
tree falls on the partition's side of each boundary path. R5 repaired every
input against a budget 20 ps tighter than the -30 ps minimum, and the
partition's side of ``scan_in[2]`` and ``scan_in[3]`` still came out 4 to
11 ps short in every copy (runs X4 and X5). Commit 4c25228 repairs the scan
inputs against a budget 20 ps tighter still.

Run R6 is the partition of that commit, routed from R5's clock tree database
in a clone (the stages before it are unchanged). The partition gains seven
cells, and its abstract is byte for byte R5's, so the top's floorplan and
pins stay valid. Sign-off of R6 in the clone (``signoff run
signoff/hru_layer.toml -j 3``) passes; the lock check is not applicable
outside the project's own checkout::

    SIGNOFF PASS hru_layer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

==========================  ==========  ==========
Partition                   R5          R6
==========================  ==========  ==========
Setup, SS                   +68.6 ps    +65.7 ps
Hold, FF                    +11.0 ps    +10.6 ps
Placed cells                16,002      16,009
Standard cell area          2,324.0     2,324.5
                            um2         um2
Power on the workload       35.45 mW    35.45 mW
IR drop                     0.40%       0.40%
==========================  ==========  ==========

Run X6: R6 inside T6
--------------------

``make flat-timing FLAT_LAYER_DIR=<R6's build>`` times R6's netlist and
parasitics in every copy inside T6's top. Every session passes but T6's own
setup miss on ``trk_ready`` (func, SS, -35.3 ps). At FF the partition's side
of every scan input now keeps its share, the worst at +12.4 ps
(``u_layer2``, ``scan_in[2]``; -9.9 ps in X4)::

    RESULT func_SS FAIL (1 problems)
    RESULT shift_SS PASS
    RESULT func_FF PASS
    RESULT shift_FF PASS

Unit hold at FF is +4.7 ps, boundary hold +62.6 ps, and no endpoint is
unconstrained.
