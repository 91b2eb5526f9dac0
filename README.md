# Serles-HRU

Serles-HRU is the hit organizer and retrieval unit of a pattern-bank
track-trigger ASIC. It stores the hits of eight detector layers as linked
lists, one for each superstrip, and returns every stored hit of a road's
eight superstrips to the track fitter. It is built in ASAP7 at 900 MHz as
eight copies of one layer partition (`hru_layer`, 48 SRAM macros in all)
around a central spine (`hru`), with the west column mirrored and a sensor
keep-out on the spine.

![Routed top level, run T4](runs/images/hru_routed_small.png)

The partition is signed off: `signoff run signoff/hru_layer.toml` ends in
SIGNOFF PASS on run R2. The top is routed to GDS (run T4) with no router
marker and passes DRC, LVS, IR drop and power, but it is not signed off:
its sign-off run ends in SIGNOFF OPEN. It
misses hold at the fast corner by 14.3 ps on 48 endpoints, one output by
3.4 ps, the port-register clock spread by 2 ps and the slew limit on 15
pins, and every miss stands in `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column. The run table and a
record of each run are in `runs/`. Runs R2, T3, T4, X1 and S1 were built by
the flow as committed in 560315d. Later commits change only documents, the
reading of the top's view constraints and the sign-off configuration's list
of unused inputs.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, partition, routed and extracted | 1.111 ns at SS, 0.63 V, 100 C | setup +76.3 ps (SS), hold +9.3 ps (FF) | R2 |
| Core clock, top, routed and extracted | 1.111 ns at SS | setup -3.4 ps on one output (SS), hold -14.3 ps on 48 endpoints (FF) | T4 |
| Flat timing of the unit, both modes, SS and FF | no violation | partition boundaries: setup +162.0 ps, hold +5.6 ps; the spine's own hold misses as at the top | X1 |
| Sustained workload, four active walkers | at least 6 hits a cycle | 6.307 | B1 |
| Road latency, no contention | at most 13 cycles | 10 | B1 |
| Partition cells (estimate) | about 22,000, ceiling 44,000 | 13,830 after synthesis, 17,561 placed | R2 |
| Spine cells (estimate) | about 16,000, ceiling 32,000 | 27,658 after synthesis, 38,620 placed | T4 |
| Partition utilization | 50% | 43.3% | R2 |
| SLVT share, each level | at most 25% | 0.3% partition, 1.1% top | R2, T4 |
| Coverage | 90% of lines and branches | 99.7% and 99.7% | M2 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30, 19 of 20; partition 28 of 30, 20 of 20 | M2, R2 |
| Static IR drop | 0.5% partition, 1.5% top | partition 0.40%, top 1.37% | R2, T4 |
| Clock slew at TT | at most 60 ps | partition 54.7 ps, top 46.9 ps | R2, T4 |
| Port registers off their mean clock arrival | at most 30 ps (own), 55.6 ps (sign-off) | partition 9.8 ps, top 57.5 ps | R2, T4 |
| Routing, DRC and LVS | clean | both levels: no router marker, DRC 0, LVS pass | R2, T4 |
| Scan shift, every chain at both levels | no wrong bit | 4 partition chains and 40 top chains shift | S1 |

## What is closed and what is open

Closed: the specification and interface description, the Murphi models of
the slot protocol and the table pipeline (`make model`), the RTL at full
size, the testbench with its reference model (twelve runs, all pass),
coverage and mutants at both levels, the constraints of both modes at both
levels, the partition through sign-off, the top through routing and GDS,
the four-state reset simulation, the scan shift simulation of both levels,
flat timing of the assembled unit and the hand-off views.

Open, each with its figure in `signoff/pending`:

* Top hold at the fast corner (48 endpoints, worst -14.3 ps, captured in
  row 1 of the spine) and one output path (`road_ready`, -3.4 ps at SS).
* Top port-register spread: 16 of 1,097 registers lie up to 57.5 ps off
  the mean, against sign-off's 55.6 ps and the plan's 30 ps. Row 1's clock
  branch detours round the keep-out and arrives about 40 ps late, which the
  trunk's balancing, done on placement estimates, did not see.
* Top slew: 15 pins, most on buffers that repair inserted at placement,
  worst 377 ps against 320 ps at SS.
* Flat timing in `shift` leaves 856 endpoints of the unit unconstrained,
  and its whole-unit setup at SS reads the top's port paths against a mean
  arrival that includes the partitions' registers (-21.4 ps).
* The partition's utilization is 43.3% against 50%, because the RTL is
  smaller than the plan's estimate and the 84 um table macro sets the
  outline.
* The late change.

Two mutants that no port of the unit can observe are listed in the test
plan at each level.

## RTL freeze

The RTL is frozen as it stands in commit 560315d. It last changed in
e24ebf6, and the routed runs R2 and T4 are built from it. The measured partition has
2,437.5 um2 of standard cells (17,561 cells with the clock tree and repair
buffers), 66.2 um2 of taps and 4,213.4 um2 of SRAM, 6,717 um2 in all. At
50% utilization that asks for a 2:1 outline of about 164 x 82 um, which
cannot hold the 84 um table macro, so the outline stays at 176.04 x
88.02 um, the smallest 2:1 outline on the row grid that holds the macros.
A later RTL change needs a reason from a report, a review or a failing
test.

## Building

You need these tools on the machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command, which judges every level |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with the asap7 platform | synthesis and the platform's files |
| OpenROAD, OpenSTA, Yosys, KLayout | the flow's own stages, flat timing and the GDS |
| Verilator, Icarus Verilog | the bench, run by `signoff`, and the scan and four-state simulations |
| rumur | the Murphi models (`make model` only) |
| xvfb-run, ImageMagick | layout pictures (`make pictures` only) |

| Command | What it does |
|---|---|
| `make bench` | the twelve bench runs on the RTL |
| `make mutants` | the bench, coverage and mutants |
| `make fourstate` | the four-state reset simulation in Icarus |
| `make model` | both Murphi models, outside CI |
| `make hru_layer-place`, `make hru-place` | each level from RTL to the stitched, placed database |
| `make hru_layer-gds`, `make hru-gds` | each level through clock tree, routing, final database and GDS |
| `make hru_layer-signoff`, `make hru-signoff` | the sign-off command on each routed level |
| `make flat-timing` | flat timing of the assembled unit in OpenSTA |
| `make scan-shift-hru_layer`, `make scan-shift-hru` | the scan shift simulation of each level |
| `make hru-clocks` | the top's clock arrivals against the port-register limit |
| `make views` | the hand-off views of both levels under `build/handoff` |
| `make signoff` | all of the above from a clean checkout, with a count of the steps that pass |
| `make ci` | what CI runs (`.ci/run`) |
| `make pictures` | the layout pictures under `runs/images` |

The top's detailed routing runs at 12 threads and every other stage at 4
or 8, and each stage repeats exactly only at its own thread count. A full
`make signoff` takes about three hours on 15 cores and needs about 26 GB
of memory during the top's detailed routing.

Results go to `build/`, which is not kept. The documents are in `doc/`: the
specification, the interface description, the integration notes, the
protocol and pipeline models, the test plan and the design review.
