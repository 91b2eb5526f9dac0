# Serles-HRU

Serles-HRU is the hit organizer and retrieval unit of a pattern-bank
track-trigger ASIC. It stores the hits of eight detector layers as linked
lists, one for each superstrip, and returns every stored hit of a road's
eight superstrips to the track fitter. It is built in ASAP7 at 900 MHz as
eight copies of one layer partition (`hru_layer`, 48 SRAM macros in all)
around a central spine (`hru`), with the west column mirrored and a sensor
keep-out on the spine.

![Routed top level, run T5](runs/images/hru_routed_small.png)

Both levels are signed off on the closure build: `signoff run
signoff/hru_layer.toml` ends in SIGNOFF PASS on run R3, and `signoff run
signoff/hru.toml` in SIGNOFF PASS on run T5. Flat timing of the
assembled unit (run X3) meets setup and hold in both modes at both corners,
but it still fails on how the boundary paths split between the levels'
budgets, which stands in `signoff/pending`. The late change (the
per-superstrip hit cap) has its specification, review, RTL patch and bench
patch; its engineering change on the partition database is not finished.

## Targets and results

Figures come from the runs named in the last column, built from the flow as
committed in 9292c28 with the routed change's two sessions of 2f8a12e
(see `runs/hru_closure.rst`). The run table and a record of each run are in
`runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, partition, routed and extracted | 1.111 ns at SS, 0.63 V, 100 C | setup +81.1 ps (SS), hold +7.6 ps (FF) | R3 |
| Core clock, top, routed and extracted | 1.111 ns at SS | setup +11.1 ps (SS), hold +6.9 ps (FF) | T5 |
| Flat timing of the unit, both modes, SS and FF | no violation, each side within its share | whole unit: setup +10.4 ps (SS), hold +6.9 ps (FF); spine side over its share on the scan passthroughs (up to 820 ps), one reset and the output hold side | X3 |
| Sustained workload, four active walkers | at least 6 hits a cycle | 6.307 | B2 |
| Road latency, no contention | at most 13 cycles | 10 | B2 |
| Unit cells | about 192,000 and 48 SRAMs | 155,304 placed (8 x 15,370 and 32,344) and 48 SRAMs; 127,664 logic cells over both levels after synthesis (`all_levels_cells`) | R3, T5 |
| Partition utilization | 50% | 42.3% | R3 |
| SLVT share, each level | at most 25% | 0.3% partition, 2.2% top | R3, T5 |
| Coverage | 90% of lines and branches | 99.7% and 99.7% | T5 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30, 19 of 20; partition 28 of 30, 20 of 20 | R3, T5 |
| Static IR drop | 0.5% partition, 1.5% top | partition 0.40%, top 1.37% | R3, T5 |
| Clock slew at TT | at most 60 ps | partition 58.7 ps, top 35.3 ps | R3, T5 |
| Port registers off their mean clock arrival | at most 30 ps (own), 55.6 ps (sign-off) | partition 24.3 ps, top 29.5 ps | R3, T5 |
| Hold buffers | none planned | partition 617, top 1,276 (R2 and T4: 2,991 and 7,155) | R3, T5 |
| Routing, DRC and LVS | clean | both levels: no router marker, DRC 0 (344 of 1,720 windows at the top), LVS pass | R3, T5 |
| Scan shift, every chain at both levels | no wrong bit | 4 partition chains and 40 top chains shift | S2 |
| Power on the workload | none set | partition 35.4 mW, top 293.8 mW | R3, T5 |

The unit's size is set out in the specification (Floorplan, Size): the
partition is 63% of its planned size after synthesis with the walker count
at the top of its range, and the spine 1.7 times its planned size (27,197
cells after synthesis against 16,000).

## What is closed and what is open

Closed: the specification and interface description, the Murphi models of
the slot protocol and the table pipeline (`make model`), the RTL at full
size, the testbench with its reference model (twelve runs, all pass),
coverage and mutants at both levels, the constraints of both modes at both
levels, both levels through sign-off, the four-state reset simulation, the
proof of the registered port enable (`make proofs`), the scan shift
simulation of both levels, the top's clock arrivals and the hand-off views
(`make views`).

Open, each with its figure in `signoff/pending`:

* Flat timing's split of the boundary paths. The top's scan pins carry a
  budget of their own (333 ps in `func`, the tester's 3 ns in `shift`), so
  the scan passthroughs to the partitions take more than the partition's
  share, up to 820 ps against 650 ps. `cfg_rst_n` to `u_layer0` takes
  692.7 ps through the spine's configuration reset tree, and the spine
  captures partition outputs up to 92 ps later than the partition's output
  hold budget allows, which the partition's own hold margin covers. The
  fix is a revision of the scan and hold budgets at both levels and a
  rebuild, which was not started. This is the first attempt at the class.
* The partition's utilization is 42.3% against 50%, because the RTL is
  smaller than the plan's estimate and the 84 um table macro sets the
  outline.
* The late change: the engineering change on the partition, the ECO
  build's sign-off at both levels, its hand-off views and release 1.0.

Two mutants that no port of the unit can observe are listed in the test
plan at each level. The `make signoff` run from a clean checkout was not
made: runs R3 and T5 were built stage by stage with `make` in one build
folder.

## RTL freeze

The RTL is frozen as it stands in commit 7b47a69, where it last changed:
`reset_sync` registers the port enable's reset terms, because run T4
missed `road_ready` by 3.4 ps through the reset chain. Runs R3 and T5 are
built from it, and the partition's RTL is unchanged since e24ebf6. The
measured partition has 2,278.0 um2 of standard cells (15,370 cells with the
clock tree and repair buffers), 66.2 um2 of taps and 4,213.4 um2 of SRAM.
At 50% utilization that asks for a 2:1 outline of about 160 x 80 um, which
cannot hold the 84 um table macro, so the outline stays at 176.04 x
88.02 um, the smallest 2:1 outline on the row grid that holds the macros.
A later RTL change needs a reason from a report, a review or a failing
test. The late change is kept apart as patches in `eco/`, which
`make eco-source` applies to a copy under `build/eco/src`.

## Building

You need these tools on the machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command, which judges every level |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with the asap7 platform | synthesis and the platform's files |
| OpenROAD, OpenSTA, Yosys, KLayout | the flow's own stages, flat timing and the GDS |
| Verilator, Icarus Verilog | the bench, run by `signoff`, and the scan and four-state simulations |
| SymbiYosys with Yices | the port enable proof (`make proofs`) |
| jq, patch | the late change's patched sources (`make eco-source`) |
| rumur | the Murphi models (`make model` only) |
| xvfb-run, ImageMagick | layout pictures (`make pictures` only) |

| Command | What it does |
|---|---|
| `make bench` | the twelve bench runs on the RTL |
| `make mutants` | the bench, coverage and mutants |
| `make fourstate` | the four-state reset simulation in Icarus |
| `make proofs` | the proof of the registered port enable in SymbiYosys |
| `make eco-source` | the late change's patched sources under `build/eco/src` |
| `make model` | both Murphi models, outside CI |
| `make hru_layer-place`, `make hru-place` | each level from RTL to the stitched, placed database |
| `make hru_layer-gds`, `make hru-gds` | each level through clock tree, routing, the routed change (top), final database and GDS |
| `make hru-modes` | the top's final timing in `func` and `shift`, read as sign-off reads them |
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
