Runs
====

Each run that decided something has a record in this folder. Physical runs
are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 35 ps setup
uncertainty and the SRAMs' 10% derate, and with ideal clocks, since no clock
tree is built yet, except in runs R1, R2 and T4. Slack figures marked "flow view" leave ``scan_en`` and
``scan_mode`` free, as the flow does so that repair sees the shift paths.
The "sign-off view" holds them by case analysis, as the sign-off modes do.

Run table
---------

=====  ==========================  ==========  ========  ======  =========  ========  =====  ===============
Run    Level and stage reached     WNS (ps)    TNS (ps)  Hold    Overflow   DRC       Util   Cell area
                                                         (ps)                                (um2)
=====  ==========================  ==========  ========  ======  =========  ========  =====  ===============
L1     partition, stitched         +55.9 flow  0         +11.4   not run    not run   39.7%  1,699
       placement, 4 walkers        +103.3
                                   sign-off
L2     partition, stitched         +56.4 flow  0         +11.5   0 (trial   not run   40.9%  1,864
       placement, 6 walkers        +136.3                        global
                                   sign-off                      route)
R1     partition, routed, GDS      +83.2       0         +3.6    0          2 router  43.2%  2,420
       (from L2), extracted,                                                markers,
       SS and FF                                                            DRC 0
R2     partition, routed, GDS      +76.3       0         +9.3    0          0 router  43.3%  2,437
       (bank gap, clock                                                     markers,
       wire limit), extracted,                                              DRC 0
       SS and FF, sign-off
       PASS
T1     top, placement              -2,955      -5,910    +40.3   not run    not run   n/a    spine 4,130
T2     top, stitched placement     +1.1        0         +32.8   0          not run   n/a    spine 4,632
T3     top, stitched placement     +0.35       0         +29.7   not run    not run   n/a    spine 4,632
       on the views of R2
T4     top, routed, GDS, from T3,  -3.4        -3.4      -14.3   0          0 router  n/a    spine 5,557
       extracted, SS and FF;                                                markers,
       sign-off FAIL                                                        DRC 0
R3     partition, routed, GDS,     +81.1       0         +7.6    0          0 router  42.3%  2,278
       chains restitched down the                                           markers,
       tree; sign-off PASS                                                  DRC 0
T5     top from synthesis on R3's  +11.1       0         +6.9    0          0 router  n/a    spine 5,166
       views: boundary registers,                                           markers,
       restitch, balance at                                                 DRC 0
       global route, routed
       change; sign-off PASS
R4     partition, routed, GDS,     +56.8       0         -4.8    0          0 router  42.6%  2,322
       revised budgets; sign-off                                            markers,
       FAIL (hold at FF on                                                  DRC 0
       ``scan_in[1]``)
R5     partition, routed, GDS,     +68.6       0         +11.0   0          0 router  42.6%  2,324
       input hold repaired                                                  markers,
       against a tighter budget;                                            DRC 0
       sign-off PASS
T6     top from synthesis on R5's  -35.2       -251      +4.8    0          0 router  n/a    spine 5,141
       views, revised budgets;                                              markers,
       routed, GDS; sign-off                                                DRC 0
       fails setup on
       ``trk_ready``
E2     partition hit cap, ECO on   +40.3       0         +11.8   0          62        42.8%  2,346
       R5's routed database;                                                corner-
       sign-off FAIL (routing,                                              spacing
       DRC)                                                                 markers,
                                                                            DRC 33
E3     partition hit cap, E2's     +40.5       0         +11.6   0          0 router  42.8%  2,346
       change routed from its                                               markers,
       guides; sign-off                                                     DRC 0
       PASS
T7     top from T6's routed        -36.0       -301      +4.2    0          T6's      n/a    spine 5,141
       database around E3's        flow, func                               wiring
       views; no swap; sign-off
       not run
T8     top on R5's views, T6's     +13.5 at    0         +14.7   0          73        n/a    not
       tree: capture registers     global                                   router           measured
       clocked later, 35 ps more   route                                    markers
       margin, long nets wide;                                              after 7
       detailed route stopped                                               passes
