# Serles-HRU

Serles-HRU is the hit organizer and retrieval unit of a pattern-bank
track-trigger ASIC. It stores the hits of eight detector layers as linked
lists, one for each superstrip, and returns every stored hit of a road's
eight superstrips to the track fitter. It is built in ASAP7 at 900 MHz as
eight copies of one layer partition (`hru_layer`, 48 SRAM macros in all)
around a central spine (`hru`), with the west column mirrored and a sensor
keep-out on the spine.

![Routed top level, run U6](runs/images/hru_routed_small.png)

Release 1.0 is the design files of commit 03c7c4b, which release run U6
built and signed off at both levels, for the frozen build and the build
with the hit cap: every level ends in SIGNOFF PASS, flat timing of both
builds fails no session, and the clock arrival, scan shift and four-state
checks pass. Its merge queues completion records in the order in which
their slots completed (commit 6991473). The first build of release 1.0,
commit 67777bb (run U3), queued them lowest slot first, so a record could
wait behind later ones without bound.

A 1 GHz grade of the unit with the hit cap (release 1.1) is built and laid
out at both levels, but it is not signed off. Its partition ends in SIGNOFF
PASS (runs A5, A8 and A9), its last signed top in SIGNOFF OPEN on one slew
pin (run A4), and flat timing of that unit misses by 10.6 ps. The fixes
for both are in the flow, and the top that carries them passes its
routing gate, but no top built so has finished detailed routing yet: its
route converges slowly on a cluster of clock buffers (see Release 1.1
below).

## Targets and results

Figures come from release run U6 (commit 03c7c4b) unless the last column
names another run. U6 reused run U5's partitions, whose stages had not
changed, and signed the partition with the hit cap off again. The run
table and a record of each run are in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, partition, routed and extracted | 1.111 ns at SS, 0.63 V, 100 C | setup +65.7 ps (SS), hold +10.6 ps (FF) | U5 |
| Core clock, partition with the hit cap | 1.111 ns at SS | setup +40.6 ps (SS), hold +12.3 ps (FF) | U6 |
| Core clock, top, routed and extracted | 1.111 ns at SS | setup +9.8 ps (SS), hold +6.9 ps (FF); with the hit cap +14.0 ps and +6.9 ps | U6 |
| Flat timing of the unit, both modes, SS and FF | no violation, each side within its share | 0 of 8 sessions fail in either build; whole unit setup +13.6 ps (SS), hold +12.9 ps (SS) and +6.8 ps (FF); no unconstrained endpoint | U6 |
| Hit cap change, cells added or resized | at most 2% of the partition (320 of 16,009) | 274 added, 0 resized | U6 |
| Sustained workload, four active walkers | at least 6 hits a cycle | 6.307 | U6 |
| Road latency, no contention | at most 13 cycles | 10 | U6 |
| Unit cells | about 192,000 and 48 SRAMs | 162,755 placed (8 x 16,009 and 34,683) and 48 SRAMs; 130,064 logic cells over both levels after synthesis (`all_levels_cells`) | U6 |
| Partition utilization | 50% | 42.6% | U5 |
| SLVT share, each level | at most 25% | 0.3% partition, 1.6% top | U6 |
| Coverage | 90% of lines and branches | top 99.7% and 99.7%, partition 100% and 100% | U6, U5 |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 28 of 30, 20 of 20; with the hit cap 29 of 30, 20 of 20; top 29 of 30, 19 of 20 | U5, U6 |
| Static IR drop | 0.5% partition, 1.5% top | partition 0.40%, top 1.37% (VSS), with the hit cap 1.37% | U5, U6 |
| Clock slew at TT | at most 60 ps | partition 56.8 ps, with the hit cap 56.9 ps, top 21.7 ps | U5, U6 |
| Port registers off their mean clock arrival | at most 30 ps (own), 55.6 ps (sign-off) | partition 23.3 ps, top 23.3 ps at SS | U5, U6 |
| Hold buffers | none planned | partition 1,107, top 937 (port 407, scan 424, functional 106) | U5, U6 |
| Routing, DRC and LVS | clean | every level: no router marker, DRC 0, LVS pass | U5, U6 |
| Scan shift, every chain | no wrong bit | the partition's 4 chains, with and without the hit cap, and the top's 40 chains in both builds | U6 |
| Power on the workload | none set | partition 35.5 mW, with the hit cap 35.4 mW, top 295.5 mW, with the hit cap 294.1 mW | U5, U6 |

