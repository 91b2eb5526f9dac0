Test plan
=========

The top-level testbench (``tb/hru_tb.sv``) drives ``hru`` at its ports only,
as the deserializers, the pattern bank, the track fitter and the APB master
would. It is written from the interface description and the specification,
not from the RTL. A reference model (``model/hru_ref_pkg.sv``) predicts every
list that the unit must return, and a scoreboard in the bench compares each
completion with it. Every run ends with ``BENCH PASS`` or ``BENCH FAIL``.

Testbench
---------

The bench has these parts:

* One driver for each hit link. It offers a word whenever its queue holds
  one and holds it until ``hit_ready``. It can offer words back to back, at
  one word every two cycles, or with random gaps.
* A road driver, built the same way, which sends the roads of one event and
  then its closing word (road ID 0xFFFFF).
* A fitter model that drives ``trk_ready`` high, randomly, or with long
  stalls of 20 to 250 cycles, and that can hold it low.
* An APB master on ``pclk``, which runs beside the traffic.
* The reference model, a class ``hru_ref`` in the package ``hru_ref_pkg``.
  It is given every word that the unit accepts, and keeps for each event and
  layer the stored lists (newest first, at most 512 hits) and the overflow
  flags. For a road it returns each layer's list and the overflow bit, which
  is set when any layer dropped a hit of that event.
* A scoreboard, which collects the hits of each slot by lane in arrival
  order. At a completion record it looks up the road ID in the event named by
  the event bit and compares all eight lists and the overflow bit.

The core clock runs at the period given by ``+period_ns``. ``pclk`` runs at
10 ns with a phase offset in odd picoseconds that differs from run to run.
Stimulus comes from the bench's own generator, seeded by ``+seed``, so a run
repeats exactly. Road IDs are unique within an event and may repeat between
events.

``rst_n``, ``presetn`` and the APB inputs are driven by module-level tasks,
not from the class that holds the sequences. Verilator 5.046 does not
re-evaluate the design's combinational logic when a class method writes a
module variable, so these inputs would otherwise act one edge late. Keep
that rule for any input whose effect must be seen before the next edge.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Check
     - Rule
   * - The lists of every completion equal the model's (order, content and
       count), and the overflow bit agrees
     - Output to the track fitter
   * - A completion comes in a later beat than every hit of its slot
     - Output to the track fitter
   * - For a road with hits on every lane, no record of a road whose last hit
       came in a later beat, or in the same beat on a higher slot, leaves
       first. At most 33 records leave between its last hit and its record
       (31 other slots and two end-of-event records), and with ``trk_ready``
       high since its last hit it leaves within 37 cycles (4 of pipeline and
       33 records)
     - Requests that meet on one resource (several completions in one cycle)
   * - A hit arrives only for a slot that holds a road, and a slot completes
       once for each road
     - Output to the track fitter
   * - End-of-event records (slot 0, overflow 0) come once for each event, in
       event order, after every completion of their event has been taken
     - Output to the track fitter
   * - A beat that is not taken stays unchanged, and ``trk_valid`` stays high
       until it is taken
     - Output to the track fitter
   * - ``trk_valid`` is high only with a valid lane or record
     - Output to the track fitter
   * - No road word, closing words included, is accepted while 32 roads are
       in flight
     - Road input
   * - Roads of an event are accepted only after every layer has sent the
       end of that event
     - Road input
   * - ``hit_ready``, ``road_ready`` and ``trk_valid`` are low at every edge
       with ``rst_n`` low
     - Resets
   * - ``hit_ready``, ``road_ready`` and ``trk_valid`` stay low for at least
       320 cycles after ``rst_n`` rises (the stretch of 64 cycles, then 256
       cycles of table initialization)
     - Resets
   * - ``apb_pready`` is low while ``presetn`` is low
     - APB
   * - Nothing is left at the end: no queued word, open road, open event or
       collected hit
     - Output to the track fitter

A watchdog stops the run with ``BENCH FAIL`` after 8,000 cycles without any
handshake or APB access, and an APB access fails after 400 wait states. Most
runs end by reading the six counters (0x008 to 0x01C) and comparing them
with the bench's own counts.