R6     partition, routed from      +65.7       0         +10.6   0          0 router  42.6%  2,325
       R5's tree, scan inputs                                               markers,
       repaired against a budget                                            DRC 0
       20 ps tighter still;
       sign-off PASS (in a clone)
U4     top with the completion     -43.9 at    -2,550    +15.0   0          not run   n/a    not
       order's age matrix;         global                at                                  measured
       stopped by the routing      route                 GRT
       gate (``trk_ready``)
U4     the same from the tree,     +23.8       0         +0.9    0          0 router  n/a    spine 5,562
       resistance-aware global                                              markers,
       route; routed, GDS;                                                  DRC 0
       sign-off FAIL (IR,
       record)
U4b    U4's routed top, the        +38.1       0         +9.4    0          U4's      n/a    spine 5,562
       routed change balancing     flow's                                   wiring
       the tree by flavour; flat   view
       timing of func passes;
       sign-off not run
U5     top with the rows split     +10.3 at    0         +15.0   0          2 shorts  n/a    not
       off the keep-out's edge;    global                at                 after 64         measured
       detailed route left 2       route                 GRT                passes
       shorts; stopped
U6     U5's clock tree,            +9.8        0         +6.9    0          0 router  n/a    spine 5,553
       repeaters on long                                                    markers,
       partition nets, M7 vias                                              DRC 0
       kept off the partitions;
       routed, GDS; sign-off
       PASS, both builds
=====  ==========================  ==========  ========  ======  =========  ========  =====  ===============

1 GHz grade runs
----------------

=====  ==========================  ==========  ========  ======  =========  ========  =====  ===============
Run    Level and stage reached     WNS (ps)    TNS (ps)  Hold    Overflow   DRC       Util   Cell area
                                                         (ps)                                (um2)
=====  ==========================  ==========  ========  ======  =========  ========  =====  ===============
A0     release run U3's routed     -91.0       -2,519    +8.2    n/a        n/a       42.8%  2,346
       partition with the hit
       cap, timed at 1.000 ns
A0     U3's routed top with the    -63.2       -17,241   +10.0   n/a        n/a       n/a    spine 5,141
       hit cap at 1.000 ns
A1     grade partition, routed,    +28.9       0         +5.5    0          0 router  43.0%  2,381
       GDS; sign-off FAIL                                                   markers,
       (slew, record)                                                       DRC 0
A1b    A1's tree routed again      +26.9       0         +5.8    0          0 router  43.0%  2,386
       with a slew margin;                                                  markers,
       sign-off PASS                                                        DRC 0
A2     grade top on A1's views,    +13.8 at    0         +15.0   0          not       n/a    not
       first RTL change; stopped   global                                   measured         measured
       in detailed routing         route
A3     grade top, final RTL        -5.1 at     -8.8      +15.0   0          not run   n/a    not
       change; stopped by the      global                                                    measured
       routing gate                route
A4     grade top on A1b, port      +8.4        0         +1.7    0          0 router  n/a    spine 5,602
       registers held south;                                                markers,
       routed, GDS; sign-off                                                DRC 0
       OPEN (one slew pin)
A5     ``make signoff-1ghz``,      +36.5       0         +5.8    0          0 router  43.0%  2,386
       partition; sign-off PASS                                             markers,
                                                                            DRC 0
A5     top, stopped at global      not         not       not     GRT-0116   not run   n/a    not
       route (1,021 wire length    measured    measured  run                                 measured
       buffers)
A6     A5's top from the tree,     +35.0 at    0         +27.1   0          see       n/a    see
       gate missed by under        global                at                   record           record
       0.1 ps, routed past it      route                 GRT
A7     A5's top from the tree,     +35.1 at    0         +15.0   0          not run   n/a    not
       repeaters and last input    global                at                                  measured
       repair; gate passed;        route                 GRT
       route stopped for A8
A8     ``make signoff-1ghz``,      +36.5       0         +5.8    0          0 router  43.0%  2,386
       partition; sign-off PASS                                             markers,
                                                                            DRC 0
A8     top, gate passed at         +35.1 at    0         +15.0   0          see       n/a    not
       global route; see record    global                at                   record           measured
                                   route                 GRT
A9     ``make signoff-1ghz``,      +36.5       0         +5.8    0          0 router  43.0%  2,386
       partition; sign-off PASS                                             markers,
                                                                            DRC 0
