Serles-HRU interface
====================

This document gives everything that is seen at the ports and registers of
Serles-HRU, at the top (``hru``) and at the layer partition (``hru_layer``).
A bench written from it, and from the specification, must be able to predict
every output. Times are in cycles of ``clk`` (1.111 ns) unless a clock is
named.

The 1 GHz grade has the ports, registers and behaviour of the build with
the hit cap, cycle for cycle, with ``clk`` at 1.000 ns. Everything below
holds for it in cycles of its own clock.

Top ports
---------

Bit ``l`` of a per-layer vector belongs to layer ``l``, and layer ``l`` is
partition ``u_layer<l>``.

=================  =====  =====  ==========================================
Port               Dir    Width  Description
=================  =====  =====  ==========================================
``clk``            in     1      core clock, 900 MHz
``rst_n``          in     1      core reset, active low, asynchronous to
                                 ``clk`` at the pin
``pclk``           in     1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``        in     1      APB reset, active low
``hit_valid``      in     8      hit word offered, one bit per layer
``hit_ready``      out    8      hit word accepted when valid is also high
``hit_eoe``        in     8      the offered word closes the layer's event
``hit_data``       in     256    layer ``l`` at [32l+31:32l]: superstrip
                                 [31:22], hit [21:0]
``road_valid``     in     1      road word offered
``road_ready``     out    1      road word accepted when valid is also high
``road_data``      in     100    road ID [99:80], superstrip of layer ``l``
                                 at [10l+9:10l]
``trk_valid``      out    1      output beat offered
``trk_ready``      in     1      output beat taken when valid is also high
``trk_lane``       out    224    lane ``l`` at [28l+27:28l]: valid [27],
                                 slot [26:22], hit [21:0]
``trk_done``       out    28     event [27], valid [26], slot [25:21],
                                 road ID [20:1], overflow [0]
``apb_psel``       in     1      APB3 select
``apb_penable``    in     1      APB3 enable
``apb_pwrite``     in     1      APB3 write
``apb_paddr``      in     12     byte address, bits [1:0] ignored
``apb_pwdata``     in     32     write data
``apb_prdata``     out    32     read data, valid with ``apb_pready``
``apb_pready``     out    1      transfer ends in this ``pclk`` cycle
``apb_pslverr``    out    1      transfer ends with an error
``scan_en``        in     1      scan shift enable
``test_mode``      in     1      scan test mode, holds clock gates open
``scan_in``        in     40     chain inputs
``scan_out``       out    40     chain outputs
=================  =====  =====  ==========================================

Every valid/ready pair follows the usual rule: a word is transferred in a
cycle in which both are high at the rising edge of ``clk``. Once valid is
high, the sender keeps the word and valid until the transfer. The outputs
``hit_ready``, ``road_ready`` and ``trk_valid`` are low whenever the
``rst_n`` pin is low, and stay low after ``rst_n`` rises until the core has
left reset and initialized its tables (about 330 cycles).

Scan chains 0 to 31 pass through the partitions (chain ``c`` of layer ``l``
is top chain ``4l + c``). Chains 32 to 38 are the spine's ``clk`` chains and
chain 39 its ``pclk`` chain. In ``func`` mode ``scan_en`` and ``test_mode``
are held low.

Hit links
---------

Each layer delivers the hits of one event, then a word with ``hit_eoe`` set,
then the hits of the next event. A word with ``hit_eoe`` set carries no hit,
and its data is ignored. A link's full rate is 450 Mword/s, one word every
two cycles. The source may still offer a word on every cycle, for example to
catch up after ``hit_ready`` was low. The unit can accept a word on any
cycle, buffers it, and stores one word every two cycles on each link. When
its buffers fill, ``hit_ready`` falls, so a source that offers a word every
cycle is held to about the full rate.

Hits of an event are numbered in arrival order from 0. Hits 0 to 511 are
stored. Hit 512 and later hits of the same event are dropped, and the layer's
overflow flag is set for that event. An event can hold any number of hits
from zero upwards.