Runs
----

Each run is one plusargs entry. The name is what you pass as ``+test``. Only
``workload`` holds the links to one word every two cycles. The other runs
offer link words back to back.

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 20

   * - Run
     - Drives
     - Checks in addition
     - Covers
   * - ``workload``
     - 24 events back to back on all eight links at one word every two
       cycles, 18 to 22 lists a layer of 1 or 2 hits (1.3 on average), 48
       roads an event, ``trk_ready`` high
     - Sustained hits per cycle at four walkers, set and read back on every
       layer
     - Throughput, review case 2
   * - ``latency``
     - 4 events, then roads one at a time into an idle unit: for each layer a
       road with only that layer's list filled, and one with all eight. Then,
       with ``trk_ready`` high and a road offered every cycle, 8 events of 16
       roads on lists of 1 or 2 hits in two table words a layer, and one
       event of 3,000 roads on one-hit lists, every 200th on lists of three
     - Cycles from the edge that takes a road to the edge that loads its
       first hit into the output register. Each road takes slot 0, the
       lowest free one. The fastest road takes exactly the 9 cycles of the
       specification's pipeline, so an added stage is found even within the
       limit. In the later events completions bunch up while lower slots
       keep completing, which the record order check above judges.
     - Road latency, completion order
   * - ``core_reset``
     - ``rst_n`` alone, low for 300 cycles, while layers 0 to 3 have sent
       the end of event 3 and offer hits of event 4, layers 4 to 7 are in
       mid-event, and a road with a list of 150 hits is in flight. Hits, a
       road and an APB write are offered in the first cycle after the reset,
       and a second write starts in the last ``pclk`` cycle that begins
       within 60 cycles of the rise.
     - No handshake with ``rst_n`` low. An APB write and read during the
       reset, and both writes after it, end with ``pslverr`` and have no
       effect. The walker count of 2 survives on every layer. The words
       offered in the first cycle are stored.
     - Resets, review cases 7, 8 and 14
   * - ``apb_reset``
     - ``presetn`` alone in mid-traffic, during an APB write to layer 3.
       Then, with traffic running again, a write to layer 3 is timed, and
       the same write is repeated with ``presetn`` low for 4.5 ns across
       the ``pclk`` edge before its answer. The core side then leaves its
       reset while the bus side still holds the request.
     - Both writes are abandoned and have no effect. The slave still
       answers the second one after the pulse (``apb_pready`` high outside
       an access), which shows that the pulse met the acknowledge. Every
       layer's CONTROL returns to 4, a read offered in the first ``pclk``
       cycle after each reset completes with 4, and traffic and counters go
       on.
     - Resets, review case 6 (a request high when a reset ends)
   * - ``short_reset``
     - A 3-cycle ``rst_n`` pulse between two ``pclk`` edges, during an APB
       write to layer 1, with roads in flight
     - The write ends with ``pslverr`` and has no effect, a later access
       works, and every word after the pulse is stored once
     - Review cases 7 and 16
   * - ``limits``
     - 515 hits on layer 2 in one event, lists of 200, 130 and exactly 512
       hits, empty lists, and 40 roads while ``trk_ready`` is held low, then
       random stalls
     - Hits 512 to 514 are dropped and every road of that event has
       overflow. Layer 2 shows HIT_COUNT 512 and the overflow status while
       the event is open, and OVERFLOW_EVENTS is 1 on layer 2 alone. The
       512-hit list has no overflow. STATUS shows 32 busy slots.
     - Limits and errors
   * - ``stalls``
     - 10 events without roads while the fitter holds ``trk_ready`` low for
       400 cycles, then 8 events with lists of 1 to 6 hits under long and
       random stalls, with gaps on links and roads. Last, one walker on every
       layer and a road of one list of 120 hits a layer, held for 300 cycles.
     - Every layer with words to send has ``hit_ready`` low at the end of the
       hold. The ordering checks above hold under stalls. After the last
       hold, every lane gives at least 40 hits in back-to-back beats.
     - Review case 3, response queue
   * - ``closing``
     - Events with roads and hits, hits alone, roads alone (all lists
       empty), and neither. Event 4 has a list of 150 hits, and event 5 uses
       the same road IDs (0xFFFFE among them). Event 7 then keeps its roads
       while the fitter holds for 300 cycles, event 8 has none, and the
       roads of event 9 wait.
     - End-of-event records, completions of event 5 that overtake the long
       road of event 4 and are attributed by the event bit, and no road of
       event 9 before every layer has sent the end of event 9
     - Review cases 4 and 13
   * - ``tags``
     - 510 events. Event 0 writes one table word at 2-cycle spacing (same
       lane and neighbouring lanes) and one superstrip on each layer, and
       event 1 does the same in the other table. Later events have no hits
       on those superstrips.
     - The superstrips written once read empty at uses 1, 64, 127 and 254 of
       their table, and the forwarded lists are complete
     - Review case 1, forwarding
   * - ``scrub``
     - 10 events. Even events put one hit in every table word (256 hits a
       layer), odd events 2 to 8 hits a layer, and every hit is read by a
       road. Each even event waits in the link buffers for the release of
       its table, so the writer starts at the release. Then 12 events
       without roads are closed on every layer in the same cycle, and each
       closing word is sent 80 to 85 cycles after the close, one cycle
       later every second event, while every layer writes the next event.
     - Every hit is read back, including the first hits written after each
       buffer release, whichever word a scrub held at that moment. After
       each release of the second part, every layer's STATUS shows the next
       event's buffer in use and neither buffer closed, so a release that
       met a scrub has taken effect.
     - Review case 5
   * - ``apb``
     - Every spine register, all 16 addresses of every partition window,
       unmapped addresses (0x024, 0x03C, 0x100, 0x3FC, 0x600, 0x7F0, 0xFFC),
       and walker counts 1, 2, 4, 0 and 7 on layer 0 with four lists of 24
     - ID at all four byte offsets, reset values, read-only and spare
       registers ignore writes and read zero, no ``pslverr``, HIT_COUNT in
       mid-event, STATUS with the road input open, the counters and their
       clear. Each walker count reads back as written. In mid-walk, STATUS
       shows one busy walker at counts 1 and 0, one or two at count 2, and
       at most four at 4 and 7, and none after the walk. One walker (and 0)
       takes at least 180 cycles for the 96 hits, two take at most 3/4 of
       that, and 4 and 7 no more than two.
     - APB and registers
   * - ``random``
     - 24 random events (0 to 16 lists a layer of 1 to 6 or 1 to 40 hits, 0
       to 40 roads, 0 to 40% empty lists), random gaps and stalls, with
       ``+seed=3``, at 6 active walkers on every layer
     - The checks of every run, with walkers 4 and 5 sharing the banks with
       the writer and with lower walkers
     - Random traffic