A9     top, gate passed; route     +35.1 at    0         +15.0   0          237       n/a    not
       stopped after pass 7        global                at                 markers          measured
                                   route                 GRT                left
A10    A9's top, gate trees on     +35.1 at    0         +15.0   0          not run   n/a    not
       BUFx4; gate passed          global                at                                  measured
                                   route                 GRT
A11    A9's top, gates drive       +34.8 at    0         +15.0   0          0 router  n/a    not
       their registers; gate       global                at                 markers          measured
       missed by 0.2 ps; routed    route                 GRT
       past it as a test
=====  ==========================  ==========  ========  ======  =========  ========  =====  ===============

=====  ===========================================  =================================
Run    Command                                      Result
=====  ===========================================  =================================
B3     ``make grade-bench`` on the final RTL        16 of 16 items pass; 6.307 hits
       change (commit 2e4a0c9)                      a cycle, road latency 10
D1     ``make grade-lockstep`` (commit 2e4a0c9)     12 of 12 runs identical at every
                                                    port in every cycle
D2     ``LOCKSTEP_FAULT=flip tests/lockstep.sh``    0 of 12 pass, exit 1, as it must
P2     ``make proofs`` in the grade's copy          port enable and north enable
                                                    proved; undecided (a failure)
                                                    with ``layer_up`` taken out of
                                                    the north enable
F2     ``make fourstate`` in the grade's copy       no control output unknown after
                                                    reset
S6     scan shift of A1b and A4                     4 and 40 chains, no wrong bit
X7     ``make flat-timing`` of A1b inside A4        1 of 8 sessions fails: func SS,
                                                    unit -10.6 ps on ``resp_ready``,
                                                    scan inputs' partition side up
                                                    to 11.1 ps over
V2     ``make views`` in the grade's copy on A4     both levels' hand-off written
C8     ``.ci/run`` on a clean clone of commit       6 passed, 0 failed in 15 minutes
       55a7d1c, empty ``HOME``                      (grade steps 4.5 minutes)
C9     ``.ci/run`` on a clean clone of commit       6 passed, 0 failed in 28 minutes;
       7dc2f03, empty ``HOME``, beside run A5       a first try failed ``mutants``
                                                    on a precompiled header, because
                                                    a second CI run had been started
                                                    in the same folder
C10    ``.ci/run`` on a clean clone of commit       6 passed, 0 failed in 27 minutes,
       60cee23, empty ``HOME``, beside run A6       beside A6's global route
C11    ``.ci/run`` on a clean clone of commit       6 passed, 0 failed in 29 minutes,
       d7a29f4, empty ``HOME``, beside run A8       beside A8's top placement
C12    ``.ci/run`` on a clean clone of commit       6 passed, 0 failed in 17 minutes
       d3228a6, empty ``HOME``, after run U4
C13    ``.ci/run`` on a clean clone of commit       6 passed, 0 failed in 23 minutes,
       c17706a, empty ``HOME``, beside run U5       beside U5's partitions and top
                                                    placement
C14    ``.ci/run`` on a clean clone of commit       6 passed, 0 failed in 21 minutes,
       75e52c5, empty ``HOME``                      beside the top's second route
                                                    (``scripts/route_repair.sh``)
C15    ``.ci/run`` on a clean clone of commit       6 passed, 0 failed in 28 minutes,
       15849c5, empty ``HOME``, beside run U6       beside U6's second route
C16    ``.ci/run`` on a clean clone of commit       6 passed, 0 failed in 15 minutes
       69e2113, empty ``HOME``, after run U6
=====  ===========================================  =================================

Function runs
-------------

=====  ===========================================  =================================
Run    Command                                      Result
=====  ===========================================  =================================
B1     ``signoff run signoff/hru.toml --only        12 of 12 runs pass;
       lock,design,bench``                          ``hits_per_cycle`` 6.307,
                                                    ``road_latency_cycles`` 10
M1     ``make mutants`` (bench, coverage,           lines 99.7%, branches 99.7%,
       mutants)                                     mutants 29 of 30 and 19 of 20
F1     ``make fourstate`` (Icarus, four states)     no control output unknown after
                                                    reset; fails on a copy without
                                                    one reset