A layer stores event ``e`` in buffer ``e mod 2``. Once it has closed event
``e``, it stores the first word of event ``e + 1`` only when buffer
``(e + 1) mod 2`` is free, which it is after the spine has released event
``e - 1``. Until then words of event ``e + 1`` wait in the link buffers, and
``hit_ready`` of that layer falls once they are full.

Road input
----------

A road word names one superstrip for each layer. Road ID 0xFFFFF is reserved
by agreement with the pattern bank: a word with that ID is the closing word
of the event's roads and is not a road. The pattern bank must never send a
road with ID 0xFFFFF. Every event has exactly one closing word, also an event
without roads.

Roads are taken for one event at a time, in event order. ``road_ready`` is
high only when

* every layer has closed the event that the roads belong to,
* the closing word of the previous event has been accepted, and
* a road slot is free, also for the closing word, which takes none.

Roads of event ``e + 1`` can be accepted while slots of event ``e`` are still
in flight.

Output to the track fitter
--------------------------

Each accepted road takes the lowest-numbered free slot of 32. Every stored hit of the road's
eight superstrips comes out once, on the lane of its layer, tagged with the
slot. The hits of one list come out newest first. Hits of different slots can
be interleaved on a lane, and the lanes are independent of each other, so
one beat can carry hits of up to eight slots.

When every layer has returned its whole list for a slot, a completion record
with the road ID is sent in ``trk_done``. It comes in a later beat than every
hit of that slot, never before or in the same beat. Its overflow bit is set
if any layer had dropped hits of that event (the 513th hit or later), if
a list walk was stopped because a link did not point to an older hit or it had
read 512 hits without reaching the head, or, in the ECO build, if a list was
cut at its layer's ``HIT_CAP``. The slot is free again once the
completion has been taken. A slot whose completion is taken at edge t is
free for roads accepted at edge t + 1 or later.

After the last completion record of event ``e``, the spine sends an
end-of-event record: ``trk_done`` valid, road ID 0xFFFFF, slot 0, overflow 0,
and the event bit of ``e``. It is sent for every event, also one without
roads, and is the last record of that event. The event bit (``e mod 2``) in
every completion and end-of-event record lets the fitter attribute each
completion to its event, because completions of event ``e + 1`` can come
before the last completions of event ``e``.

``trk_valid`` is high when a beat has at least one valid lane or a valid
``trk_done``. A beat that is not taken stays unchanged until it is.

Road latency
------------

Road latency counts the cycles from the edge that accepts a road to the edge
that loads its first hit into the ``trk_`` output register. Without
contention (the partitions idle, lists in the banks, ``trk_ready`` high) it
is at most 13 cycles.

APB
---

The APB port is an APB3 slave on ``pclk``. Every access to a mapped or
unmapped address is carried over a request/acknowledge crossing to ``clk``
with wait states. An access that meets no reset takes 6 ``pclk`` cycles, its
setup phase included, or up to 8 when a synchronizer resolves late. Unmapped
addresses read as zero and ignore writes, without error. Registers are 32
bits wide.

An access starts when ``apb_psel`` and ``apb_penable`` are both high. The
core side answers when the request reaches it, and a write takes effect only
when the ``pclk`` side ends the access without error, so an access that ends
with ``apb_pslverr`` never has an effect. An access ends with
``apb_pslverr`` high, without effect, if the core is in reset when it starts
or enters reset before the ``pclk`` side has seen the answer. A core reset
whose ``rst_n`` falls in about the last 3 ``pclk`` cycles of an access is not
seen by it. That access completes normally, and a write to a partition
register takes effect, since the configuration is kept across a core
reset. The core counts as
in reset from the synchronized fall of ``rst_n`` until 64 ``clk`` cycles
after its synchronized rise, so an access that starts in the first ``pclk``
cycle after ``rst_n`` rises also ends with ``apb_pslverr``. While ``presetn`` is
low, ``apb_pready`` is low and no access completes. An access whose
``apb_psel`` rises in the first ``pclk`` cycle after ``presetn`` rises is
held with wait states until the synchronized reset has ended, and then
completes normally.

Spine registers
^^^^^^^^^^^^^^^