Cases from the protocol and pipeline models
-------------------------------------------

Each counterexample and fault case of the Murphi models is a case of one
run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Model case
     - Bench case
   * - Stale close mask
     - ``closing``, events 7 to 9: no road of event 9 is taken while event 7
       holds its roads and event 9 cannot be written
   * - Release out of event order
     - ``closing``, events 7 to 9, and every run: end-of-event records come
       in event order
   * - End-of-event records overflow the completion queue
     - ``stalls``, the 10 events without roads under a 400-cycle hold
   * - Completion in the beat of the last hit, or done counted at the lane
       buffer
     - Ordering checks of every run, under the stalls of ``stalls``
   * - Slot freed when its completion is queued
     - ``limits``, all 32 slots busy, then random stalls
   * - No forwarding, or forwarding by superstrip
     - ``tags``, event 0
   * - Release during a scrub
     - ``scrub``, the releases at six offsets from the close of each buffer
   * - Too small a scrub quota, no quota, or a use that takes the dead code
     - ``tags``, reads 127 and 254 uses after the write

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Figure
     - Run
     - Definition
   * - ``hits_per_cycle``
     - workload
     - Hits taken on all lanes between the end-of-event records of events 3
       and 21, divided by the cycles between them. The specification's limit
       is at least 6.
   * - ``steady_start_ns``, ``steady_end_ns``
     - workload
     - Simulation times of those two records, which bound the window for
       power
   * - ``road_latency_cycles``
     - latency
     - Worst latency over the 36 roads. The specification's limit is at
       most 13.
   * - ``cycles``
     - every run
     - ``clk`` cycles from time zero to the end of the run