The unit's size is set out in the specification (Floorplan, Size): the
partition is 63% of its planned size after synthesis with the walker count
at the top of its range, and the spine 1.9 times its planned size (29,829
cells after synthesis against 16,000).

## What is closed and what is open

Closed: the specification and interface description, the Murphi models of
the slot protocol and the table pipeline (`make model`), the RTL at full
size with completion records in completion order, the testbench with its
reference model (twelve runs, all pass, with the record order check in
every run), coverage and mutants at both levels, the constraints of both
modes at both levels, the sign-off of every level of both builds (the
partition in run U5, the partition with the hit cap, the top and the top
with the hit cap in run U6), flat timing of both builds, the clock arrival
check of both tops, the four-state reset simulation, the proof of the
registered port enable (`make proofs`), the scan shift simulation of every
build, and the hit cap's specification, review, patches, bench and
engineering change.

Open, with its row in `signoff/pending`: the partition's utilization is
42.6% against 50%, because the RTL is smaller than the plan's estimate and
the 84 um table macro sets the outline.

Weaknesses seen in run U6 and left as they are:

* The top's margins are thin: setup +9.8 ps at SS, on an input path from
  `hit_valid[3]`, hold +6.9 ps at FF, on one from `hit_data[181]`, and the
  worst slew 314.0 ps against 320 ps, on `place4870/A`.
* Run U6 ran the steps of `make signoff` one at a time in the clone of run
  U5, on U5's partitions and top stages up to the clock tree's balance at
  global route, whose inputs had not changed; `make signoff` has not been
  run on commit 03c7c4b from a clean checkout.
* When the top's detailed route fails, the second phase of `make signoff`
  starts its steps side by side, and each of them that needs the routed
  top begins the route again into the same files (run U5).

Two mutants that no port of the unit can observe are listed in the test
plan at each level.

## Release 1.0

Release 1.0 is named by its commits, because a clone of the repository
carries no tags. Its design sources, constraints, flow scripts and
sign-off configurations are those of commit 03c7c4b, which release run U6
built and signed off. The commits after it change only the README; in
`doc/`, the run figures, run names, placed cell counts and review rows;
the open rows of `signoff/pending`; the run records and the run table
under `runs/`; and the layout pictures. The documents of the latest commit
therefore describe the hand-off of release run U6. The first build of
release 1.0, commit 67777bb (run U3), is superseded: its merge queued
completion records lowest slot first (design review, row 54).

The scripts of a metal change that the current layout no longer needs stay
in the tree, outside the build and CI: `scripts/route_repair.sh` and
`flow/hru/route_repair.tcl` route once more the nets that the router's
report names on a failed top route, and commit 15849c5 runs them from the
top's routing rule.

The hand-off is built from commit 03c7c4b, not kept in the repository. In
a checkout of that commit, `make signoff` rebuilds and judges both builds,
and `make views` then writes the views that the integration notes
describe, under `build/handoff` for the frozen build and
`build/handoff/eco` for the build with the hit cap:

| View | Frozen build | With the hit cap |
|---|---|---|
| Assembled GDS | yes | yes |
| LEF abstracts, unit and partition | yes | yes |
| Liberty at SS, TT and FF, unit and partition | yes | yes |
| Netlists and SPEF of each level | yes | yes |
| SDC of `func` and `shift` | yes | yes |
| Pin orders and partition budgets | yes | yes |
| Flat timing (`make flat-timing`, `make flat-timing-eco`) | 0 of 8 sessions fail | 0 of 8 sessions fail |

