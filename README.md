# Serles-HRU

Serles-HRU is the hit organizer and retrieval unit of a pattern-bank
track-trigger ASIC. It stores the hits of eight detector layers as linked
lists, one for each superstrip, and returns every stored hit of a road's
eight superstrips to the track fitter. It is built in ASAP7 at 900 MHz as
eight copies of one layer partition (`hru_layer`, 48 SRAM macros in all)
around a central spine (`hru`), with the west column mirrored and a sensor
keep-out on the spine.

![Placed top level, run T2](runs/images/hru_placed_small.png)

The design is not signed off. Both levels are placed at 900 MHz. The
partition has had a first pass through clock tree, routing and GDS, and a
first full sign-off run, which fails on two router markers, clock slew,
its mutant draw and a missing record. The top is placed only.

## Targets and results

Figures come from the runs named in the last column. The run table and a
record of each run are in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock | 1.111 ns at SS, 0.63 V, 100 C | placed: partition WNS +56.4 ps (flow view), top +1.1 ps | L2, T2 |
| Partition timing, routed and extracted | no violation | setup +83.2 ps (SS), hold +3.6 ps (FF) | R1 |
| Sustained workload, four active walkers | at least 6 hits a cycle | 6.307 | B1 |
| Road latency, no contention | at most 13 cycles | 10 | B1 |
| Partition cells (estimate) | about 22,000, ceiling 44,000 | 13,836 after synthesis, 6 walkers | L2 |
| Spine cells (estimate) | about 16,000, ceiling 32,000 | 27,658 after synthesis | T2 |
| Partition utilization | 50% | 40.9% at placement | L2 |
| SLVT share, each level | at most 25% | 0.0% partition, 0.0% top | L2, T2 |
| Coverage | 90% of lines and branches | 99.7% and 99.7% | M1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | M1 |
| Static IR drop | 0.5% partition, 1.5% top | partition 0.48%, top not run | R1 |
| Clock slew at TT | at most 60 ps | partition 76.4 ps on 30 pins (open) | R1 |
| Routing, DRC and LVS | clean | partition: 2 router markers (open), DRC 0, LVS pass; top not run | R1 |
| Flat timing, both modes, extracted | no violation | not run | |

## What is closed and what is open

Closed: the specification and interface description, the Murphi models of the
slot protocol and the table pipeline (`make model`), the RTL at full size,
the testbench with its reference model (all twelve runs pass), coverage and
mutants, the constraints of both modes at both levels, and the flow of both
levels through stitched placement, with the early sign-off runs passing.

The four-state reset simulation in Icarus (`make fourstate`) passes.

Open: a clean routed partition (the banks of each column abut and leave two
M4 spacing markers, and one clock leaf is too slow), the top's clock tree,
routing and GDS, hand-off views, a passing `signoff run` at each level,
flat timing of the assembled unit, the scan shift simulation, RTL freeze
and the late change. Every known miss stands in `signoff/pending` with its
figure. The partition's
utilization misses 50% because the RTL is smaller than the plan's estimate
(review finding 11). Two mutants that no port of the unit can observe are
listed in the test plan.

## Building

You need these tools on the machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command, which judges every level |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with the asap7 platform | synthesis and the platform's files |
| OpenROAD, Yosys, KLayout | the flow's own stages |
| Verilator, Icarus Verilog | the bench, run by `signoff` |
| rumur | the Murphi models (`make model` only) |
| xvfb-run, ImageMagick | layout pictures (`make pictures` only) |

| Command | What it does |
|---|---|
| `make bench` | the twelve bench runs on the RTL |
| `make mutants` | the bench, coverage and mutants |
| `make fourstate` | the four-state reset simulation in Icarus |
| `make model` | both Murphi models, outside CI |
| `make hru_layer-place` | the partition from RTL to the stitched, placed database |
| `make hru-place` | the top from RTL to the stitched, placed database |
| `make hru_layer-final hru_layer-gds` | the partition through clock tree, routing and GDS (the route stage stops while router markers remain) |
| `make hru_layer-signoff` | the sign-off command on the routed partition |
| `make ci` | what CI runs (`.ci/run`) |
| `make pictures` | the layout pictures under `runs/images` |

Results go to `build/`, which is not kept. The documents are in `doc/`: the
specification, the interface description, the integration notes, the
protocol and pipeline models, the test plan and the design review.