Hit cap in the ECO build
------------------------

The ECO build is tested by the same bench with ``eco/bench.patch`` applied
to ``tb/`` and ``model/`` in the patched copy that ``make eco-source``
builds. The sign-off command takes at most twelve runs, so the ECO build
keeps the twelve runs of the frozen build and adds the cap checks to six of
them. Two added parts, ``cap_lists`` and ``cap_write``, follow ``limits``
and ``random``, and you can also run each alone with ``+test=cap_lists`` or
``+test=cap_write``.

The model keeps each layer's cap as the bench writes it, and takes for each
road the caps in force when the road is accepted. It cuts a longer list to
its N newest hits and then sets the road's overflow, as the specification's
reference model for the cap states. The bench cannot see when a walker takes
a list, so a cap write that starts while a road is in flight lets that
road's list on the written layer match either the old or the new cap. The
choice is dropped if the lane had already delivered a hit of the slot when
the write started, because the walker had then taken the list before the
write, and only the old cap is correct. A write that ends with ``pslverr``
is taken back. A ``presetn`` pulse counts as a write of 0 to every layer,
which stays open until 16 cycles after ``presetn`` rises, because the
documents give no latency for the synchronized configuration reset.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Added in the ECO build
     - Checks in addition
   * - ``workload``
     - ``HIT_CAP`` of every layer is read before the traffic
     - ``HIT_CAP`` reads 0, so the throughput figure is taken with no cap.
       ``latency`` is unchanged and also runs with no cap.
   * - ``core_reset``
     - Caps 200, 2, 3, 4, 1, 2, 3 and 4 on layers 0 to 7 before the
       traffic, and a ``HIT_CAP`` write to layer 4 during the reset
     - The write ends with ``pslverr`` without effect. Every cap reads back
       unchanged after the reset and still cuts the lists of the restart.
   * - ``apb_reset``
     - Caps 1 to 8 on layers 0 to 7 before the traffic, and caps 8 to 1
       before the ``presetn`` pulse. Each is written again after its read,
       so that a write is the last access of every layer before
       ``presetn``.
     - Every cap reads 0 after each ``presetn``. Roads in flight across
       ``presetn`` match the old cap or none.
   * - ``limits``, then ``cap_lists``
     - Four events. The first has on every layer a list of 5 hits, one of
       the cap and one of the cap plus one, under caps 1, 4, 5, 6, none,
       127, 128 and 129 (lists of 200 and 250 where there is no cap). The
       second has lists of up to 512 hits under caps 511, none, 300, 128,
       127, 2, 1 and 3. The third has 515 hits on one superstrip of layers
       0 to 4 under caps none, 127, 128, 511 and 1. Roads read one list
       with empty lists elsewhere, one list on every layer, or only empty
       lists. The last has six roads of lists of 80 on every layer at six
       walkers, under caps 60 to 67.
     - Each list is cut to its newest N hits. Overflow is set only for a
       cut list or dropped hits, so a list of exactly N hits and an empty
       list's token carry none. ``OVERFLOW_EVENTS`` counts only the dropped
       hits of the third event. Layer 7 shows six walkers busy on the
       lists of 80, so every walker built cuts a list.
   * - ``apb``
     - ``HIT_CAP`` of every layer at reset and after the write of all ones,
       values with bits above [8:0] set, a write at byte offset 3, and a
       different cap on every layer. The walker counts are measured under
       a cap of 511.
     - ``HIT_CAP`` reads 0 at reset and then bits [8:0] of each write
       (0x1FF after all ones, 0 after 0x200). Registers 0x5 to 0xF stay
       spare.
   * - ``random``, then ``cap_write``
     - At one walker a layer, the caps of layers 0 to 3 are lowered to 7
       while each walks a list of 300 with lists of 40 queued, and a cap of
       100 is removed on layers 0 and 1 in mid-walk. Caps are written while
       an event's lists of 12 hits are stored, a third before, during and
       after the writes. Then 8 events of random traffic at six walkers
       while caps of 0, 1, 2, 3, 5, 8, 20 and 300 are written at random,
       and 16 roads each sent just after a cap write completes.
     - Walks in flight keep their cap, lists queued behind them match
       either cap, and a road accepted after the write takes the new one.
       Caps written in mid-event keep the newest hits on both sides of the
       write. The road after each write, accepted 2 cycles after the
       transfer completes, takes the new cap.