=========  ===============  ====  =====================================
Address    Name             Type  Contents
=========  ===============  ====  =====================================
0x000      ``ID``           RO    0x48520100
0x004      ``STATUS``       RO    [0] core ready (all layers initialized),
                                  [1] every layer has closed the roads'
                                  event (free slots not counted),
                                  [2] event bit of the roads' event,
                                  [13:8] busy slots (0 to 32)
0x008      ``ROADS``        RO    roads accepted
0x00C      ``COMPLETIONS``  RO    completion records taken, end-of-event
                                  records excluded
0x010      ``HITS``         RO    hits taken on all lanes
0x014      ``EVENTS``       RO    end-of-event records taken
0x018      ``STALLS``       RO    cycles with ``trk_valid`` high and
                                  ``trk_ready`` low
0x01C      ``OVERFLOWS``    RO    completion records taken with overflow
0x020      ``CONTROL``      WO    [0] write 1 to clear the counters at
                                  0x008 to 0x01C; reads as zero
=========  ===============  ====  =====================================

The counters are 32 bits, wrap, and are reset by ``rst_n``.

Partition windows
^^^^^^^^^^^^^^^^^

Layer ``l`` has a window of 16 registers at 0x400 + 0x40 l, so register
``r`` of layer ``l`` is at 0x400 + 0x40 l + 4 r. Each is 16 bits wide at
[15:0], and [31:16] read as zero. Every address of the window, spare ones
too, is forwarded to the partition's configuration port.

=======  ===================  ====  ======  ===============================
Reg      Name                 Type  Reset   Contents
=======  ===================  ====  ======  ===============================
0x0      ``CONTROL``          RW    0x0004  [2:0] active walkers, read back
                                            as written
0x1      ``STATUS``           RO            [0] initialized, [1] index of
                                            the buffer being written or
                                            next to be written, [2] buffer 0
                                            closed and not yet free again,
                                            [3] the same for buffer 1,
                                            [4] current event overflowed,
                                            [11:8] number of busy walkers
0x2      ``HIT_COUNT``        RO            [9:0] hits of the event being
                                            written (0 to 512), cleared when
                                            the event closes
0x3      ``OVERFLOW_EVENTS``  RO            events with dropped hits,
                                            saturating at 0xFFFF
0x4      ``HIT_CAP``          RW    0x0000  [8:0] hits returned per list,
                                            1 to 511, or 0 for no cap (ECO
                                            build). A write keeps bits [8:0]
                                            of its data. In the frozen build
                                            a spare that reads as zero and
                                            ignores writes
0x5 to   spare                RO            reads as zero, writes are
0xF                                         ignored
=======  ===================  ====  ======  ===============================

The active walker count takes effect for the next list handed out. A value
of 0 counts as 1, and a value above the number of walkers built counts as
that number. A walker that is busy when the count is lowered finishes its
list. Writes to read-only registers are ignored.

In the ECO build, a ``HIT_CAP`` of N cuts every list of its layer that holds
more than N stored hits to its N newest. The N-th hit then carries
``resp_last`` and ``resp_overflow``, and the completion's overflow bit is
set. A list of N hits or fewer, and an empty list's token, are sent as in the
frozen build. The specification (Per-superstrip hit cap) gives the
behaviour in full, with what each reset does to the cap.

``CONTROL`` and ``HIT_CAP`` are reset by ``presetn``, not by ``rst_n``, and a
core reset alone keeps them. ``OVERFLOW_EVENTS`` is reset by ``rst_n`` and kept
across ``presetn``.

Partition ports
---------------

``hru_layer`` has all its ports on the edge that faces the spine. Every
input and output is registered inside the partition, so a spine crossing is
wire and buffers alone.

=========================  ===  =====  ===================================
Port                       Dir  Width  Description
=========================  ===  =====  ===================================
``clk``                    in   1      core clock
``rst_n``                  in   1      core reset from the spine's reset
                                       pipeline, synchronous, active low
``cfg_rst_n``              in   1      configuration reset, ``presetn``
                                       synchronized to ``clk``
``link_valid``             in   1      hit word
``link_eoe``               in   1      word closes the event
``link_data``              in   32     superstrip [31:22], hit [21:0]
``link_ready``             out  1      at least 8 entries of the link
                                       buffer are free
