Design review
=============

The plan was reviewed before any design work, against the requirements
alone. Concrete cases were worked through it, and only faults that a case
could show were kept. The plan was then fixed. A second
reading of the plan against the requirements added cases 13 to 16. The
table keeps every finding, its failing case, the fix, and the test or run
that covers it. Bench runs are named by their plusargs (see Test plan).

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
