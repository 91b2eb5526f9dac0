Partition clock tree, routing and first sign-off
================================================

Run R1 takes the placed partition of run L2 through clock tree synthesis,
global and detailed routing, the final database, the GDS and the timing
views (``make hru_layer-final hru_layer-gds hru_layer-views``, flow stages
``cts.tcl``, ``route.tcl``, ``finish.tcl`` and ``views.tcl``), and then runs
the sign-off command on the partition with every check
(``make hru_layer-signoff``). It is the first pass of the partition to GDS,
and it is not clean.

Clock tree
----------

The tree is the tool's, estimated with M5's resistance and capacitance. The
SRAM clock pins first hung on the register leaves, whose buffers they
overloaded (one SRAM was clocked 399 ps after the edge, against a mean of
300 ps). Each SRAM now has its own buffer, fed from a root buffer beside the
driver that the tree's arrivals pick. That brought the port registers from
28.1 ps to 12.7 ps off their mean at the slow corner, against the limit of
30 ps.

Routing
-------

Global routing on M2 to M6 had no overflow (M2 17%, M3 19%, M4 9%, M5 4%,
M6 6%). Detailed routing ended at its 64th iteration with two markers::

  rules/Metal_Spacing/M4  u_banks/g_bank[1].u_bank/u_macro and u_banks/bank_data[0] at 77.468 44.184 um
  rules/Metal_Spacing/M4  u_banks/g_bank[3].u_bank/u_macro and u_banks/bank_data[64] at 103.692 44.184 um

The two banks of each column abut. A bank's lowest M4 pin lies 0.048 um
above its bottom edge, and the bank below has an M4 obstruction over its
whole area, so the pin stands 0.048 um from it where 0.072 um is needed. No
route can clear it. The route stage refuses a database with markers, so
this run's routed database was carried on to the final stages by copying
the refused one by hand, to get the sign-off figures. ``make`` does not
repeat that step.

Three floorplan fixes were tried on scratch copies. A gap of one row
(0.27 um) between the banks put their M4 pins off the 0.048 um track grid,
and detailed routing found no path to them. Moving the lower banks to the
core's bottom edge (a gap of 2.16 um) left 11 markers on M4 and M6 after 15
iterations, and the run was stopped. Moving the upper banks to y = 44.256 um
(a gap of 0.096 um, two M4 tracks) routed with no marker, setup +66.2 ps and
hold +22.8 ps (SS) and +6.4 ps (FF). That change is not in the committed
floorplan yet.

Sign-off of the partition
-------------------------

``SIGNOFF FAIL``: 23 checks passed; mutants, structure, routing, clocks and
record failed.

==========================  =============================  ================
Check                       Figure                         Limit
==========================  =============================  ================
slack, setup                +83.2 ps (``func``, SS)        0
slack, hold                 +3.6 ps (``func``, FF)         0
clocks, latency and skew    278.9 ps, 57.8 ps (SS)
clocks, port registers      9.6 ps off the mean            30 ps
clocks, slew                76.4 ps at TT, 30 of 2,933     60 ps
                            pins
routing                     2 markers (above)              0
drc                         0 markers                      0
lvs                         pass
ir                          0.48% (3.3 mV)                 0.5%
power                       35.4 mW, of which 32.4 mW the
                            SRAMs' Liberty
utilization                 43.2%                          50% (own target)
mutants                     25 of 30                       26 of 30
structure                   13 unread inputs               none unlisted
==========================  =============================  ================

The unread inputs are the spare bits of the configuration data, which are
now listed with their reason. The clock slew comes from one leaf under the
table word clock gate that spans x 101 to 152 um from one buffer. Clusters
of 20 um made it worse (101.9 ps) and were taken out again. Hold at the fast
corner is thin (+3.6 ps on a scan path between the gated and ungated
trees), and flat timing can read it a few ps worse. The mutant draw at the partition level differs from the top's, and
its survivors need directed tests. Every failing item stands in the pending
list with its figure.

.. image:: images/hru_layer_routed.png
