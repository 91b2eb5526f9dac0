# Serles-HRU

Serles-HRU is the hit organizer and retrieval unit of a pattern-bank
track-trigger ASIC. It stores the hits of eight detector layers as linked
lists, one for each superstrip, and returns every stored hit of a road's
eight superstrips to the track fitter. It is built in ASAP7 at 900 MHz as
eight copies of one layer partition (`hru_layer`, 48 SRAM macros in all)
around a central spine (`hru`), with the west column mirrored and a sensor
keep-out on the spine.

![Routed top level, run T6](runs/images/hru_routed_small.png)

The partition is signed off under the revised boundary budgets:
`signoff run signoff/hru_layer.toml` ends in SIGNOFF PASS on run R5, which
was built again from synthesis in an empty build folder with the same
figures. The late change (the per-superstrip hit cap) is an engineering
change on R5's routed database: run E3 routes it clean, and
`signoff run signoff/hru_layer_eco.toml` ends in SIGNOFF PASS. The top on
R5's views (run T6) is routed clean and its scan chains shift, but it
misses setup by 35.2 ps at SS on the fitter's `trk_ready` input, so it is
not signed off. The last top signed off, run T5, was built on the partition
of run R3, under the budgets that flat timing (run X3) showed to be split
wrongly between the levels. The top around the changed partition (run T7)
inherits T6's setup miss and was not signed off, and release 1.0 has not
been made: the build is not signed off.

Fixes for both remaining misses are committed but not yet built together.
The top's clock balance and repair now clock `trk_ready`'s capture
registers later within the port-register limit and repair them with
35 ps more margin (commit f2ffe79: +13.5 ps at global route on T6's tree,
against -0.8 ps), and its long nets keep double spacing (commit 1cd28aa,
not yet routed). The partition repairs its scan inputs' hold against a
tighter budget (commit 4c25228): that partition (run R6) signs off, and
inside T6 it keeps every scan input's hold share (run X6).

Release run (commit 934328b, `make signoff` in a clean clone, resumed once
after a stop): 12 of its 17 steps pass, among them the partition's sign-off
(SIGNOFF PASS, setup +65.7 ps SS, hold +10.6 ps FF), both levels' scan
shift, flat timing of both builds (0 of 8 sessions fail each; whole unit
setup +45.3 ps SS, hold +3.8 ps), `make hru-clocks` and `make views`. The
top now meets setup on `trk_ready`: its sign-off reads setup +45.4 ps SS and
hold +4.0 ps, and fails only because the pending row `hru:slack` had no
miss left and the recorded figures were T5's. The changed partition's
sign-off failed on `[frozen]`, which named R5's removed hold buffer
(`hold3380`, `hold3386` in this build). The top around the changed
partition was not signed off, because two steps wrote one scratch file at
once. Commit fb333b3 and the next fix these three causes; the top's sign-off
with `--record` and the changed top's sign-off have not been run again, so
the build is still not signed off and release 1.0 has not been made.

## Targets and results