The SRAM macros are the kit's fakeram abstracts. Their timing and power
come from the kit's Liberty views, so every figure that includes them
(macro power, the memories' paths) is an estimate until the chip's real
memories replace them.

## Release 1.1: the 1 GHz grade

The grade runs `clk` at 1.000 ns on release 1.0's floorplan, outline,
pins, partitions and memories, with the hit cap, and behaves at every port
cycle for cycle as the 1.0 build with the hit cap. Its partition and top
are built from RTL to GDS as a design of their own, in a copy of the
project that `make grade-source` writes to `build/grade/src` with the hit
cap's patches and the grade's own (`grade/rtl.patch`, `grade/flow.patch`)
applied. They are judged under `signoff/hru_layer_1ghz.toml` and
`signoff/hru_1ghz.toml`. The specification's section 1 GHz grade says
where the 111 ps went and what changed: new partition budgets (580 ps in,
560 ps out), `trk_ready` registered beside its pin with every register
that depends on a take kept for both outcomes, the link and road inputs
and the north ports' enable restructured inside their stages, the track
port's registers held beside its pins, and bumps on a 34.56 um pitch.

The grade leaves the 1.0 builds' design files as they are. Its own files
are `flow/grade.mk`, `grade/`, `tests/lockstep*` and the grade's sign-off
configurations, with two include lines and one CI step in the `Makefile`.
Its copy of the flow also carries the release's fixes of run U6 (the
top's detailed route keeps M7 vias off the partitions, and the routing
rule has no route repair), which no grade layout has been built with.
Every grade run listed below was built before the completion queue was
ordered by completion time. `grade/rtl.patch` carries that order into the
grade's merge, and the grade's bench and lockstep pass on it, but no grade
layout has been built from it.

Figures come from partition run A1b (commit 50f0347) and top run A4
(commit 85c19b8), both made in clones, the top on A1b's partition, unless
the last column names another run. `make signoff-1ghz` was run twice
from a clean clone. In run A5 (commit 55146d4) the partition passed with
the grade's own scan budget, and the top stopped at global route, where a
wire length limit meant for one net overflowed the route. In run A8
(commit 2445e29) the partition passed again with the same figures, and
the top passed its routing gate and was still in detailed routing when
its session ended. Run A9 (commit cf2e490, a new machine) repeated the
partition's figures and the top's gate, and was stopped after the
eighth pass of detailed routing with 237 router markers left.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, partition, routed and extracted | 1.000 ns at SS | setup +36.5 ps (SS), hold +5.8 ps (FF), SIGNOFF PASS | A5 |
| Core clock, top, routed and extracted | 1.000 ns at SS | setup +8.4 ps (SS), hold +1.7 ps; SIGNOFF OPEN on one pin's slew (363.9 ps against 320 ps) | A4 |
| Flat timing of the unit, both modes, SS and FF | no violation, each side within its share | 1 of 8 sessions fails (func, SS): unit setup -10.6 ps on `resp_ready` into `u_layer0`; scan inputs' partition side 2.1 to 11.1 ps over its share | A4 |
| Ports cycle for cycle as the 1.0 build with the hit cap | every port, every cycle | 12 of 12 bench runs identical (`make grade-lockstep`) | D1 |
| Sustained workload, four active walkers | at least 6 hits a cycle | 6.307 | A4 |
| Road latency, no contention | at most 13 cycles | 10 | A4 |
| Partition utilization | 50% | 43.0% | A1b |
| SLVT share, each level | at most 25% | 0.4% partition, 0.5% top | A1b, A4 |
| Coverage | 90% of lines and branches | top 99.7% and 99.7%, partition 100% and 100% | A4, A1b |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30, 19 of 20; partition 29 of 30, 20 of 20 | A4, A1b |
| Static IR drop | 0.5% partition, 1.5% top | partition 0.34%, top 1.47% (VSS) | A1b, A4 |
| Port registers off their mean clock arrival | at most 30 ps | top 27.1 ps | A4 |
| Hold buffers | none planned | partition 1,153, top 1,278 (port 634, scan 511, functional 133) | A1b, A4 |
| Routing, DRC and LVS | clean | no router marker, DRC and LVS pass at both levels | A1b, A4 |
| Scan shift, every chain | no wrong bit | the partition's 4 chains and the top's 40 | A4 |
| Power on the workload | none set | partition 39.2 mW, top 325.9 mW | A1b, A4 |

Closed: the plan from the release's databases (`make grade-plan`), the
grade's specification, its review and the fixes it found, the RTL change
and its lockstep against the hit cap and proof of the north enable, the
bench, coverage and mutants on the grade, the partition's sign-off, the
top's layout with every check but one slew pin, the clock arrival, scan,
floorplan and SLVT checks, the four-state simulation and the hand-off
views.

Open, with their rows in `signoff/pending` or below:

* The top's slew pin: the port buffer of `scan_out[11]` sat at the end of
  137 um of wire from a partition pin (run A4). A 100 um wire length limit
  at global route buffered 938 nets and overflowed the route (run A5).
  Global route now puts a repeater halfway along each top net from a
  partition pin longer than 100 um, eight nets with no overflow (runs A7
  to A9), but no top with them has been routed and signed off yet.