``req_valid``              in   1      list request
``req_slot``               in   5      slot of the road
``req_event``              in   1      event bit of the road
``req_superstrip``         in   10     superstrip of this layer
``resp_valid``             out  1      a hit in this beat
``resp_slot``              out  5      slot of the hit
``resp_hit``               out  22     the hit
``resp_last``              out  1      the hit is the last of its list
``resp_overflow``          out  1      overflow, with ``resp_last``
``resp_token_valid``       out  1      an empty-list token in this beat
``resp_token_slot``        out  5      slot of the token
``resp_token_overflow``    out  1      overflow of the token's list
``resp_ready``             in   1      the spine has at least 8 entries
                                       free for this lane
``evt_close``              out  1      one-cycle pulse: this layer has
                                       closed the event in a buffer
``evt_close_buffer``       out  1      the buffer that was closed
``evt_release``            in   1      one-cycle pulse: the spine releases
                                       a buffer
``evt_release_buffer``     in   1      the buffer that is released
``cfg_valid``              in   1      configuration access, one cycle
``cfg_write``              in   1      the access is a write
``cfg_address``            in   4      register
``cfg_write_data``         in   16     write data
``cfg_read_data``          out  16     read data, valid from the third
                                       cycle after ``cfg_valid`` until the
                                       next access
``scan_en``                in   1      scan shift enable
``scan_mode``              in   1      scan test mode
``scan_in``                in   4      chain inputs
``scan_out``               out  4      chain outputs
=========================  ===  =====  ===================================

Credit margin on the partition links
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``link_ready`` and ``resp_ready`` are registered at the receiver and
captured in a register at the sender, so the sender sees them late. The
receiver keeps ``ready`` low while fewer than 8 entries are free. The sender
sends only in a cycle in which its captured copy is high. At most 5 words
can arrive after the receiver has dropped ready, so the margin of 8 entries
is never used up.

The request port has no ready. The partition's request queue holds 32
entries, one for each slot, and a slot cannot have two requests outstanding
in one layer, so it never overflows.

Requests that meet on one resource
----------------------------------

The table below gives the outcome wherever two requests can meet on one
address or resource.

===========================================  ================================
Case                                         Outcome
===========================================  ================================
Two hits of one event on the same table      The second read takes the first
word (the same or another lane), two         hit's pending word from the
cycles apart                                 pipeline, not the stale word
                                             from the macro. No hit is lost.
Hits on the same table word more than two    The read follows the write; no
cycles apart                                 forwarding is needed.
Scrubber and a list lookup on the closed     The lookup reads first. The
table in one cycle                           scrubber takes only idle
                                             cycles, and its write wins over
                                             a lookup in its write cycle,
                                             which then waits one cycle.
Scrubber and the hit writer on one table     Cannot meet. The scrubber works
                                             only on a closed table, and the
                                             writer starts on a released
                                             buffer only after the scrubber
                                             has left that table.
Buffer release during a scrub                The release is held until the
                                             scrub of the word in flight has
                                             been written back, and until at
                                             least 4 words of that table have
                                             been scrubbed in its current use.
Hit writer and walkers on one bank in one    The writer wins, and the
cycle                                        walker's hop waits one cycle.
Two walkers on one bank in one cycle         Round robin among walkers; the
                                             loser retries in the next cycle.
Walker and writer on one bank row            Cannot meet. Walkers read only
                                             closed events, whose rows the
                                             writer does not touch.
Slot reuse                                   A slot is allocated again only
                                             after its completion record has
                                             been taken by the fitter.
Completion against the slot's last hit       A layer counts as done when its
                                             flagged hit enters the output
                                             register, or when its empty-list
                                             token reaches the spine. The
                                             completion goes out in a later
                                             beat.
Event close and buffer release               Events are released in event
                                             order. A buffer is released
                                             only after the closing word of
                                             its event has been accepted and
                                             every completion record of the
                                             event has been taken. Event
                                             ``e + 2`` is written only after
                                             that release, so a stalled
                                             fitter can hold ``hit_ready``
                                             low.
End-of-event record and completions          The end-of-event record of
in one beat                                  event ``e`` goes out ahead of
                                             any queued completion of event
                                             ``e + 1``. All completions of
                                             ``e`` were taken before it was
                                             made.
