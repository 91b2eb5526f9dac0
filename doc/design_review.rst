Design review
=============

The plan was reviewed before any design work, against the requirements
alone. Concrete cases were worked through it, and only faults that a case
could show were kept. The plan was then fixed. A second
reading of the plan against the requirements added cases 13 to 16. Rows
17 to 27 come from a review of the hit cap section of the specification,
made against the requirements and that section alone. Rows 28 to 39 are
findings on the routed layouts and their fixes. Rows 40 to 46 come from a
review of the 1 GHz grade's section of the specification and its patches,
made against the requirements and those alone, rows 47 to 50 are the
grade's cases that the plan asked to be shown, rows 51 to 53 are
findings on the grade's routed layouts and their fixes, row 54 is a
fault found in the RTL after release 1.0, and rows 55 to 58 are findings
on the top that carries its fix. The table keeps every finding, its
failing case, the fix, and the test or run that covers it. Bench runs are
named by their plusargs (see Test plan).

.. list-table::
   :header-rows: 1
   :widths: 4 18 8 30 24 16

   * - #
     - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - Table tags repeat before the scrubber reaches a word
     - high
     - Superstrip 1020 gets hits in event 0 and none until event 128, which
       uses table 0 with the same 7-bit tag. The stale lane reads as live and
       the walk returns other superstrips' hits, or loops.
     - Tags count uses modulo 127 and 0x7F is a dead code. The scrubber does
       at least 4 words a use before release, so a table is swept in 64 uses.
       A walk stops with overflow on a link that does not point lower or
       after 512 hops.
     - ``test=tags`` (reads 127 and 254 uses after the last write); table
       pipeline model
   * - 2
     - Done tokens take response beats
     - high
     - With one hit a list, each list costs a hit beat and a token beat, so a
       layer gives 0.5 hits a cycle and the unit 4.
     - The last hit carries the last flag and overflow. An empty list sends
       a token in a separate field of the beat.
     - ``test=workload`` with lists of 1.3 hits on average (figure
       ``hits_per_cycle``)
   * - 3
     - Completion can overtake the slot's last hit
     - high
     - ``trk_ready`` low holds slot 9's last hit in a lane buffer while all
       done counts are in. The completion leaves first and the slot is
       reused.
     - A layer is done when its flagged hit enters the output register, or
       its token arrives. The completion leaves in a later beat.
     - ``test=stalls`` with its ordering check; spine protocol model
   * - 4
     - The all-ones road ID is a legal road
     - medium
     - The pattern bank sends road 0xFFFFF, which is taken as the closing
       road, and every later event is off by one.
     - Road ID 0xFFFFF is reserved by the interface agreement and stated as
       a condition on the road input.
     - Interface description (Road input); ``test=closing``
   * - 5
     - Scrubber and writer race when a buffer is released
     - medium
     - The writer's read-modify-write of word 2 and a scrub of word 2
       overlap at release. The scrub writes back a stale copy and the first
       hit of the next event on superstrip 9 is lost.
     - The scrubber uses the table pipeline, runs only on a closed table and
       is drained before the writer starts.
     - Table pipeline model; ``test=scrub``
   * - 6
     - Leaving shift with ``rst_n`` alone leaves the APB crossing loaded
     - high
     - After shift, the ``pclk`` side holds a request. ``rst_n`` alone
       clears the core, which then performs a write nobody asked for, or the
       ``pclk`` side waits forever.
     - Leaving ``shift`` needs both resets with both clocks running. Each
       side ignores a request or acknowledge already high after its reset
       until it has seen it low.
     - Scan shift simulation followed by both resets (not run yet);
       ``test=core_reset`` and ``test=apb_reset``
   * - 7
     - Ports accept transfers before the synchronous reset arrives
     - medium
     - ``rst_n`` falls before edge T, and the registered ready outputs stay
       high through T to T+2, so hits and roads are accepted and erased.
     - Ready and valid outputs are gated by the ``rst_n`` pin and by every
       stage of the reset path.
     - ``test=core_reset`` and ``test=short_reset``, which check that no
       handshake completes while ``rst_n`` is low
   * - 8
     - A core reset alone drops the partition configuration
     - medium
     - Four walkers (and later a cap) are set. ``rst_n`` alone returns layer
       1 to its defaults.
     - Partition configuration is reset by ``presetn`` synchronized into
       ``clk``. A core reset keeps it.
     - ``test=core_reset`` (walker count kept)
   * - 9
     - The top grid cannot reach the spine rails or most partitions
     - high
     - M2, M6 and M8 all run horizontally. An M8 strap lands on about 2 of
       18 rails, and rows 2 and 3 have their M6 straps under the wrong net.
     - Vertical M7 straps over the whole die except the keep-out join M6 to
       M8. The spine gets M5 and M6 straps like the partitions.
     - Sign-off grid and ir checks at the top; CI check for unconnected
       supplies
   * - 10
     - ``trk_`` output budget against the clock latency
     - high, not accepted
     - With ``clk`` entering in the north, the south output registers'
       latency (490 to 670 ps) exceeds the 434 ps left by a 500 ps output
       delay.
     - None. Port budgets count from the mean clock arrival at the port
       registers, which must lie within 30 ps of their mean. The integration
       notes give each interface's insertion delay.
     - Sign-off sdc and clocks checks at the top; integration notes
   * - 11
     - No 2:1 outline that holds the table macro reaches 50%
     - high, accepted in part
     - The smallest 2:1 outline, 176.04 x 88.02 um, needs about 3,530 um2
       of cells for 50%, while the storage estimate gives 2,300 to 2,900.
     - Plan on the smallest outline. At RTL freeze it becomes the 50%
       rectangle if that holds the macros, otherwise the smallest one, with
       the miss listed. No logic is added to fill it.
     - Utilization script at placement; cell area at the first synthesis
   * - 12
     - Partition origins off the row and track grid
     - medium
     - Origins at 6, 108.34, 210.68 and 313.02 um are not on the 0.27 um
       rows and shift the strap phase.
     - Origins, row pitch (95.04 um) and spine width lie on the 8.64 um
       grid.
     - CI floorplan check (origins, pins on tracks, orientation)
   * - 13
     - The fitter cannot tell which event a completion belongs to
     - high
     - Road 100 of event 4 has a 100-hit list in layer 3, and road 200 of
       event 5 completes about 90 cycles earlier. Neither the lanes nor the
       completion carry an event, so the fitter puts one road in the wrong
       event.
     - ``trk_done`` carries the event bit at [27]. After the last completion
       of every event, also an event without roads, an end-of-event record
       with road ID 0xFFFFF and the event bit is sent.
     - ``test=closing`` (completions of ``e + 1`` overtaking those of
       ``e``)
   * - 14
     - A core reset in mid-event leaves the layers one event apart
     - high
     - Layer 0 has closed event 5 and layer 1 has 20 hits to go when
       ``rst_n`` pulses. Layer 1 then closes the rest of event 5 as the
       unit's first event while layer 0 sends event 6, and every later road
       gets wrong hits.
     - The interface states that after ``rst_n`` all eight links and the
       pattern bank restart at the first word of one common event, and the
       fitter discards open slots.
     - ``test=core_reset`` (reset in mid-event)
   * - 15
     - The top's drop analysis has no power figure for the partitions
     - high
     - The partitions' abstracts draw no power, so the M7 to M9 grid is
       checked with the spine's cells alone and passes 1.5% easily.
     - The top's sign-off configuration gives each ``hru_layer`` its power
       from the partition's own workload run, SRAM estimates included,
       drawn at its M6 supply pins.
     - Sign-off ir check at the top (not run yet)
   * - 16
     - A short core reset hangs the APB and loses accepted words
     - high
     - ``rst_n`` is low for 5 cycles between two ``pclk`` edges. The
       ``pclk`` side never sees it and keeps its request high, while the
       ``clk`` side ignores the request that is already high, so the bus
       hangs. Words accepted between the pulse and the internal reset are
       erased.
     - The minimum low time of ``rst_n`` is 3 ``clk`` cycles, and the
       internal reset is stretched to at least 64 cycles, longer than 4
       ``pclk`` cycles. The ready outputs are held low by every stage of the
       reset path.
     - ``test=short_reset``
   * - 17
     - Hit cap: neither reset is defined for the cap or for an access near
       it
     - high
     - Cap 4 is set and ``presetn`` pulses while 5-hit lists are in flight,
       or a write starts in the first ``pclk`` cycle after ``presetn``
       rises. Nothing says whether the lists come out with 4 or 5 hits, or
       whether the write can reach a partition still in reset and be lost.
     - The section states each reset alone. ``rst_n`` keeps the cap, and an
       access that meets it ends with ``apb_pslverr``. ``presetn`` clears
       the cap within 7 ``clk`` cycles, a list in flight uses the old cap or
       none, and the configuration leaves reset before the APB side takes
       its first access.
     - ECO bench ``test=core_reset`` and ``test=apb_reset`` (see Test
       plan, Hit cap in the ECO build)
   * - 18
     - Hit cap: the rule for roads after a write rests on an unstated
       completion time
     - medium
     - A write of 4 completes at a ``pclk`` edge and a road with a 5-hit
       list is accepted 0.2 ns later. The APB side ends a write before the
       partition has it, and the section gives no bound on the crossing.
     - The crossing is derived from the RTL. ``cfg_valid`` reaches the
       partition at most 4.4 ns after the edge that raises ``apb_pready``,
       so every road accepted no earlier than 6.6 ns before the completing
       edge uses the new cap. The interface states the rule with that figure.
     - ECO bench ``test=random`` (``cap_write``: 16 roads sent 2 cycles
       after a write completes take the new cap)
   * - 19
     - Hit cap: values above 511 and the read-back are not defined
     - medium
     - A write of 600, meant as no cap, sets a cap of 88, cuts a 200-hit
       list to 88 hits and reads back as 88, against "reads back as
       written".
     - Kept as designed and stated. The register keeps bits [8:0] of the
       write data, like ``CONTROL``, and the cap is the value modulo 512.
       Reads return those bits, and the port has no byte strobes.
     - ECO bench ``test=apb`` (read-back of values above 511). Lists cut
       by such values are not walked.
   * - 20
     - Hit cap: the source of the read-back and the extent of the ECO are
       not given
     - medium
     - A copy in the spine would read 4 after ``presetn`` while the walks
       use 0, and would be a change outside the partition database.
     - The partition answers reads through its existing ``cfg_read_data``,
       so a read returns the cap in use. The patch changes only the
       partition, whose 16-bit configuration pins already exist and are
       driven by the frozen spine.
     - ECO bench ``test=apb``. On the frozen build the bench's ``test=apb``
       reads 0 at the address.
   * - 21
     - Hit cap: a cut cannot be told from an event overflow or a corrupt
       link
     - medium
     - Under cap 4 in an overflowed event, lists of 4 and 5 hits both come
       out as 4 hits with overflow, and ``OVERFLOWS`` rises as soon as a
       cap is set, with no layer or cause named.
     - The section states that the completion bit merges every layer and
       cause, and what can be inferred from ``OVERFLOW_EVENTS``. No cut
       counter is added, since only the existing flag is to be raised.
     - ECO bench ``test=limits`` (``cap_lists``: overflow only on cut lists
       or dropped hits, ``OVERFLOW_EVENTS`` only for dropped hits)
   * - 22
     - Hit cap: "hit 512 or later" gives two answers for a full event
     - medium
     - All 512 hits of an event fall in one superstrip under cap 0.
       Counting from 1, the last is dropped and 511 hits come out with
       overflow. Counting from 0, all 512 come out without.
     - The section names the 513th and later hits (index 512 and above)
       and gives the 512-hit list under caps 0 and 511.
     - ECO bench ``test=limits`` (``cap_lists``: lists of 512 and 515 hits
       under caps of 0, 127, 128 and 511)
   * - 23
     - Hit cap: the cap does not limit storage and keeps the newest stored
       hits
     - medium
     - Cap 16, then 10 hits in superstrip B and 600 in A. The layer drops
       98 hits. List A returns the 16 newest of its 502 stored hits, not
       the 16 newest that arrived, and list B comes out whole with
       overflow.
     - Stated as designed, with the reasons. The 7-bit count saturates at
       127 and cannot be compared with larger caps at the writer, and
       keeping the oldest hits would cost a hop for every hit left out.
     - ECO bench ``test=limits`` (``cap_lists``: 515 hits on one
       superstrip). A hot superstrip beside a small list is not run.
   * - 24
     - Hit cap: the overflow counter and status bit are said to count hits
     - low
     - An event drops 98 hits. ``OVERFLOW_EVENTS`` could rise by 98 or by
       1, and a status bit cannot count.
     - ``OVERFLOW_EVENTS`` counts each closed event with dropped hits once,
       and ``STATUS`` bit 4 flags dropped hits in the event being written.
       A cap changes neither.
     - ECO bench ``test=limits`` (``OVERFLOW_EVENTS`` read before and
       after). ``STATUS`` bit 4 is not read under a cap.
   * - 25
     - Hit cap: roads of one event can see different caps, and "no road in
       flight" cannot be checked
     - low
     - Roads R1 and R2 of one event both read a 5-hit list on layer 1. R1
       completes, the cap is set to 4, and R2 gets 4 hits with overflow.
     - The section states that the cap is not tied to events, defines a
       road in flight as accepted with its completion not yet taken, and
       names the spine's ``STATUS`` [13:8] as their count.
     - ECO bench ``test=random`` (``cap_write``: caps written in mid-event)
   * - 26
     - Hit cap: the free outcome of a write during traffic is never checked
     - low
     - The model and bench write the cap only with no road in flight, so a
       list cut under a mix of caps (6 hits of 10 under caps 4 and 8)
       would pass unseen.
     - The model accepts, for a road that can see either cap, the list
       under the old or the new cap on each layer, and nothing else.
     - ECO bench ``test=random`` (``cap_write``: walks in flight keep
       their cap, queued lists match either)
   * - 27
     - Hit cap: the cap path may not close in one cycle in a fixed
       placement
     - low, not accepted
     - ``cfg_valid`` in cycle t0 and a list taken in t0 + 2 need
       ``HIT_CAP``, its negation and the hop counter loads of all walkers
       in one cycle.
     - None in the RTL. The port and ``HIT_CAP`` are registered, so the
       9-bit negation and the load mux form one flop-to-flop path, timed by
       the ECO's sign-off without an exception. Storing 512 - N would only
       move the negation to the read path. ``cfg_valid`` is high for one
       cycle per access.
     - ECO sign-off of ``hru_layer``, setup at SS (run E3, +40.5 ps)
   * - 28
     - Scan chains stitched by location cross clock branches
     - high
     - In run T4 the top took 7,131 hold buffers after its tree, 5,938 of
       them on direct scan hops between leaves and rows, and the partition
       2,991, where the fast-corner hold misses sat.
     - After the tree, each clock's flops are chained again in the order of
       a walk down the tree, so nine hops in ten stay on one leaf and a
       chain leaves a row's branch at most once. The partition's hold
       buffers fell to 617 and the top's to 1,276.
     - Runs R3 and T5 (``scripts/hold_buffers.tcl``), scan shift of both
       levels (run S2)
   * - 29
     - Row 1's clock branch arrives late once routed
     - high
     - The delay chains were sized on placement estimates, which cannot see
       the wires that detour round the keep-out, so row 1's spine arrived
       about 40 ps late after extraction and 16 port registers lay 57.5 ps
       off the mean.
     - Row 1's sinks north and south of the keep-out get branches of their
       own, and the chains are sized again on global-route parasitics for
       the worse corner. The worst port register is 29.5 ps off the mean.
     - ``make hru-clocks`` and sign-off's clocks check on run T5
   * - 30
     - ``road_ready`` misses setup through the reset chain
     - medium
     - The port enable ran from the core reset synchronizer through the
       reset chain's gates and across the die to the north pin (-3.4 ps at
       SS in run T4).
     - ``port_ready`` holds every other term a cycle ahead, so the ports
       see one gate after the synchronizer. A proof shows the port enable
       unchanged from the second cycle on.
     - ``make proofs``, bench, mutants and equivalence in sign-off of run T5
   * - 31
     - Slew repair at placement is never revisited
     - medium
     - 15 pins of run T4, most on buffers that placement's repair put on
       long spine nets, reached 377 ps against 320 ps once extracted.
     - Slew is repaired with a 20% margin at global route, and the routed
       change speeds up every driver that still misses.
     - Sign-off's electrical check on run T5
   * - 32
     - Hold misses remain after routing
     - high
     - 48 endpoints of run T4 missed hold at FF by up to 14.3 ps.
     - Findings 28 and 29 remove most of the cause. The routed change times
       the extracted layout and slows cells on failing hold paths by a
       threshold voltage, which keeps the routing as it is.
     - Sign-off's slack check on run T5 (hold +6.9 ps at FF in the flow's
       final report)
   * - 33
     - The partition budgets do not hold on the spine side
     - high
     - Merged request and reset registers fed all eight partitions from one
       place, and link and request registers sat up to 300 um from their
       partition, so the spine took up to 697 ps of its 650 ps share.
     - Every partition gets its own copy of each register that feeds it,
       held beside its pins at placement, also of a register that drives
       spine logic as well. The top's scan pins on ``clk`` take 100 ps,
       so the passthroughs fit the partition's 650 ps, and the partition
       takes 4 ns in ``shift``. Partition outputs hold for 110 ps after
       the mean clock arrival and inputs may change 30 ps before it
       (Timing budgets in the specification).
     - Partition sign-off under the revised budgets (run R5). Flat timing
       of the unit on R5 and the top rebuilt on its views (run X4): every
       spine side within its share (541.0 ps at most on inputs), but the
       partition side of ``scan_in[2]`` and ``scan_in[3]`` takes up to
       9.9 ps more hold than its budget at FF (row 39)
   * - 34
     - Flat timing judges against another reference than sign-off
     - medium
     - Run X1 counted the top's port budgets from a mean over every
       register of the unit and left 856 endpoints unconstrained in
       ``shift``.
     - Flat timing takes the spine register nearest the mean, as sign-off
       does, gives ``test_mode`` the tester's budget so that the clock
       gates' test enables are timed, and fails on an unconstrained
       endpoint.
     - Flat timing runs X2 and X3
   * - 35
     - The flow's final report and sign-off disagree
     - medium
     - The flow read -17.0 ps on ``trk_ready`` inputs where sign-off passed
       them, because the budgets' reference register was chosen before the
       parasitics were read.
     - Stages read their parasitics before the constraints, and the final
       report times each mode as sign-off does.
     - ``make hru-modes`` on runs T4 (-1.9 ps against sign-off's -3.4 ps)
       and T5
   * - 36
     - The unit's size is not reported
     - low
     - The README gave each level's cells but not the unit's against the
       plan's 192,000.
     - The README and the specification give the unit's placed cells and
       the corrected planned size of each level.
     - Sign-off size figures of runs R3 and T5
   * - 37
     - The change's routing passes the router but not sign-off
     - high
     - Run E2 routed only the change, around the untouched nets held as
       special wires. The router kept no corner spacing against them and
       the held wires lacked the router's patches, so its count was 0
       where sign-off found 62 markers.
     - The stage routes every signal net again in detail from its guides
       (the frozen global route and the change's incremental one), and its
       own marker check, on the three GCell grids that sign-off uses,
       stops it while any marker remains.
     - Run E3 (no router marker, marker check 0, SIGNOFF PASS)
   * - 38
     - The fitter's ready input misses setup on the routed top
     - high
     - In run T6, ``trk_ready`` reaches the lanes' port registers through
       one AOI21 and a buffer chain across the spine, and misses by
       35.2 ps at SS in ``func``. Repair at global route stopped at
       -0.4 ps, and routing lost 35 ps more.
     - The clock balance stage puts a delay buffer in front of each leaf
       whose capture registers miss setup by the repair's margin and 35 ps
       more, while the interface's port registers stay within 25 ps of the
       clock's mean. Repair at global route gives those registers the
       35 ps, detailed routing starts only with setup met, and the long
       nets of the input's cone keep double spacing.
     - Global route of the fix on T6's tree: +13.5 ps, ``trk_ready``
       +14.2 ps (attempt G3, against -0.8 ps). Run T8 routed it with the
       wide nets, stalled on the kit's rectangle rule and was stopped.
       Release run U1 routed it with double spacing: the top's sign-off
       reads setup +45.4 ps at SS, and flat timing passes
   * - 39
     - The partition's scan inputs take more hold than their share
     - medium
     - Flat timing reads the partition's paths from its scan inputs up to
       20 ps later than the partition alone does, because the derate on
       the top's tree falls on the partition's side, and ``scan_in[2]`` and
       ``scan_in[3]`` came out up to 9.9 ps over their share at FF
       (run X4).
     - Hold repair at global route takes 40 ps in hand on the scan inputs,
       against 20 ps on the other inputs.
     - Partition sign-off of run R6 (PASS, in a clone) and flat timing of
       R6 inside T6 (run X6: worst scan input's partition side +12.4 ps,
       func and shift pass at FF). Flat timing of release run U1, with
       the same partition, keeps every share (0 of 8 sessions fail)
   * - 40
     - The grade's scan pins leave no room for the crossing
     - high
     - In ``func`` the top's scan pins took 100 ps and the crossing to the
       farthest partition up to 490 ps at 900 MHz, 590 ps outside a
       partition whose budgets are now 580 ps in and 560 ps out.
     - The grade's scan pins on ``clk`` take 50 ps in ``func``, where the
       chip holds them still.
     - Flat timing of the grade, scan ports within their share
   * - 41
     - The budget split quoted flat figures for ``cfg_rst_n``
     - medium
     - At partition level ``cfg_rst_n`` took 406 ps in run A0, so it starts
       21 ps short of the new 385 ps, not 6 ps.
     - The specification gives the partition-level figure and leaves the
       path to placement and repair at the new budget.
     - Partition run A1b: SIGNOFF PASS, setup +26.9 ps at SS
   * - 42
     - Three A0 misses have no change of their own
     - medium
     - The table address path (-45.8 ps), a walker path (-9.7 ps) and the
       closing-word compare into ``road_ready`` (-11.5 ps) are untouched by
       either patch, and the north enable's registers are not placed by
       the flow.
     - The partition's placement and repair close the first two at the new
       period. The compare and the north enable are left to the top's
       placement and repair, and the routing gate checks every port path.
     - Run A1b for the partition; the top's gate at global route (run A4)
   * - 43
     - The nine ``trk_ready`` registers might be merged
     - medium
     - The merge's register and the eight lanes' have the same input and
       clock, and synthesis merges equal registers.
     - None needed: the spine is synthesized with its hierarchy kept, so
       the lanes' registers stay apart. The port's own selects are stored
       inverted, which keeps them apart from the lanes' registers inside a
       module.
     - The synthesized netlist of run A3 holds nine registers whose D is
       ``trk_ready`` and both synchronizers
   * - 44
     - The hold tightening at global route loosened the outputs
     - medium
     - ``set_output_delay -min +10`` asks the data to hold 10 ps less, so
       an output with 20 ps of hold would read 30 ps during repair and
       miss the 24 ps floor afterwards.
     - The outputs take ``-min -10`` during the repair, as the inputs do.
     - Run A4's gate at global route
   * - 45
     - The partition's IR share was not shown at 1 GHz
     - medium
     - The SRAM estimates grow by 11.3%, so the release's partition drop
       had to stay under 0.449%, and the section gave no partition figure.
       The top's 1.12% used an assumed 39.3 mW a partition.
     - The partition's sign-off checks its drop with the scaled estimates,
       and the top's configuration takes the grade partition's own power
       (39.18 mW from run A1b).
     - Run A1b (``ir`` passes at 0.5%); the top's sign-off at 39.18 mW
   * - 46
     - The paired-register count and the enables' wording were wrong
     - low
     - The patch pairs 397 bits (43 in each lane and 53 in the merge), not
       398, and two synchronizers can resolve a falling ``rst_n`` a cycle
       apart on silicon.
     - The specification gives the count and lists the registers, and
       states that the gate of ``rst_n`` on the ports covers that cycle.
     - Review only
   * - 47
     - ``trk_ready`` at 1.000 ns
     - high
     - At 1.000 ns the release's routed path from ``trk_ready`` to the lane
       buffers' counts missed by 63.2 ps (run A0), with every cell already
       SLVT and the port registers 5 ps inside their limit.
     - ``trk_ready`` goes into registers only, and every register whose
       next state depends on a take is kept for both outcomes and picked
       after the registers (Specification, 1 GHz grade).
     - Run A4 at global route and sign-off; lockstep of every bench run
       (``make grade-lockstep``); the k-induction proof of the merge
   * - 48
     - Cycle behaviour must stay as in the 1.0 build with the hit cap
     - high
     - A skid register loaded while ``trk_ready`` is low pulls one more
       beat into the output stage, so under stalls the beats group
       differently, completion order and slot numbers change, and
       ``hit_ready`` and ``road_ready`` move by a cycle (first patch: 11 of
       14 runs differ in lockstep).
     - The pairs replace the skid register, so nothing advances before the
       take is known.
     - ``make grade-lockstep``: 12 of 12 runs identical at every port in
       every cycle; the locked bench's latency run gives 10 cycles, as in
       1.0
   * - 49
     - The top's static drop at the grade partition's power
     - high
     - With each partition at 39.3 mW, the release top's bumps on a
       51.84 um pitch give 1.52% on VSS against the top's 1.5% (run A0).
     - Bumps on a 34.56 um pitch (1.12% on the same database).
     - The grade top's sign-off ``ir`` check at 39.18 mW a partition
   * - 50
     - Hold at FF on the grade
     - medium
     - The 1.0 top held only +4.0 ps at FF, and the grade's hold repair
       at global route must also leave port paths 24 ps for routing.
     - Scan chains are restitched down the clock tree before hold repair,
       hold repair at global route tightens the port budgets by 10 ps and
       may not take setup below the port floor, and the routing gate stops
       on less than 24 ps of hold on a port path.
     - Hold buffers by class and hold at FF of runs A1b and A4
   * - 51
     - ``resp_ready`` crosses the spine after its pick
     - high
     - In the grade, ``resp_ready`` is picked from a register pair by two
       gates, which the step that holds launch registers beside the
       partitions' pins does not trace. The pick sat 273 ps of wire from
       ``u_layer0``'s pin, the spine side took 668.7 ps of 580 ps, and the
       unit missed setup by 10.6 ps in flat timing (run A4).
     - Each partition input driven by at most eight gates that start only
       at registers gets its own copy of the gates and of the shared
       registers, and the pair and the gates are held beside the pin.
     - Placement of run A5 (eight inputs found); flat timing of run A6
   * - 52
     - The partition's scan inputs exceed their share at 1 GHz
     - medium
     - The scan inputs' paths inside the partition carry the hold buffers
       of the -30 ps budget, and the derate on the top's tree falls on the
       partition's side, which came out 2.1 to 11.1 ps over its 385 ps in
       every copy (run A4). The spine side took at most 419 ps of 580 ps.
     - The scan inputs take a ``func`` budget of 480 ps, which gives the
       partition 100 ps more.
     - Partition sign-off of run A5 (PASS, setup +36.5 ps); flat timing of
       run A6
   * - 53
     - A partition's scan output breaks the slew limit at the top
     - medium
     - The 137 um net from ``u_layer2``'s ``scan_out[3]`` to its port
       buffer read 363.9 ps at sign-off against 320 ps, where global route
       estimated less than 256 ps and left it unbuffered (run A4).
     - A wire length limit of 100 um at global route buffered 938 nets and
       overflowed the route (run A5), so it was taken out. Global route now
       puts a repeater halfway along each top net from a partition's output
       pin whose load lies more than 100 um away: eight nets, the four
       ``scan_out`` nets of ``u_layer2`` among them, with no overflow.
     - Global route of runs A7 to A9; the routed top's sign-off had not
       run (the routes of runs A8 and A9 did not end)
   * - 54
     - Completion records leave lowest slot first, not in completion order
     - high
     - Roads offered at one a cycle on one-hit lists, ``trk_ready`` high:
       the merge pushed the lowest complete slot into the completion queue,
       so a road in slot 19 whose last hit left in cycle 3,424 waited 168
       cycles behind at least 64 records of roads that completed after it,
       holding its slot and its event's release for as long as lower slots
       kept completing.
     - An age matrix orders the waiting slots by the cycle in which they
       completed, those of one cycle lowest slot first, in both 1.0 builds
       and in the grade's patch. A lone completion is queued in the same
       cycle as before.
     - The record order check in every bench run and the completion order
       phase of the ``latency`` run (five runs failed on the old merge);
       the grade's lockstep; sign-off of the new tops (run U6)
   * - 55
     - The first row north of the sensor keep-out sits on a VSS rail that
       the grid does not reach
     - high
     - pdngen stops the spine's M5 straps up to 0.55 um short of the
       keep-out. The VSS rail on the keep-out's north edge (y = 178.2 um)
       therefore had no via over the keep-out's 36 um width, and the cells
       of that row, the spine's north clock root among them, dropped
       14.3 mV (2.04%) on VSS in run U4, where every other point of the
       top stayed at 9.6 mV or less.
     - The floorplan splits every row within 0.55 um of the keep-out round
       it, as it does the rows that cross it, so each full-width rail next
       to the keep-out meets an M5 strap.
     - Sign-off's static drop of the top built so: 1.37% on VSS and 1.33%
       on VDD (run U6)
   * - 56
     - The clock tree balanced at global route comes apart once extracted
     - medium
     - Global route's estimate put the north trunk's and its rows' clock
       wire capacitance 25 to 40% above the extraction, and the south
       trunk's, which runs round the keep-out, up to 28% below it. Rows 2
       and 3 of the routed tree therefore arrived 30 to 45 ps before rows 0
       and 1 (run U4): port registers up to 41.1 ps from the mean at SS,
       and the spine side of 48 partition outputs over its hold share.
     - The routed change balances the tree again on the extracted
       parasitics before any other repair, moving buffers of the trunk,
       the taps and each branch's delay chain one threshold flavour at a
       time, so the layout keeps its cells and wires. It aims the spine's
       registers 8 ps before their row's partitions at SS, where the spine
       side's hold on partition outputs is the tightest share.
     - ``make hru-clocks`` and ``make flat-timing`` on the routed top
       (run U6: port registers within 23.3 ps of the mean, no flat timing
       session fails)
   * - 57
     - A via from M7 over a partition lands on the partition's M6 blockage
     - medium
     - The partitions' abstracts block M1 to M6, and the top routes M7 over
       them. The free M7 tracks between a partition's last M7 strap and its
       spine-facing edge lie over the partition, and the router took them
       for ``clk_row_1`` and dropped to M6 there: two shorts left after 64
       passes (run U5).
     - The top's detailed route blocks V6 over each partition and 0.04 um
       round it, and M7 from each spine-facing edge 0.3 um inward.
     - Two detailed routes of the top with no marker (run U6)
   * - 58
     - A long top net from a partition's output pin breaks the slew limit
     - medium
     - A partition's output pin drives the whole top-level wire to its
       loads, and the routed change only swaps cells. The port buffer of
       ``scan_out[9]``, 138 um from ``u_layer2``'s ``scan_out[1]``, read
       367.4 ps at SS against 320 ps (run U6, first route).
     - Global route gives each top net from a partition's output pin whose
       pins span more than 100 um a buffer halfway to its farthest load
       (six nets).
     - Sign-off's ``electrical`` check of the top built so: worst slew
       314.0 ps (run U6)