C1     ``make ci`` on a clean clone of commit       3 passed, 0 failed in 28 minutes;
       e24ebf6, with an empty ``build/``            B1, M1, L2 and T2 figures repeat
                                                    exactly
M2     ``make mutants`` after the bench's new       lines 99.7%, branches 99.7%,
       checks (in run C2)                           mutants 29 of 30 and 19 of 20
C2     ``make ci`` on a clean clone of commit       4 passed, 0 failed in 16.5
       f016988, with an empty ``build/``            minutes
C3     ``make hru_layer-ci hru-ci`` on a clean      both pass
       clone of commit 5a3ff6e
C4     ``make ci`` on a clean clone of commit       4 passed, 0 failed in 22 minutes,
       bf448b5, with an empty ``build/``            beside a sign-off run
S1     ``make scan-shift-hru_layer                  every chain of R2 and T4 shifts
       scan-shift-hru``                             with no wrong bit
X1     ``make flat-timing`` on R2 and T4            every partition boundary met;
                                                    unit hold -14.4 ps (FF), top
                                                    port setup -21.4 ps (SS), 856
                                                    unconstrained in ``shift``
B2     ``make bench`` after the port enable         16 of 16 items pass;
       register                                     ``hits_per_cycle`` 6.307,
                                                    road latency 10
P1     ``make proofs``                              port enable proved equal from
                                                    the second cycle; fails on an
                                                    expression off by one term
X2     ``make flat-timing`` with sign-off's         whole unit as sign-off of T4;
       reference, on R2 and T4                      0 unconstrained; spine side up
                                                    to 697.4 ps on scan inputs
S2     ``make scan-shift-hru_layer                  every chain of R3 and T5 shifts
       scan-shift-hru``                             with no wrong bit
X3     ``make flat-timing`` on R3 and T5            whole unit met in both modes
                                                    (setup +10.4 ps SS, hold +6.9 ps
                                                    FF); spine side over its share
                                                    on scan passthroughs, one reset
                                                    and the output hold side
C5     ``.ci/run`` on a clean clone of commit       5 passed, 0 failed in 36 minutes,
       ff0b5b1, with an empty ``HOME``              beside a 12-thread route
S3     ``make scan-shift-hru_layer`` on R5          4 chains of 733 and 734 flops
                                                    shift with no wrong bit
E1     ECO bench: ``signoff run`` of the bench,     12 runs pass on the ECO build,
       coverage and mutants on                      5 fail on the frozen RTL;
       ``build/eco/src``                            lines and branches 99.7%,
                                                    mutants 26 to 29 of 30
X4     ``make flat-timing`` on R5 and T6            spine sides within their share;
                                                    3 of 8 sessions fail: unit setup
                                                    -35.3 ps (SS, ``trk_ready``),
                                                    partition side of ``scan_in[2]``
                                                    and ``[3]`` over its hold share
                                                    by up to 9.9 ps (FF)
S4     ``make scan-shift-hru_layer_eco              E3's 4 chains and T6's 40 chains
       scan-shift-hru`` on E3 and T6                shift with no wrong bit
X5     ``make flat-timing-eco`` on E3 and T7        as X4: unit setup -35.3 ps (SS,
                                                    ``trk_ready``), partition side
                                                    of ``scan_in[1]`` to ``[3]``
                                                    over its hold share by up to
                                                    11.0 ps (FF)
S5     ``make scan-shift-hru_eco`` on T7            40 chains shift with no wrong bit
X6     ``make flat-timing`` on R6 inside T6         func and shift pass at FF, shift
                                                    at SS; func at SS fails on T6's
                                                    ``trk_ready`` (-35.3 ps); worst
                                                    scan input's partition side
                                                    +12.4 ps (FF)
M3     bench, coverage and mutants of all three     ECO partition 29 of 30 and 20 of
       RTL configurations after the table model     20 (the missed initialization of
       starts with garbage                          the second table is caught);
                                                    partition 28 of 30 and 20 of 20;
                                                    top 29 of 30 and 19 of 20
C6     ``.ci/run`` on a clean clone of commit       5 passed, 0 failed in 11 minutes
       08fb03d, with an empty ``HOME``
