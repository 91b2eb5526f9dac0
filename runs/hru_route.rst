Top clock tree, routing and sign-off
====================================

Run T3 places the top again on the views of the routed partition of run R2
(``make hru-place``), and run T4 takes it through the clock tree, global
and detailed routing, the final database and the GDS (``make hru-gds``,
stages ``cts.tcl``, ``grt.tcl``, ``route.tcl`` and ``finish.tcl``), then
runs the sign-off command on it (``make hru-signoff``). The top is routed
clean but misses a few timing and clock figures, so it is not signed off.

Clock tree
----------

``clk`` enters at the north pin on the spine axis and runs through a root
buffer and an H-tree folded into the strip west of the keep-out, to one tap
on the axis for each partition row. Every tap stands 32.62 um north of its
partitions' clock pins, the distance that row 1 needs to clear the
keep-out, so that the four rows see the same trunk. A tap drives its two
partitions' ``clk`` pins and a spine root. The spine root is held back by a
chain of 5 to 8 small buffers, so that the row's spine registers are
clocked with the partitions' internal registers, whose insertion the views
give (284.5 ps at SS). Below it, the ungated registers and the clock gates
have a branch each, and the tool builds the trees on those branches, on the
192 gated nets and on ``pclk``.

After the tree and its repair (7,131 hold buffers, most on direct scan
hops), setup was +4.3 ps (SS) and hold +15.6 ps (SS) and +14.6 ps (FF). The
clock reached the registers at 591.7 ps on average at SS, spread over
55.7 ps, and every interface's port registers were within 30 ps of their
mean.

Routing
-------

Global routing on M2 to M7 had no overflow (M2 9.3%, M3 19.6%, M4 4.9%, M5
10.2%, M6 2.0%). Repair at global route added 461 hold buffers and left
setup at -4.4 ps (SS), inside the -20 ps that the stage allows before
detailed routing. Detailed routing took 62 minutes at 12 threads (peak
26 GB) and ended clean::

  Completing 100% with 0 violations.
  Design area 129648 um^2 79% utilization.

A first attempt at 4 threads spent 42 minutes on the first iteration alone,
so detailed routing became a stage of its own with 12 threads.

The extraction moved the clock. Row 1's spine registers arrive at 574.1 ps
at SS against 530.1 to 550.2 ps in the other rows, and its two partitions
differ by 19 ps (575.6 and 556.7 ps), because the row's branch detours
round the keep-out. The trunk's delay chains were sized on placement
estimates, which cannot see the detour, so the port registers of row 1 lie
up to 57.5 ps off the mean.

Sign-off of the top
-------------------

``make hru-signoff`` (``signoff run signoff/hru.toml``, both modes) gave:

==========================  ===================================  ============
Check                       Figure                               Limit
==========================  ===================================  ============
slack, setup                -3.4 ps (``func``, SS), one output   0
slack, hold                 -14.3 ps (``func`` and ``shift``,    0
                            FF), 48 of 15,526 endpoints
clocks, latency and skew    550.1 ps, 113.2 ps (SS)
clocks, port registers      57.5 ps off the mean, 16 of 1,097    55.6 ps
clocks, slew                46.9 ps at TT                        60 ps
electrical, slew            377 ps on 15 pins (SS)               320 ps
routing                     0 markers                            0
drc                         0 markers on 344 of 1,720 windows    0
lvs                         pass
ir                          1.37% (9.6 mV)                       1.5%
power                       293.6 mW, of which 283.2 mW the
                            partitions' own sign-off figure
==========================  ===================================  ============

The run ends::

  SIGNOFF FAIL hru (not signed off): 25 passed; failed: structure, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Every other check passed, among them bench, coverage, mutants, equiv,
gatesim, crossings, corners and grid.

The first run also failed ``structure`` on 18 unread inputs, the APB
address bits [1:0] and write data bits [31:16], which the interface
description leaves unused. They are now listed under ``[[allow]]`` with
that reason, and a second run of the structure check passed. The record
check fails until a run writes the top's figures, so the sign-off run was
repeated with ``--record`` and the new list of unused inputs. It ends with
every miss on the pending list::

  SIGNOFF OPEN hru (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures, equal to the first run's, are in ``signoff.csv``.

The keep-out check on the routed database found no cell, row, strap or
wire in the keep-out, and it was seen to fail on a bad input: with the
keep-out moved 20% of the die height north in a copy of the settings, it
reported cells, rows and 4,957 routed nets inside it.

The worst hold miss runs from a road-tracker register clocked in row 2 to
the close mask clocked in row 1, whose last leaf buffer takes 73 ps at FF
where its wires detour round the keep-out. The output miss is the path
from the core reset synchronizer to ``road_ready``. Of the 15 slew misses,
11 are on buffers that repair inserted at placement, on long spine nets
that repair after routing did not revisit. Each is in the pending list. The next step is an
engineering change on the routed database: hold buffers and resizing with
the extracted parasitics, and a delay chain sized on global-route
parasitics for row 1.

The routed top of run U6, drawn by ``make pictures``.

.. image:: images/hru_routed.png