1 GHz grade
-----------

The grade runs the same bench as the ECO build, unchanged, on the grade's
RTL in the copy that ``make grade-source`` builds (``make grade-bench``).
Because the grade must behave at every port as the ECO build does, it has
one check of its own. ``make grade-lockstep`` builds the bench around a
wrapper named ``hru`` that holds both units, the grade's and the ECO
build's, with their modules renamed. Both get the same inputs, the bench
sees the grade's outputs, and the wrapper compares every output of both on
every ``clk`` edge and the APB outputs on every ``pclk`` edge. The first
difference stops the run. The script runs the twelve runs four at a time
and fails on a difference, a run without a verdict, a time-out or a bench
failure.

To see that the check catches a fault, ``LOCKSTEP_FAULT=flip`` inverts the
overflow bit of every completion beat in the grade's copy and
``LOCKSTEP_FAULT=delay`` holds ``road_ready`` back a cycle. With ``flip``
all twelve runs fail.

``make proofs`` in the grade's copy proves, beside the release's property
of the port enable, that the north ports' enable equals the port enable
from the fourth cycle after any start state. Taking the port-ready term of
``layer_up`` out of the north enable leaves the proof undecided, which
``make proofs`` counts as a failure.

Running the bench
-----------------

You run all twelve runs through the sign-off command from the project root:

.. code-block:: sh

   make bench

For a single run while you debug, build the bench with Verilator yourself
and pass one entry, for example ``+test=stalls +period_ns=1.111``. The
macro models in ``tb/models`` and a model of the clock gate cell must be on
the file list.

For the ECO build, run ``make eco-source`` and point the sign-off command at
``build/eco/src/design.json``, with the macro models of the patched copy.

Open points
-----------

The bench cannot see inside the unit, so some cases are reached by timing
and not forced. In the first part of ``scrub``, whether the scrubber is busy
at a buffer release depends on the traffic. The second part steps the
release through six successive cycles, which covers every phase of a scrub
that takes at least three cycles. The slot that a road takes is predicted
only in ``latency``, so elsewhere a hit on a wrong slot is found through the
lists of the completion that collects it.

The link buffer accepts words of the next event before its table buffer is
free, so the bench does not check when a layer starts the next event. It
checks only that the words are stored in the right event.

The ``presetn`` pulse in ``apb_reset`` is timed from a write measured just
before it. If the slave's answer moves by a ``pclk`` cycle, the pulse misses
the acknowledge, and the run fails with a message that says so, rather than
passing without the case.

The walker count above the number built (6) is read back, but four lists
cannot show more than four busy walkers, so the cap itself is not checked.

The burst check at the end of ``stalls`` rests on sizes. One walker returns
a hit every two cycles, so a run of n back-to-back beats after the release
needs about n/2 hits stored when the fitter takes the first beat. The
spine's lane buffer holds 16, so a run of 40 shows that the partition went
on reading into its own response queue during the hold, as the
specification requires. The specification does not give the depth of that
queue, so the check does not bound it more closely. The design gives 49
beats on every lane.

