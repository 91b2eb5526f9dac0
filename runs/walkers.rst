Cell counts and the walker count
================================

The walker count is a parameter of the partition (``WALKERS``, 2 to 6). The
plan estimates about 22,000 cells a partition at four walkers, and the count
is set within its range to come nearest that size.

The first counts came from Yosys, mapped to the RVT slow-corner libraries,
flat, with the six macros:

=========  ======  =====  ===========
Walkers    Cells   Flops  Clock gates
=========  ======  =====  ===========
2          8,512   2,509  75
4          9,681   2,721  79
6          10,783  2,933  83
=========  ======  =====  ===========

The flow's synthesis (ORFS, LVT and RVT, hierarchical, before scan) then
gave these counts, which are the ones the size check reads:

=====  =======  ======  ===========  ======  ==========  ================
Run    Walkers  Cells   Logic cells  Flops   Clock       Cell area (um2)
                                                 gates
=====  =======  ======  ===========  ======  ==========  ================
L1     4        12,450  11,502       2,721   79          1,699
L2     6        13,836  12,779       2,933   83          1,864
=====  =======  ======  ===========  ======  ==========  ================

Six walkers come nearest the planned size, so the build has six. The
partition still stays at about 63% of the estimate, because its storage is
in the SRAMs and its queues are short. No logic is added to reach the size.
The workload is measured at four active walkers, set through the layer
control register.

The spine came out at 27,658 cells after synthesis (run T2, 25,909 logic
cells, 7,394 flops, 192 clock gates), against the estimate of about 16,000
and the ceiling of 32,000. Most of it is the eight 16-entry lane buffers,
the completion queue and the 32-entry slot table. The assembled unit has
8 x 13,836 + 27,658 = 138,346 cells after synthesis, against the plan's
estimate of about 192,000.
