Four-state reset simulation
===========================

Run F1 is ``make fourstate`` (``tests/fourstate.sh``). Icarus simulates the
RTL of ``hru`` with the macro models and the kit's clock gate cell, in four
states, from an unknown start. Both resets are held low for 40 ns and
released, and after 400 ``clk`` cycles every control output (``hit_ready``,
``road_ready``, ``trk_valid``, the lane and completion valid bits,
``apb_pready`` and ``apb_pslverr``) is sampled for 100 cycles. It must be 0
or 1 throughout, every ``hit_ready`` must be high and ``road_ready`` low.

======================================  ======================================
Input                                   Result
======================================  ======================================
RTL of commit e24ebf6                   ``fourstate: PASS``
The same RTL with the reset of the      ``trk_valid is 0000000x``, then
output valid flop removed (a copy made  ``FAIL with 100 unknown samples``
outside the repository)
======================================  ======================================

The check covers the idle unit after reset. It does not drive traffic, and
it is not run on the netlists, which the sign-off gate simulation covers
from random and all-ones starts.
