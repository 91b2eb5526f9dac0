Integration notes
=================

These notes are for the chip team that places Serles-HRU beside the pattern
bank. The ports and registers are in the interface description, and the
floorplan and budgets in the specification.

Views
-----

``make views`` builds the hand-off views of the assembled unit and of the
partition from the committed sources, under ``build/handoff`` for the
frozen build and under ``build/handoff/eco`` for the build with the hit cap.
None of them is committed. The two builds share the partition's abstract
and the top's layout, so they differ only in the partition's GDS, netlist,
parasitics and timing models, and in the unit's timing models.

=========================  ===================================================
View                       Contents
=========================  ===================================================
GDS                        assembled unit, partitions included
LEF                        abstract of the unit and of ``hru_layer``
Liberty                    timing model of each level, one file a corner
Netlist                    final Verilog netlist of each level
SPEF                       extracted parasitics of each level, one file
                           for every corner (the kit has one set of
                           extraction rules)
SDC                        constraints of each mode (``func``, ``shift``),
                           with the port budgets resolved to plain
                           numbers on the routed layout
Pin order                  north and south edges of the unit, west edge of
                           the partition master
Budgets                    ``budgets.csv``, the partition's port budgets of
                           each mode from its resolved constraints
=========================  ===================================================

Conditions on the neighbours
----------------------------

The unit relies on these conditions, which its own logic does not check:

* The pattern bank never sends road ID 0xFFFFF as a road. It sends exactly
  one closing word (road ID 0xFFFFF) for every event, also for an event
  without roads, and sends the roads of one event after the closing word of
  the previous one.
* After ``rst_n``, every hit link and the pattern bank start again at the
  first word of one common event. The track fitter discards the slots that
  were open when ``rst_n`` fell.
* ``rst_n`` is held low for at least 3 ``clk`` cycles. ``presetn`` is held
  low for at least 3 ``pclk`` cycles.
* To leave ``shift`` mode, both resets are pulsed with both clocks running.
* The fitter attributes each completion and each hit to an event by the
  event bit of the completion record, and closes an event on its
  end-of-event record.

Port timing
-----------

Port budgets count from the mean clock arrival at the registers of each
interface. The chip's tree must deliver ``clk`` to the unit's clock pin so
that these budgets hold once the unit's own insertion delay is added.

==================  ======  =========  ======================================
Ports               Clock   Budget     Meaning
==================  ======  =========  ======================================
``hit_*`` in        clk     555 ps     input delay
``road_*`` in       clk     445 ps     input delay
``trk_*`` out       clk     500 ps     output delay
``apb_*``           pclk    4 ns       input and output delay
==================  ======  =========  ======================================

The unit's insertion delay, from its clock pin to the mean of its
registers, was measured on the extracted layout of release run U6 (``make
hru-clocks``). Every interface's budget counts from this mean, so the
chip's tree can treat it as one sink of this delay on each clock.

=======  ======  ==========  ==========
Clock    Ports   SS (ps)     FF (ps)
=======  ======  ==========  ==========
clk      all     527.4       315.9
pclk     all     91.1        53.1
=======  ======  ==========  ==========

In run U6 every interface's port registers lie within 30 ps of the mean
(23.3 ps at worst, on a lane's ``resp_ready`` register of the track port
at SS), and the ``clk`` registers span 511.5 to 550.7 ps at SS. The first
build of release 1.0 (run U3) had 566.5 ps at SS and 345.8 ps at FF on
``clk``.

The project budgets the other top ports itself, from the same mean arrival:

==================================  ======  =============  =====================
Ports                               Clock   Budget         Reason
==================================  ======  =============  =====================
``hit_ready``, ``road_ready`` out   clk     500 ps         as the fitter side
``trk_ready`` in                    clk     555 ps         as the hit links
``scan_*``, ``test_mode``           clk     100 ps in      held static in
                                            ``func``,      ``func``, shifted at
                                            3 ns in        100 MHz
                                            ``shift``
``rst_n``, ``presetn``              none    asynchronous   synchronized inside
==================================  ======  =============  =====================

Partition
---------

The partition master has every port on its west edge, in the order of the
pin order file of the partition flow, from north to south, on M4 and M6
tracks. Copies in the west column are placed MY, so their ports face east
and keep the same order from north to south. A mirrored copy's east edge
must lie on the 8.64 um grid. Its vertical M5 tracks are then half a pitch
off the top's, which does not matter, since the top draws no M5 over a
partition.

One set of budgets holds for all eight copies in both orientations. Every
partition port is registered at both ends.

