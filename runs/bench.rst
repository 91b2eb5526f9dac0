Bench and mutants
=================

Run B1 is ``signoff run signoff/hru.toml --only lock,design,bench``, and run
M1 is ``make mutants``, which adds coverage and mutants.

B1
--

All twelve runs pass in 4.8 s of simulation (32 s with the build). The
workload run measures 6.307 hits a cycle over its steady window (the end of
event 3 to the end of event 21) at four active walkers, and the latency run
measures 10 cycles from a road's acceptance to its first hit in the output
register::

  figures: bench_hits_per_cycle=6.307 ... bench_road_latency_cycles=10

The first run of the bench failed ``core_reset`` and ``short_reset``: the
ready outputs looked high for one edge after ``rst_n`` fell. The RTL gates
them with the pin combinationally. Verilator does not re-evaluate the
design's combinational logic when a class method writes a module variable,
so the bench now drives the resets and the APB inputs from module code.

M1
--

==============================  =========  ===============
Check                           Bar        Result
==============================  =========  ===============
Lines                           90%        99.7% (730 of 732)
Branches                        90%        99.7% (334 of 335)
Mutants, all modules            26 of 30   29 of 30
Mutants, control logic          14 of 20   19 of 20
==============================  =========  ===============

The first mutant run left five survivors. Three now fail the bench: the
length of the reset stretch (every run holds the ready outputs low for 320
cycles after ``rst_n`` rises), the rule that each side of the APB crossing
ignores a request that is already high after its reset (a short
``presetn`` while a request is high), and a release held by the scrubber
(the release is stepped across the scrubber's cycles). The two that remain
change nothing at the unit's ports, and the test plan gives the reasons.
