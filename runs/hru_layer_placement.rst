Partition placement
===================

Runs L1 and L2 take ``hru_layer`` from RTL through synthesis, floorplan,
power grid, scan flop swap, placement, timing repair and scan stitching
(``make hru_layer-place``), at 8 threads. L1 had four walkers, L2 has six.

Setup
-----

The outline is the plan's 176.04 x 88.02 um with every port on the west
edge. Going east come the port logic, the bank pair (B0 and B1 stacked, B2
and B3 beside them, one column mirrored so that the M4 pins face the
channel) and the table pair. Synthesis maps to LVT and RVT only, and repair
may use SLVT, so the SLVT share stays well under 25%.

Result
------

==============================  ==============  ==============
Figure                          L1 (4 walkers)  L2 (6 walkers)
==============================  ==============  ==============
WNS, flow view                  +55.9 ps        +56.4 ps
WNS, sign-off view              +103.3 ps       +136.3 ps
TNS                             0               0
Hold, ideal clock               +11.4 ps        +11.5 ps
Utilization                     39.7%           40.9%
SLVT share                      0.0%            0.0%
Scan chains                     680 x 3, 681    733 x 3, 734
CI target ``hru_layer-ci``      3 min 38 s      4 min 26 s
==============================  ==============  ==============

In the flow view the worst paths run from ``scan_en`` to scan-enable pins,
a path that only the flow times (sign-off holds ``scan_en`` by case
analysis). Lines from ``build/hru_layer/reports/4_stitch_timing.rpt`` of L2::

  worst slack max 56.39
  tns max 0.00
  worst slack min 11.53
  u_link/u_fifo/read_pointer[2]$_SDFFE_PN0P_/QN  u_table/g_table[0].u_table/u_macro/addr_in[0]  136.33
  g_walker[0].u_walker/head[4]$_DFFE_PP_/QN      u_table/g_table[1].u_table/u_macro/ce_in      141.60

The worst register paths in the sign-off view are logic depth, not wire: the
link buffer's read pointer (fanout 70) through a 16-entry read mux to table
0's address, and a walker's head compare through the free-walker select to
a table's lookup enable (16 cells). A trial global route on a scratch copy
of L2 had no overflow on M2 to M6, with +36.0 ps of slack from the routed
estimate.

Open
----

The utilization misses the 50% target at 40.9%, because the partition is
smaller than its estimate (see Cell counts and the walker count). The
outline stays the plan's until the RTL is frozen. The top and bottom rows
of the outline hold no cells, because their rails would lie half outside
the die and get no vias.

The floorplan check was seen to fail on damaged copies of the database (one
macro turned, one pin moved off its track, a chain broken, flops left off
the chains, the pin order changed, a cell in a macro halo, a chain on a
gated clock). Those inputs were made outside the repository and are not
kept.

.. image:: images/hru_layer_placed.png