=======================  ==========  ==========  ==========  ==========
Ports                    Input max   Input min   Output max  Output min
=======================  ==========  ==========  ==========  ==========
All ports, ``func``      650 ps      -30 ps      650 ps      -110 ps
All ports, ``shift``     4 ns        -30 ps      4 ns        -110 ps
=======================  ==========  ==========  ==========  ==========

The minimum delays are the hold budgets. A partition output holds for
110 ps after the mean clock arrival at the port registers, and an input may
change 30 ps before it, because the clock paths of a boundary path take
opposite derates over the whole tree.

Flat timing
-----------

``make flat-timing`` and ``make flat-timing-eco`` time the assembled unit
flat in OpenSTA, both netlists with their extracted parasitics, in
``func`` and ``shift`` at SS and FF. Both builds meet them in release run
U6 (0 of 8 sessions fail in each):

==========================  =====================  =====================
Figure                      Frozen build           With the hit cap
==========================  =====================  =====================
Whole unit, setup at SS     +13.6 ps (func)        +9.5 ps (func)
Whole unit, hold at SS      +12.9 ps               +8.8 ps
Whole unit, hold at FF      +6.8 ps                +7.9 ps
Boundary paths, setup, SS   +218.1 ps              +219.7 ps
Boundary paths, hold, FF    +64.0 ps               +64.1 ps
Unconstrained endpoints     0                      0
==========================  =====================  =====================

Every boundary path meets timing, and each side of it lies within its
share. The smallest margin of a boundary path, its flat slack less the
partition's own slack at the same register, is 21.6 ps, on a partition
output's hold at SS in the frozen build.

Scan
----

The unit has 40 chains. Chain ``c`` of layer ``l`` is top chain ``4l + c``
(0 to 31), chains 32 to 38 are the spine's ``clk`` chains and chain 39 its
``pclk`` chain. SDFH flops have only an inverted output, so each chain
inverts its data at every flop.

1 GHz grade
-----------

The grade has the unit's ports, pin orders, outline and partition
abstract, and behaves at its ports as the build with the hit cap. It is
not signed off yet, because of the flat timing miss below and one slew
pin at the top. ``make grade-views`` writes its
hand-off views under ``build/grade/src/build/handoff``, with the same
contents as the release's. The port budgets at the top are the release's
in ns:

==================  ======  =========  ======================================
Ports               Clock   Budget     Meaning
==================  ======  =========  ======================================
``hit_*`` in        clk     555 ps     input delay
``road_*`` in       clk     445 ps     input delay
``trk_*`` out       clk     500 ps     output delay
``trk_ready`` in    clk     555 ps     input delay
``hit_ready``,      clk     500 ps     output delay
``road_ready`` out
``scan_*``,         clk     50 ps in   held still in ``func``
``test_mode``               ``func``
``apb_*``           pclk    4 ns       input and output delay
==================  ======  =========  ======================================

The partition's budgets are split again for 1.000 ns:

=======================  ==========  ==========  ==========  ==========
Ports                    Input max   Input min   Output max  Output min
=======================  ==========  ==========  ==========  ==========
Other ports, ``func``    580 ps      -30 ps      560 ps      -110 ps
``scan_in``, ``func``    480 ps      -30 ps      n/a         n/a
All ports, ``shift``     4 ns        -30 ps      4 ns        -110 ps
=======================  ==========  ==========  ==========  ==========

The grade's insertion delay, measured on the extracted layout of run A4
(``make hru-clocks`` in the grade's copy), is 544.1 ps at SS and 330.9 ps
at FF on ``clk``, and 94.1 ps and 55.8 ps on ``pclk``. Every interface's
port registers lie within 27.1 ps of the mean.

Flat timing of run A4 with partition run A1b passes ``shift`` at SS and
FF and ``func`` at FF, and fails ``func`` at SS:

==========================  =====================
Figure                      Grade (A1b in A4)
==========================  =====================
Whole unit, setup at SS     -10.6 ps (func)
Whole unit, hold at SS      +2.1 ps
Whole unit, hold at FF      +7.2 ps
Boundary paths, setup, SS   -10.6 ps
Boundary paths, hold, FF    +74.9 ps
Unconstrained endpoints     0
==========================  =====================

The miss is ``resp_ready`` into the partitions of the top row, whose spine
side takes 668.7 ps (``u_layer0``) and 608.8 ps (``u_layer4``) of the
580 ps budget, and the partition side of the scan inputs, which is 2.1 to
11.1 ps over its 385 ps in every copy.