In the ECO build, a list that meets a cap write can mostly take either
cap, so the bench checks it against both. Only a walk whose lane has
delivered a hit of its slot before the write started, and a road accepted
after the write has completed, have one correct result. ``cap_write`` fails
if a long walk has ended before its write starts, so its mid-walk cases
cannot pass without taking place, and it reports how many lists with a
choice took each cap. The road driver offers a road in the cycle after it
is queued, so the road sent after a write is accepted 2 cycles after the
transfer completes and not in the first cycle.

Weaknesses
----------

In this design, a release that does not wait for the scrub in flight is
not seen at the ports. The writer rewrites all four lanes of a table word,
so a scrub write that lands between its read and its write is overwritten,
and a scrub write never comes after the writer's first write to that table.
The bench instead checks that a released buffer stops reading as closed,
which finds a release that waits for a scrub that never comes.

Four mutants of the RTL survive the mutant check, two at the top and two at
the partition. None changes any output of ``hru`` that the interface
description defines, so no run of this bench can catch them. At the
partition, the check looks for a proof at the partition's own ports, where
any input sequence is allowed, so it also keeps mutants that only the
spine's use of those ports hides.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Level
     - Mutant
     - Reason it survives
   * - ``hru``
     - Bit 3 of the pending slot in ``layer_dispatch`` inverted in cycles
       without a lookup
     - The pending slot is loaded at every lookup and is used only in the
       next cycle, by the walker load or the empty-list token. Between
       lookups it reaches only the token slot while the token is not
       valid, and the spine reads a token slot only with its valid bit.
   * - ``hru``
     - Read data of ``layer_cfg`` captured after a read in every cycle
       without an access, instead of in the access cycle
     - The read value appears one cycle later, in the third cycle after
       ``cfg_valid``, which is still inside the partition port's timing,
       and the spine takes it exactly once, in that cycle. The APB read
       then returns the register one cycle later, and a register that
       changes in that one cycle can read either way, since no document
       fixes the sampling cycle. A bench of ``hru_layer`` on its own
       could see that ``cfg_read_data`` is not held until the next access.
   * - ``hru_layer``
     - Reset value of the read data of ``layer_cfg`` with bit 12 set
     - The reset value lasts only until the next read of that layer. The
       spine takes ``cfg_read_data`` only for a read that it launched,
       after that read has loaded it. A ``presetn`` that reloads the reset
       value also resets the spine's side of the crossing and abandons the
       access in flight.
   * - ``hru_layer``
     - Bit 1 of the write pointer stuck at 1 in the clock enable of entry
       19 of the ``layer_fifo`` that holds the request queue of
       ``layer_dispatch``, so a push to entry 17 also writes entry 19
     - Entry 19 is overwritten while it holds a request only when the queue
       holds 31 requests. With the head register, that is one request for
       each of the 32 slots, so no slot of the layer is in a walker or in
       the token queue. Lookups wait only for a busy walker or for queued
       tokens, which hold slots of their own, or for the one cycle of a
       scrub write, so the queue never fills that far. A bench of
       ``hru_layer`` on its own could send more requests than slots.

The table macro's model starts with a scrambled word at every address, as
an SRAM holds garbage at power-up. With an empty model, the ECO build's
draw at the partition kept a mutant that leaves the second table out of
initialization (``!initialized`` stuck at 0 in its enable), because an
empty word reads as a live, empty list. With the scrambled start the bench
catches it (run M3).

In the ECO build, the mutant check's own draw leaves the two survivors at
the top listed above. Draws 2 to 5 (``--seed``) were also run on the ECO
build. They caught every mutant in the cap register, the hop counter and
the walk guard but one, the compare of a link against the current hit
stuck at 0, which removes the corrupt-link guard. No bench of ``hru`` can
catch it, because no sequence at the ports gives a link that does not point
to an older hit. For the same reason the bench cannot check that the guard
and the cap end a walk at whichever limit comes first. The other survivors
of those draws lie in logic that the ECO does not change (round robin,
token bypass, reset stretch, counters, scrub quota, the opening of the road
input and the spine's configuration write data). ``STATUS`` bit 4 is
not read under a cap, so only ``OVERFLOW_EVENTS`` shows that a cut list is
not counted as dropped hits.
