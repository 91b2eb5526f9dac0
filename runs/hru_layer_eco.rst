Hit cap on the routed partition
===============================

Run E2 takes the hit cap as an engineering change on run R5's routed
partition (``make hru_layer_eco-route``, ``hru_layer_eco-gds``,
``hru_layer_eco-views`` and ``hru_layer_eco-signoff``, in a build folder of
its own holding a copy of R5). The stage synthesizes the patched RTL with
the frozen settings, compares it with the frozen synthesis and copies the
changed registers' fan-in cones into the database. Since that run, two
lines that wrote an unused DEF and one unused table of the patch script
were deleted. They had no effect on the layout.

The patch script found the changed endpoints and the new registers::

    eco_cones: 15 new registers: u_cfg/access_data[3] ... u_cfg/access_data[8] u_cfg/hit_cap[0] ... u_cfg/hit_cap[8]
    eco_cones: 200 new gates, 15 new registers, 63 endpoints rewired, 102 nets of the layout reused

and the stage placed, stitched and repaired the change on the layout::

    eco: the frozen partition has 16008 cells, so the change may add or resize 320
    eco: stitched 15 flops between u_cfg/cfg_read_data\[3\]$_SDFFE_PN0P_ and u_cfg/cfg_read_data\[8\]$_SDFFE_PN0P_
    eco: chain lengths 748 733 733 734
    eco: 274 cells added, 0 resized and 65 removed, against 320
    eco: global route slow setup 58.3 ps, hold 34.8 ps
    eco: global route fast setup 241.0 ps, hold 7.3 ps

The 274 cells are 200 gates, 15 scan flops, 6 port buffers and 53 hold
buffers. The 65 removed cells are the old next-state gates of the walkers'
hop counters and the old read multiplexer, which nothing reads any more.
They are listed under ``except`` in the change's ``[frozen]`` table.

Routing
-------

The router holds every untouched net as special wires and routes only the
changed nets and the 227 nets whose wires cross a new cell. Its own count
fell from 637 markers to 0 in five passes, but sign-off found 62
corner-spacing markers, each between a routed net and a held one::

    FAIL  routing  rules/Corner_Spacing/M2: 18, M3: 41, M4: 3
    FAIL  drc      M2.S.6: 9, M3.S.6: 24 (36 of 162 windows)
    SIGNOFF FAIL hru_layer_eco (not signed off): 26 passed; failed: routing, drc, record

Two causes were found. The held special wires carry the nets' paths but
none of the router's patch rectangles (24,180 of them), and 9 of the 62
markers touch a missing patch. The other 53 are corner spacing between new
wires and held ones, which the router does not check against special wires.
The stage's marker test read the router's count, so it passed a layout
that sign-off fails.

The stage now checks the joined layout as sign-off does
(``flow/hru_layer/eco_markers.tcl``). ``drt::check_drc`` runs with the
guides cleared on GCell grids of 13.1, 17 and 21.3 um, and a marker counts
where all three grids report it. The stage stops while any marker remains.
Run on E2's joined layout, the check fails with sign-off's count::

    eco: marker Corner Spacing on M3 at (98.6940, 56.6380) - (98.7120, 56.6410): net:clknet_leaf_47_clk_regs {net:g_walker[1].u_walker/net1204}
    Error: eco_markers.tcl, 49 eco: 62 routing markers remain

On R5's routed partition it passes::

    eco: no routing marker on any of the three grids

Each run took about 5 minutes at 4 threads. With the check in place, the
committed stage stops at routing until the markers are repaired.

A repair loop was tried outside the committed stage. ``drt::check_drc`` on
the joined database, with its guides cleared and on GCell grids of 13.1, 17
and 21.3 um, reproduced sign-off's 62 markers exactly (about 65 s and 7 GB a
grid at 4 threads). Releasing both nets at each marker and routing again
left 52 markers. With patches added to the held wires and one net released
at each marker, the router stopped at 5 violations at one place
(``u_dispatch/_159_`` against a held net on M2) from its fifth iteration
on. A plain ``detailed_route`` of the joined database had finished 10% of
its first iteration after 7.5 minutes at 4 threads, above 7 GB and
rising. None of these reached a clean layout, and the three failing checks
stand in ``signoff/pending``.

Routing, second attempt (run E3)
--------------------------------

Run E3 takes E2's placed and globally routed change (``5_1_eco.odb``,
byte-identical when built again in the main build folder) and routes every
signal net again in detail from its guides. The untouched nets keep the
frozen global route, and the change's nets have the incremental one. The
held special wires, the DEF round trip and the join are gone from the stage
(``flow/hru_layer/eco_route.tcl`` and the rule of ``5_2_route.odb`` in
``flow/hru_layer_eco.mk``). The stage routes at 8 threads, as the frozen
partition does.

A third way was tried first, outside the stage, on the same database:
the router started from the untouched nets' wires at 3 threads. It found
1,059 violations after its first pass (39 minutes), 607 after the second
and still 597 at 90% of the third, most of them M1 and M2 spacing to the
rails. It was stopped. Routed from the guides, the partition followed the
frozen route's course (R5: 4,958, 536, 294, 12, 10, 10, 0)::

    eco: removed the wires of 15995 nets, whose guides stay
    [INFO DRT-0199]   Number of violations = 5135.
    [INFO DRT-0199]   Number of violations = 556.
    [INFO DRT-0199]   Number of violations = 318.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 07:18:11, elapsed time = 01:00:44, memory = 8906.77 (MB), peak = 11094.99 (MB)
    eco: routed the change without violations
    eco: no routing marker on any of the three grids