C7     ``.ci/run`` on a clean clone of commit       5 passed, 0 failed in 16 minutes,
       70cb125, with an empty ``HOME``              beside run K1's last step
K1     ``signoff run --release`` on each of the     SIGNOFF PASS at all four (29,
       four configurations, on U3's build at        30, 30 and 31 checks passed)
       commit 70cb125
V1     ``make views`` in a clone holding R5, T6,    all four hand-offs written
       E3 and T7                                    (GDS, LEF, Liberty at SS, TT
                                                    and FF, netlists, SPEF, SDC of
                                                    both modes, pin orders,
                                                    partition budgets) in 12 minutes
=====  ===========================================  =================================

Release runs
------------

=====  ===========================================  =================================
Run    Command                                      Result
=====  ===========================================  =================================
U1     ``make signoff`` on a clean clone of         12 of 17 steps pass; partition
       commit 934328b, resumed once                 SIGNOFF PASS; top setup +45.4 ps
                                                    SS, hold +4.0 ps FF, fails on a
                                                    stale pending row and the
                                                    record; the change's steps fail
                                                    on a stale ``[frozen]`` name and
                                                    a scratch-file race
U2     ``make signoff`` on a clean clone of         15 of 17 steps pass; partition
       commit 2d56758                               and changed partition SIGNOFF
                                                    PASS; both tops fail on stale or
                                                    missing records, the top also
                                                    on a command error in
                                                    ``mutants``; both tops SIGNOFF
                                                    PASS at 7399b69 on its build
U3     ``make signoff`` on a clean clone of         17 of 17 steps pass in 2 hours
       commit 67777bb                               37 minutes; all four levels
                                                    SIGNOFF PASS; top setup
                                                    +45.4 ps SS, hold +4.0 ps;
                                                    signs the design off
U4     ``make signoff`` on a clean clone of         first start stops at the top's
       commit 0295016, resumed in the same clone    routing gate (-43.9 ps on
       at 2d77f7a                                   ``trk_ready``); second start:
                                                    partitions SIGNOFF PASS, tops
                                                    setup +23.8 ps SS, hold +0.9 ps
                                                    FF, fail IR (2.04% VSS) and
                                                    ``record``; own clock arrival
                                                    and flat timing miss on the
                                                    routed tree's early rows
U5     ``make signoff`` on a clean clone of         partition SIGNOFF PASS as in U4;
       commit c17706a                               the top passes its routing gate,
                                                    its detailed route leaves 2
                                                    shorts; stopped by hand when the
                                                    second phase began to route the
                                                    top again four times over
U6     the steps of ``make signoff`` in U5's        both builds SIGNOFF PASS at both
       clone, at commits 07866ad to 03c7c4b         levels; flat timing of both
                                                    builds, clock arrival, scan shift
                                                    and four-state checks pass
=====  ===========================================  =================================

Records
-------

* Cell counts and the walker count (runs L1, L2 and T2)
* Partition placement (runs L1 and L2)
* Top placement (runs T1 and T2)
* Partition clock tree, routing and sign-off (runs R1 and R2)
* Bench and mutants (runs B1 and M1)
* Four-state reset simulation (run F1)
* Top clock tree, routing and sign-off (runs T3 and T4)
* Flat timing of the assembled unit (run X1)
* Scan shift simulation (run S1)
* Closure of both levels (runs R3 and T5)
* Boundary budgets, second attempt (runs R4, R5 and T6)
* Hit cap on the routed partition, and the hand-off views (runs E2, E3, T7,
  X5, S5 and V1)
* The last two misses: ``trk_ready`` and the scan inputs' hold share (runs
  T8, R6 and X6)
* Release runs (U1 to U6, and U4b on U4's routed top)
* The 1 GHz grade (runs A0 to A11)

The pictures in ``images/`` are drawn by ``make pictures``: the placed
ones (``scripts/layout_picture.tcl``) from the stitched databases, and the
routed ones (``scripts/gds_picture.py``) from the GDS. The partition's are
from release run U2 (U3 and U6 drew them the same pixel for pixel), the
top's placed one from runs U5 and U6, whose placement is the same, and the
top's routed ones from run U6.