* Flat timing at SS (run A4's figures). The fixes are in the flow: each
  partition input picked from a register pair gets its own pick beside the
  pin, and the partition's scan inputs take a budget of 480 ps. The
  partition signs off with the new budget (A5, setup +36.5 ps), and at
  global route of runs A6 to A9 every `resp_ready` keeps at least
  190.7 ps against the partition's view. No top with these fixes had
  finished detailed routing when this release was written, so flat timing
  of the fixed unit was not run.
* `make signoff-1ghz` from a clean checkout has not yet ended. Run A6's
  gate stopped the top 0.01 ps under its 35 ps port floor on one input,
  so global route now ends with a setup repair in which the registers
  that capture the inputs keep 3 ps more (run A7: +38.9 ps from the ports,
  +27.1 ps of hold, no overflow). Runs A8 and A9 repeated those figures,
  and their detailed routes did not end: A9 still had 237 markers after
  eight passes and 2 hours 48 minutes of routing.
* The top's detailed route converges too slowly for a release run. In run
  A9, 272 of the 274 markers left after the sixth pass lay in one 80 x 40
  um window of the spine, where the merge's 32 slot clock gates sit
  together and the tree builder gave each of them three BUFx12 clock
  buffers: 96 buffers and 96 clock nets in about 25 x 15 um. With the
  gates driving their 25 registers themselves, the patch keeps 8 clock
  tree cells instead of 90, and global route misses its 35 ps port floor
  by 0.2 ps (run A11); with the trees' buffers on BUFx4 it passes by
  0.1 ps but keeps the trees in place (run A10). Routed past its gate,
  A11 ended detailed routing with no marker in 37 minutes, where A9 had
  309 markers left after its first five passes and 112 minutes. Neither
  change is in the flow yet: A11 needs its port paths balanced again, and
  its routed database was not timed or signed off (`runs/grade.rst`, runs
  A9 to A11).
* The partition's utilization is 43.0%, as in release 1.0.

`make grade-lockstep`, `make grade-bench` and the grade's partition
through placement with its early sign-off run in CI (`make grade-ci`,
about 4.5 minutes of the 15 on an idle machine, run C8; 27 and 28 minutes
in all beside the grade's layout, runs C9 and C10).

## RTL freeze

The RTL was frozen in commit 7b47a69, where `reset_sync` registers the
port enable's reset terms, because run T4 missed `road_ready` by 3.4 ps
through the reset chain. It last changed in commit 6991473, where
`spine_merge` queues completion records in the order in which their slots
completed, because the bench's record order check showed a completion
held back behind 64 later ones (design review, row 54). That change is in
the spine alone, and the partition's RTL is unchanged since e24ebf6. The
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
| `make grade-source` | the 1 GHz grade's patched copy under `build/grade/src` |
| `make grade-plan` | release 1.0's routed databases timed at 1.000 ns, failing paths by class |
| `make grade-lockstep`, `make grade-bench` | the grade against the hit cap build at every port, and the bench on the grade |
| `make signoff-1ghz` | the grade from RTL to GDS at both levels, the sign-off command and every own check |
| `make grade-pictures` | the grade's layout pictures under `runs/images` |

The top's detailed routing runs at 12 threads and every other stage at 4
or 8, and each stage repeats exactly only at its own thread count. The
top's detailed routing takes 53 minutes to 1 hour 38 minutes and needs
about 25 GB of memory. `make signoff` runs its steps in four phases, side
by side within each, with a log and an exit status for each step under
`build/release`. On 15 cores and 48 GB it takes 2 hours 37 minutes (run
U3) to 5 hours 5 minutes (a clean rebuild of commit 80cb9f9 on another
machine of the same size), because such machines are shared.
Two top-level sign-off runs side by side fit in that memory, and three
did not.

The top's detailed route stops the build when the router leaves a marker.
The route repair scripts named under Release 1.0 are not part of the
build: no try of them ended in a routed top. On run U5's failed database
the first two tries each stopped on one more pin without an access point,
and the third began routing the whole top again (1,311 markers after its
first pass) and was stopped.

Results go to `build/`, which is not kept. The documents are in `doc/`: the
specification, the interface description, the integration notes, the
protocol and pipeline models, the test plan and the design review.
