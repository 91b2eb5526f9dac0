Partition clock tree, routing and sign-off
==========================================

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
its survivors need directed tests. Every failing item stood in the pending
list with its figure.

Second pass (run R2)
--------------------

Run R2 rebuilds the partition from the floorplan with three changes, and
passes sign-off (``make hru_layer-views hru_layer-gds hru_layer-signoff``,
then ``signoff run signoff/hru_layer.toml --record``).

The upper banks stand at y = 44.256 um, two M4 tracks above the lower ones,
so the lowest M4 pins clear the lower banks' obstruction. Detailed routing
ended with no marker::

  Completing 100% with 0 violations.

The wide leaf under the table's word clock gate is split by
``repair_clock_nets -max_wire_length 50`` right after the tree. It inserted
16 buffers in 15 nets, and moved about a hundred register clocks by up to
27 ps on a placement estimate. A limit of 30 um was tried first: it also
split nets higher in the tree, put the port registers up to 70 ps off their
mean, and hold repair then ran out of buffers, so that run was stopped at
the clock tree stage.

Hold repair keeps 16 ps in hand (10 ps in R1), because sign-off's extraction
read fast-corner hold about 6 ps worse than the flow's global-route
parasitics, and flat timing reads a partition's hold a few ps worse again.
Nearly every scan hop is a direct QN to SI connection and takes a buffer, so
the repair's buffer cap is raised to 40% of the cells (3,221 hold buffers
after the tree, 70 more after global route).

==========================  ================  ================  =========
Figure                      R1                R2                Limit
==========================  ================  ================  =========
router markers              2                 0                 0
setup slack (SS)            +83.2 ps          +76.3 ps          0
hold slack (FF)             +3.6 ps           +9.3 ps           0
clock slew (TT)             76.4 ps           54.7 ps           60 ps
clock latency, skew (SS)    278.9, 57.8 ps    284.5, 49.5 ps
port registers off mean     9.6 ps            9.8 ps            30 ps
IR drop                     0.48%             0.40%             0.5%
power (workload)            35.4 mW           35.4 mW
cells placed                17,317            17,561
cell area                   2,420 um2         2,437 um2
utilization                 43.2%             43.3%             50% (own
                                                                target)
mutants                     25 of 30          28 of 30          85%
sign-off verdict            FAIL              PASS
==========================  ================  ================  =========

The sign-off run of R2 ends::

  SIGNOFF PASS hru_layer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are in ``signoff.csv``. Global routing had no overflow (M2
16.8%, M3 19.5%, M4 8.8%, M5 3.8%, M6 6.2%). The deck ran on 36 of the die's
162 windows, as the command draws them, and the SRAMs are black boxes in
DRC and LVS. The scan shift simulation of the R2 netlist shifts all four
chains (733, 733, 733 and 734 flops) with no wrong bit. Utilization stays
under the 50% target because the logic is smaller than its estimate. The
outline that 50% would give (about 164 x 82 um) cannot hold the 84 um table
macro, so 176.04 x 88.02 um is the smallest 2:1 outline for this content.

.. image:: images/hru_layer_routed.png