Two roads in flight for one superstrip       Both walks read the same list
                                             independently, and both get
                                             every hit.
Several completions in one cycle             Queued in the order in which
                                             their slots completed, those of
                                             one cycle lowest slot first; one
                                             record leaves a beat.
APB write and a cfg read of the same         The partition serves them in
register                                     the order in which the spine
                                             issued them, one at a time.
``HIT_CAP`` write and roads in flight        A walk keeps the cap that it
(ECO build)                                  sampled when its walker took the
                                             list. Every road accepted at a
                                             ``clk`` edge no earlier than
                                             10 ns less three ``clk`` cycles
                                             (6.6 ns, and 7.0 ns in the
                                             1 GHz grade) before the
                                             ``pclk`` edge that completes
                                             the write uses
                                             the new cap on every layer. A
                                             road whose completion was taken
                                             before the access phase began
                                             used the old cap. Any other road
                                             uses the old or the new cap,
                                             chosen separately on each
                                             layer.
``HIT_CAP`` write and a request at the       A request that arrives in the
partition port (ECO build)                   cycle of the write's
                                             ``cfg_valid`` or later uses the
                                             new cap. An earlier one uses the
                                             old cap if a walker takes its
                                             list within two cycles, and
                                             either cap if it waits longer.
APB access during ``rst_n`` low              Ends with ``apb_pslverr``,
                                             without effect.
APB access during ``presetn`` low            Not accepted: ``apb_pready``
                                             stays low.
A request or acknowledge high when a         The other side ignores it until
reset ends                                   it has seen it low, so no access
                                             is created or repeated.
===========================================  ================================

Resets
------

``rst_n`` resets the core: the links, the road input, the slot table, the
event state, the tables and the output. It must be held low for at least 3
``clk`` cycles. Inside, it is synchronized and stretched to at least 64
``clk`` cycles, longer than 4 ``pclk`` cycles, so that the APB side always
sees a core reset, however short. After it, each partition writes every word
of both tables with the dead tag, 256 cycles, before it raises
``link_ready``. Events and roads start again at event 0 in buffer 0.

After ``rst_n``, all eight hit links and the pattern bank must restart at
the first word of one common event, and the fitter discards the slots that
were open at the reset, since their completions will never come. Words that
a source had offered before the reset and not had accepted are not stored.

``presetn`` resets the APB side and the partition configuration registers.
It must be held low for at least 3 ``pclk`` cycles, so that both sides of
the crossing see it.
The core keeps its traffic, and the walker count returns to its reset value.
An APB access in flight at ``presetn`` is abandoned by both sides.

Modes
-----

==========  ========  ==========  ==============  ==========================
Mode        scan_en   test_mode   Clocks          Use
==========  ========  ==========  ==============  ==========================
``func``    0         0           ``clk`` 1.111   normal operation
                                  ns, ``pclk``
                                  10 ns
``shift``   1         1           both 10 ns      scan load and unload
==========  ========  ==========  ==============  ==========================

Shift loads every flop on both clocks. To leave ``shift``, pulse both
resets with both clocks running before any traffic. The resets have no
effect on shifting, because no scan flop has a reset, so ``rst_n`` and
``presetn`` may be at either level during ``shift``.

The scan flops have an inverting output, so a chain with an odd number of
flops delivers the complement of the bits that were shifted in. The
chains of the current layout have these lengths:

===========  ==========================  ========  ===============
Chains       Clock                       Flops     At ``scan_out``
===========  ==========================  ========  ===============
``4l``,      ``clk``, in layer ``l``     733       complement
``4l + 1``,
``4l + 2``
``4l + 3``   ``clk``, in layer ``l``     734       as shifted in
32, 33       ``clk``, spine              1,045     complement
34 to 36,    ``clk``, spine              1,046     as shifted in
38
37           ``clk``, spine              1,047     complement
39           ``pclk``, spine             73        complement
===========  ==========================  ========  ===============

The lengths follow the layout, and the flow's stitching report gives them
for each build. ``make scan-shift-hru_layer`` and ``make scan-shift-hru``
check every chain of a netlist against that report.