Figures come from the runs named in the last column. The partition figures
of R5 come from commit 567a50b and those of E3 from commit ff023cb. The top
figures of T6 come from the flow as committed in 567a50b with the fixes of
f92e266 and 9ad0d79 (see `runs/boundary_budgets.rst`), and those of T5 from
9292c28 with the routed change of 2f8a12e (see `runs/hru_closure.rst`).
T6's sign-off run ends SIGNOFF FAIL on the setup slack alone (the record
check fails on the same figure); its other figures come from that run and
from the project's own scripts. R6 and X6 come from commit 4c25228. The run
table and a record of each run are in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, partition, routed and extracted | 1.111 ns at SS, 0.63 V, 100 C | setup +68.6 ps (SS), hold +11.0 ps (FF); with the scan inputs' tighter repair +65.7 ps and +10.6 ps | R5, R6 |
| Core clock, partition with the hit cap | 1.111 ns at SS | setup +40.5 ps (SS), hold +11.6 ps (FF) | E3 |
| Core clock, top, routed and extracted | 1.111 ns at SS | setup -35.2 ps (SS), hold +4.8 ps (FF) on R5's views: not met; setup +11.1 ps, hold +6.9 ps on R3's views | T6, T5 |
| Flat timing of the unit, both modes, SS and FF | no violation, each side within its share | whole unit: setup -35.3 ps (SS, T6's `trk_ready`), hold +4.7 ps (FF); every spine side within its share; partition side of `scan_in[2]` and `[3]` over its hold share by up to 9.9 ps (FF) with R5, +12.4 ps at worst with R6 | X4, X6 |
| Hit cap change, cells added or resized | at most 2% of the partition (320 of 16,008) | 274 added, 0 resized | E3 |
| Sustained workload, four active walkers | at least 6 hits a cycle | 6.307 | B2 |
| Road latency, no contention | at most 13 cycles | 10 | B2 |
| Unit cells | about 192,000 and 48 SRAMs | 160,101 placed (8 x 16,002 and 32,085) and 48 SRAMs; 127,664 logic cells over both levels after synthesis (`all_levels_cells`, T5) | R5, T6 |
| Partition utilization | 50% | 42.6% | R5 |
| SLVT share, each level | at most 25% | 0.3% partition, 2.2% top | R5, T6 |
| Coverage | 90% of lines and branches | top 99.7% and 99.7% (T5, and passed on T6), partition 100% and 100% | T5, T6, R5 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30, 19 of 20; partition 28 of 30, 20 of 20; with the hit cap 29 of 30, 19 of 20 | T6, R5, E3 |
| Static IR drop | 0.5% partition, 1.5% top | partition 0.40%, top 1.32% | R5, T6 |
| Clock slew at TT | at most 60 ps | partition 57.9 ps, with the hit cap 58.7 ps, top 28.0 ps | R5, E3, T6 |
| Port registers off their mean clock arrival | at most 30 ps (own), 55.6 ps (sign-off) | partition 23.2 ps, top 29.4 ps (`make hru-clocks`) | R5, T6 |
| Hold buffers | none planned | partition 1,100, top 1,036 (port 471, scan 419, functional 146) | R5, T6 |
| Routing, DRC and LVS | clean | partition and partition with the hit cap: no router marker, DRC 0, LVS pass; top: no router marker, DRC 0, LVS pass | R5, E3, T6 |
| Scan shift, every chain | no wrong bit | R5's and E3's 4 chains and T6's 40 chains shift | S3, S4 |
| Power on the workload | none set | partition 35.4 mW, with the hit cap 35.3 mW, top 293.6 mW | R5, E3, T6 |

The unit's size is set out in the specification (Floorplan, Size): the
partition is 63% of its planned size after synthesis with the walker count
at the top of its range, and the spine 1.7 times its planned size (27,197
cells after synthesis against 16,000).

## What is closed and what is open

Closed: the specification and interface description, the Murphi models of
the slot protocol and the table pipeline (`make model`), the RTL at full
size, the testbench with its reference model (twelve runs, all pass),
coverage and mutants at both levels, the constraints of both modes at both
levels, the partition's sign-off under the revised budgets, the four-state
reset simulation, the proof of the registered port enable (`make proofs`),
the scan shift simulation of both levels, the hit cap's specification,
review, patches and bench, and its engineering change on the partition
(run E3).

Open, each with its figure in `signoff/pending` where a check measures it:

* The top's setup on `trk_ready` (run T6): -35.2 ps at SS in `func`, 54
  endpoints, all from that input into the lanes' port registers through
  one AOI21 and a buffer chain across the spine. Repair at global route
  stopped at -0.4 ps, and routing lost 35 ps more. The second attempt
  (commit f2ffe79) reaches +13.5 ps at global route; routed with its long
  nets at double width (run T8), the router stalled on the kit's rule that
  every shape be a rectangle, so commit 1cd28aa keeps them at default width
  with double spacing. That top has not been routed.
* Flat timing of R5 and T6 (run X4). The revised budgets hold on the spine
  side (541.0 ps at most of 650 ps), and the whole unit meets hold, but the
  partition side of `scan_in[2]` and `scan_in[3]` of every copy takes up to
  9.9 ps more hold at FF than its -30 ps budget gives it, and the whole
  unit misses setup on T6's `trk_ready` path. The partition of commit
  4c25228 (run R6) keeps those shares inside T6 (run X6); the top on its
  views has not been built.
* The top with the changed partition (run T7). It is built from T6's
  routed database and inherits its setup miss (-36.0 ps at SS in the
  flow's `func` view), so its sign-off (`signoff/hru_eco.toml`) was not
  run. Its flat timing (run X5) fails as X4 does, and its scan chains
  shift (run S5).
* The hand-off views: `make views` writes all four hand-offs (run V1, in a
  clone holding R5, T6, E3 and T7), but not yet from signed-off builds.
* The partition's utilization is 42.6% against 50%, because the RTL is
  smaller than the plan's estimate and the 84 um table macro sets the
  outline.
* Release 1.0: one `make signoff` from a clean checkout, ECO included.

Two mutants that no port of the unit can observe are listed in the test
plan at each level. No `make signoff` run from a clean checkout has
passed yet: R5 was built with `make hru-layout` in an empty build folder,
and the earlier runs stage by stage with `make`.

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
| `make hru_layer_eco-gds`, `make hru_layer_eco-views` | the hit cap's change on the routed partition, its GDS and views |
| `make hru_eco-layout` | the top around the changed partition |
| `make hru_layer_eco-signoff`, `make hru_eco-signoff` | the sign-off command on the changed partition and on the top around it |
| `make flat-timing-eco`, `make scan-shift-hru_layer_eco`, `make scan-shift-hru_eco` | flat timing and scan shift of the build with the change |
| `make views` | the hand-off views of both levels, for the frozen build and the build with the change, under `build/handoff` |
| `make signoff` | all of the above from a clean checkout, with a count of the steps that pass |
| `make ci` | what CI runs (`.ci/run`) |
| `make pictures` | the layout pictures under `runs/images` |

The top's detailed routing runs at 12 threads and every other stage at 4
or 8, and each stage repeats exactly only at its own thread count. The
top's detailed routing took 2 hours 51 minutes in run T6 and needs about
26 GB of memory. `make signoff` runs its steps in four phases, side by
side within each, with a log and an exit status for each step under
`build/release`; a full run has not been timed.

Results go to `build/`, which is not kept. The documents are in `doc/`: the
specification, the interface description, the integration notes, the
protocol and pipeline models, the test plan and the design review.
