Scan shift simulation
=====================

Run S1 shifts a random pattern through every scan chain of both levels
(``make scan-shift-hru_layer scan-shift-hru``, Icarus, four states): the
partition's netlist of run R2 alone, and the top's netlist of run T4 with
the partition's netlist in its eight instances. A tracer first follows each
chain in the netlist from ``scan_out`` back to ``scan_in`` through buffers,
scan flops and partition ports, checks that it keeps to one clock, and
compares its length with the flow's stitching report. The testbench then
holds ``scan_en`` and the test mode high, runs both clocks at 10 ns, and
compares each output with the input delayed by the chain's length and
inverted where the chain has an odd number of flops.

=============  ======  ============================  ============  ==========
Level          Chains  Lengths                       Wrong bits    Time
=============  ======  ============================  ============  ==========
``hru_layer``  4       733, 733, 733, 734            0 of 1,283    27 s
``hru``        40      32 partition chains as        0 of 23,822   about 7
                       above, 1,045 to 1,047 for                   min
                       the spine's ``clk`` chains,
                       73 for ``pclk``
=============  ======  ============================  ============  ==========

All 2,933 scan flops of the partition and 30,858 of the unit lie on a
chain. The simulation has no delays, so it checks connectivity only, and
hold along the chains is left to timing in ``shift`` mode. Both clocks
run in phase, so keeping the clock domains apart is checked by the tracer
alone.

The check was seen to fail on bad inputs: a cut link, two links swapped
between chains, two top chains crossed at a partition, a flop reclocked
from the other clock (caught by the tracer), a wrong polarity in the
expectations, and ``scan_mode`` held low each made it exit with an error.