The hour at 8 threads was shared with the top's sign-off run.

Sign-off (``signoff run signoff/hru_layer_eco.toml --record``) passes.
Its first run failed only on the three rows that ``signoff/pending`` still
held for E2 (routing, drc and record), under which nothing failed any
more. With the rows removed, the second run passes and wrote the
change's figures to ``runs/signoff.csv``::

    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  frozen       6 of 6 items passed
    PASS  goals        3 of 3 items passed
    figures: ... cell_area_um2=2346.3 ... power_mw=35.328 ... setup_slack_ns=0.040498 hold_slack_ns=0.011602 ... eco_cells=274
    SIGNOFF PASS hru_layer_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Mutants caught 29 of 30 and 19 of 20 in control, as on the frozen
partition; the clock slew at TT is 58.7 ps and the port skew 23.3 ps.

Results
-------

=============================  ===========  ===========  ===========
Partition                      R5 (frozen)  E2 (change)  E3 (change)
=============================  ===========  ===========  ===========
Setup, SS                      +68.6 ps     +40.3 ps     +40.5 ps
Hold, FF                       +11.0 ps     +11.8 ps     +11.6 ps
Placed cells                   16,002       16,211       16,211
Cell area                      2,324 um2    2,346 um2    2,346 um2
Utilization                    42.6%        42.8%        42.8%
Router markers (sign-off)      0            62           0
Power on the workload          35.45 mW     35.33 mW     35.33 mW
=============================  ===========  ===========  ===========

E2's and E3's figures come from sign-off. The placement is the same in
both, so only the routes differ.

The worst setup path (``cfg_rst_n`` to ``cfg_read_data[10]``, +21.9 ps in
E2's and +21.4 ps in E3's final flow report, where sign-off reads +40.5 ps
on E3) is an old path, slowed by hold buffers that the
change added on that input. The abstract is byte-identical to R5's, which
the views rule checks. Equivalence against the patched RTL's synthesis, the
frozen placement and pins, bench, coverage, mutants, clocks, IR drop and
LVS pass in sign-off of E2 and E3. E2's build folder lay outside the
checkout's parent, so sign-off's lock comparison had nothing to compare
(N/A); E3's was built in the main build folder, and the lock check passes.
``make scan-shift-hru_layer_eco`` shifts all four chains (2,948 scan flops)
with no wrong bit on E2 and on E3 (run S4). The top with the changed
partition (``signoff/hru_eco.toml``) was not run on this build.

The top around the change (runs T7, X5 and S5)
----------------------------------------------

Run T7 reassembles the top from run T6's routed database with E3's views
and GDS (``make hru_eco-layout``). The abstract equals the frozen one, so
the top keeps its cells and wires, and its change stage found nothing to
swap::

    hru_eco: starting from build/hru/6_final.odb
    Corner slow: setup WNS -36.0 TNS -301.2, hold WNS 24.3 TNS 0.0 ps
    Corner fast: setup WNS 149.7 TNS 0.0, hold WNS 4.2 TNS 0.0 ps
    eco: wrote 0 swaps to build/hru_eco/5_3_eco_swaps.tcl

In each mode, read as sign-off reads it, it gives T6's figures within
0.6 ps of total slack: ``func`` setup -36.0 ps at SS on the same
``trk_ready`` path, hold +4.2 ps at FF; ``shift`` hold +6.7 ps at FF. The
top with the change therefore inherits T6's setup miss, and its sign-off
(``signoff/hru_eco.toml``) was not run.

Flat timing of the build with the change (run X5, ``make
flat-timing-eco`` on E3 and T7) gives X4's result: no endpoint is
unconstrained, the whole unit misses setup by 35.3 ps at SS on
``trk_ready`` and meets hold (+4.7 ps at FF), every spine side lies within
its share, and at FF the partition side of ``scan_in[1]`` to
``scan_in[3]`` takes up to 11.0 ps more hold than its budget (20 ports,
against 18 in X4)::

    flat timing: 3 of 8 sessions failed, summary in build/flat/eco/summary.rpt

The scan shift simulation of T7 (run S5, ``make scan-shift-hru_eco``)
shifts all 40 chains with no wrong bit. The hand-off views of either build
(``make views``) were not built in that build; run V1 later wrote them from
R5, T6, E3 and T7 in a clone.


Hand-off views (run V1)
-----------------------

``make views`` ran for the first time in a clone of commit 4c25228 whose
``build/`` held copies of R5, T6, E3 and T7, touched so that make took them
as up to date. It wrote the four hand-offs under ``build/handoff`` in
12 minutes: for each level and build the GDS, netlist, SPEF, LEF abstract,
Liberty at SS, TT and FF, the resolved SDC of both modes and the pin order,
and for the partition its 288 port budgets::

    handoff: wrote 288 port budgets to build/handoff/hru_layer/budgets.csv
    handoff: wrote 288 port budgets to build/handoff/eco/hru_layer/budgets.csv

Each corner's view is written in a session of its own, and the top's views
differ as they should: ``trk_valid``'s clock-to-output starts at 353.3 ps
in the SS view and 229.9 ps in the FF view, and the SS view gives the clock
an insertion delay of 594.0 ps. None of these builds is signed off, so
these views are a trial of the rule, not a hand-off.
