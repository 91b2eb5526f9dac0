Serles-HRU specification
========================

Serles-HRU is the hit organizer and retrieval unit of the track-trigger ASIC.
It stores the hits of eight detector layers as linked lists, one list for
each superstrip, and returns, for each road that the pattern bank finds,
every stored hit of the road's eight superstrips to the track fitter. It is
built in ASAP7 at 900 MHz as two levels: ``hru_layer``, the layer partition,
hardened once and placed eight times, and ``hru``, the top, which holds the
spine logic, the eight partitions and the sensor keep-out.

The ports, registers and the outcome of every collision of requests are in
the interface description (Serles-HRU interface). The Murphi models and what
they decided are in Protocol and pipeline models, and the bench runs in Test
plan.

Normal operation
----------------

Storing hits
^^^^^^^^^^^^

Each partition takes its layer's hit words from a 16-entry link buffer, one
every two cycles at most, which is the full rate of a 450 Mword/s link at
900 MHz. Hit ``i`` of an event (0 to 511, in arrival order) is written to
bank ``i[1:0]`` at row ``{b, i[8:2]}``, where ``b`` is the event's buffer
(``e mod 2``). The bank word holds the 22-bit hit and a 9-bit link to the
index of the superstrip's previous tail.

The pointer table has one 128-bit word for four superstrips, so superstrip
``s`` is in word ``s[9:2]``, lane ``s[1:0]``. A lane holds:

=======  =======  ============================================
Field    Bits     Meaning
=======  =======  ============================================
tail     [8:0]    index of the newest hit of the list
head     [17:9]   index of the oldest hit of the list
count    [24:18]  number of hits, saturating at 127
tag      [31:25]  use of the table that wrote the lane
=======  =======  ============================================

Each buffer has its own table macro and a use counter that counts from 0 to
126 and wraps. Tag 0x7F is the dead code and is never a use. A lane whose
tag differs from its table's current use is an empty list, so tables are
never cleared between events.

Every hit is a read-modify-write of its table word. If the lane is live, the
hit is appended: the new tail is ``i``, the count grows and the bank word's
link is the old tail. Otherwise a new list starts with head and tail ``i``,
count 1 and the current tag.

Table pipeline
^^^^^^^^^^^^^^

The table macro is single-ported, so the writer's read-modify-write is
spread over four edges. The read address is sampled at edge ``n``, the word
is registered at ``n + 1``, the modified word at ``n + 2``, and the write is
sampled at ``n + 3``. A hit issues every two cycles at most, so reads take
even edges and writes odd ones. The next hit's read at ``n + 2`` returns the
word from before the pending write. When that hit falls in the same 128-bit
word of the same buffer, the pipeline takes the pending word in place of the
macro's output. The match is on the word and not only on the superstrip,
because the write rewrites all four lanes.

Events and roads
^^^^^^^^^^^^^^^^

A word with ``hit_eoe`` set closes the layer's event. The partition waits
for its last table write and then reports the close to the spine. It takes
the first word of the next event only when that event's buffer is free.

When every layer has closed event ``e`` and the closing word of event
``e - 1`` has been accepted, the spine opens the road input for it. The
closing word uses the same ``road_ready``, so it also waits for a free slot,
although it takes none. Each road takes the lowest free of 32 slots. In the cycle after it is
accepted, the spine sends each layer its superstrip with the slot and the
event bit. A partition's request queue has 32 entries, one for each slot, so
it never refuses a request.

The dispatcher reads the table word of the request on the closed table and
hands the list to the lowest-numbered free walker among the active ones. An
empty list sends a token (slot and overflow) instead. A walker starts at the
tail and follows the links to the head. Each hop takes two cycles. The first
is the bank read. The second carries the bank arbitration, the conflict
check and the crossbar address mux. The hit writer shares the four banks
with the walkers and always wins its bank, and walkers that want one bank in
the same cycle take turns in round robin. Walks read only closed events, so
a walker never reads a row that the writer is filling.

Each returned hit is queued with its slot to the partition's one response
port. The last hit of a list carries a last flag and the layer's overflow
bit. An empty-list token travels in a separate field of the response beat,
so one beat can carry a hit and a token.

Output and completion
^^^^^^^^^^^^^^^^^^^^^

The spine keeps a 16-entry buffer for each lane and one output register for
all lanes and the completion field, under one valid/ready pair. A layer
counts as done for a slot when its last hit enters the output register, or
when its empty-list token arrives. The spine registers the done report one
cycle after the hit has entered the output register, which keeps
``trk_ready`` out of the slot table's logic. Once all eight layers are done, the
completion record (road ID, event bit, slot, overflow) is queued and goes out
in a later beat. The slot is free again once the fitter has taken it.

Events are released strictly in order. The oldest unreleased event ``e``
is released once its closing word has been accepted, every one of its
completion records has been taken, and the end-of-event register is empty.
The release loads the end-of-event record (road ID 0xFFFFF, the event bit of
``e``) into that one-entry register and sends the release of buffer
``e mod 2`` to the partitions, which may then write event ``e + 2`` into it.
The ``trk_done`` field takes the end-of-event register ahead of the
completion queue. The end-of-event record has a register of its own because
events without roads would otherwise fill the completion queue while the
fitter stalls. A stalled fitter therefore also holds back releases. At most
two events are released after the fitter stops taking beats, and each layer
then lowers ``hit_ready`` once its link buffers are full.

The close mask of buffer ``b``, which collects the layers' close reports, is
cleared when the closing word of the event in ``b`` is accepted. A mask that
was cleared only at release would still hold event ``e``'s reports while
``e`` is in flight, and would open the road input for event ``e + 2``.
Roads of event ``e + 1`` may start while slots of event ``e`` are in flight,
because each event has its own table and bank rows.

Configuration
^^^^^^^^^^^^^

The APB block runs on ``pclk``. Every access crosses to ``clk`` over a
four-phase request/acknowledge handshake. Partition accesses go out on that
layer's configuration port, so every address of the window, spare ones too,
reaches the partition. The layer control register sets the number of active
walkers, so the workload can be measured at four walkers whatever the build's
``WALKERS``. In the ECO build a second register caps the hits of each list
(see Per-superstrip hit cap). The build has 6 walkers in each partition (the
parameter allows 2 to 6), the count that comes nearest to the planned size of
the partition.

Limits and errors
-----------------

=====================================  =====================================
Case                                   Behaviour
=====================================  =====================================
The 513th and later hits of an event   Dropped. The layer's overflow flag is
                                       set for the event and travels with
                                       the last hit or token of every list
                                       of that event.
A list of more than 127 hits           The count saturates at 127 and the
                                       walk still returns every hit.
A link that does not point to an       The walk stops with last and overflow
older hit, or 512 hits read without    set, so a corrupt list cannot hold a
reaching the head                      slot forever.
All 32 slots busy                      ``road_ready`` is low until a
                                       completion is taken.
Next buffer not yet released           ``hit_ready`` of that layer is low.
Long ``trk_ready`` stall               Lane buffers fill, each partition's
                                       response queue, walkers and request
                                       queue hold, and nothing is lost.
Road ID 0xFFFFF                        The closing word of the event's
                                       roads. It takes no slot.
A tag that would repeat                The scrubber rewrites stale lanes to
                                       the dead code before it can.
=====================================  =====================================

Stale tags and the scrubber
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A lane written in use ``u`` of its table is stale from use ``u + 1`` on, and
its tag would read as live again at use ``u + 127``. The scrubber prevents
that. It works only on a closed table, in cycles without a lookup, with one
scrub in flight. It reads a word, and two cycles later writes it back with
every lane whose tag is neither the current use nor the dead code set to
the dead code. Its write wins over a lookup in the same cycle, which waits
one cycle. A buffer is released to the writer only after the scrubber has
done at least 4 words of its table in the current use, and with no scrub in
flight. A table of 256 words is therefore swept within 64 uses, half of the
127 after which a tag repeats. After ``rst_n`` every word of both tables is
written dead before the first hit, because SRAM content at power-up is
random and would alias.

Per-superstrip hit cap
----------------------

The ECO build can limit the number of hits that each list returns. It is the
frozen RTL with ``eco/rtl.patch`` applied, and the patch changes the
partition alone (``hru_layer``, ``layer_cfg`` and ``layer_walker``). The
partition's 16-bit ``cfg_write_data`` and ``cfg_read_data`` pins already
exist and are driven by the frozen spine, and the ECO adds no pin and no top
RTL. In the frozen build the cap's address is a spare register that reads as
0 and ignores writes. A write of 1 that reads back as 1 therefore shows that
you have the ECO build.

Register
^^^^^^^^

Each layer has its own cap in register 0x4 of its window (``HIT_CAP``, at
APB address 0x410 + 0x40 l). The register keeps bits [8:0] of the write data
and ignores the rest, which makes the cap the written value modulo 512. A
write of 600 sets a cap of 88, and a write of 512 removes the cap. Larger
values are neither saturated nor refused, because every cap that can cut
fits in 9 bits, and the register then behaves like ``CONTROL``, which also
keeps only its low bits. The APB port has no byte strobes, and every write
sets all 9 bits. A read returns the cap in [8:0] and zeros above it.

The partition answers a read itself, through its configuration port, and
the value read is the one that the walkers use. Because the spine issues the
accesses to a partition one at a time and in order, a read that follows a
write returns the new value. The reset value is 0, which means no cap, and
the ECO build behaves as the frozen build until you write the register.

Lists under a cap
^^^^^^^^^^^^^^^^^

A walk returns its list newest first, from the tail to the head. With a cap
of N (1 to 511), a walk ends at the N-th hit that it returns. If the list
holds more than N hits, that hit carries ``resp_last`` and
``resp_overflow``, and the older hits of the list are not sent.

======================================  ==================  ===================
List of n stored hits                   Hits sent           Overflow with last
======================================  ==================  ===================
Empty (n = 0)                           token only          event overflow
Cap 0, or n at most N                   all n               event overflow
n above N                               the N newest        1
======================================  ==================  ===================

Event overflow is the layer's flag for dropped hits of the event. It is set
by the 513th and later hits (index 512 and above, counted from 0), and the
frozen build already sends it with the last hit or token of every list of
that event. A list can hold all 512 hits of an event. Under cap 0 it comes
out whole with overflow 0, and under cap 511 as its 511 newest hits with
overflow 1. The corrupt-link guard still stops a walk with last and overflow
set, whichever of the two limits comes first. The table's count field plays
no part, and a cap from 128 to 511 cuts exactly like a small one.

The cap acts when a list is read, not when hits are stored. A layer still
stores up to 512 hits an event whatever the cap. A hot superstrip can fill
the event and cause later hits of other superstrips to be dropped, and every
list of that event then carries the event overflow. The cap keeps the N
newest stored hits, which after an event overflow are not the newest hits
that arrived, since those were dropped. A cap at the writer was not taken
because the count field has 7 bits and saturates at 127, and the 32-bit lane
has no spare bit to widen it. The writer could not compare a count with caps
from 128 to 511. Keeping the oldest hits was not taken either, because a list
can only be walked from its tail, and every hit left out would still cost a
two-cycle hop.

The walker's hop guard does the cutting. When a walker takes a list, it
loads its hop counter with 512 - N (modulo 512) in place of 0, and the guard
that ends a walk after 512 hops then ends it at the N-th hit. A cap of 0
loads 0, which is the frozen guard. At the head, the head check wins over
the guard as before, and a list of exactly N hits ends with the event
overflow bit only. The port and ``HIT_CAP`` are registered, and the negation
and the load form an ordinary one-cycle path, which the ECO's sign-off times
without an exception.

Writing the cap
^^^^^^^^^^^^^^^

A walker samples the cap when it takes a list. A walk in flight keeps the
cap that it started with, and a list is never cut under a mix of two caps.
The outcome of a write that meets roads in flight is given in the interface
description (Requests that meet on one resource), and follows from the
timing of the crossing.

The APB side ends a write before the partition has it. The ``pclk`` side
drops its request at the edge that raises ``apb_pready``, 10 ns before the
edge that completes the transfer. The request passes a two-flop
synchronizer, and the spine's port register raises ``cfg_valid`` at the
third ``clk`` edge after the drop, or the fourth if the synchronizer resolves
late. That is at most 4.4 ns after the drop. The partition registers the
access and loads ``HIT_CAP`` two edges later. A request that reaches the
partition in the cycle of ``cfg_valid`` or later is handed to a walker after
that load, and a road reaches the partitions in the cycle after it is
accepted. Every road accepted no earlier than 6.6 ns before the completing
``pclk`` edge (10 ns less three ``clk`` cycles) therefore uses the new cap
on every layer. An earlier road uses, on each layer, the old cap if a walker
took its list before the load and the new cap otherwise. The layers of one
road can differ.

The cap is not tied to events. If it changes between two roads of one event,
even two on the same superstrip, their lists can differ. A road is in flight
from its acceptance until its completion record has been taken, and the
spine's ``STATUS`` [13:8] counts these roads. To keep one cap for a whole
event, hold the road input at the pattern bank, wait until ``STATUS`` [13:8]
reads 0, write the cap, and then let the next event's roads in.

The cap across resets
^^^^^^^^^^^^^^^^^^^^^

``HIT_CAP`` is reset by ``cfg_rst_n`` (``presetn`` synchronized into
``clk``). A core reset alone keeps it, and the first road accepted after the
core reset uses it. An access to ``HIT_CAP`` that meets a core reset follows
the APB rules of the interface description. It ends with ``apb_pslverr`` and
without effect, also in the first ``pclk`` cycle after ``rst_n`` rises,
unless the ``pclk`` side saw the answer before it saw the reset. Such a
write completes normally and takes effect.

``presetn`` alone returns the cap to 0 while traffic goes on. It passes a
two-flop synchronizer and three pipeline flops, and ``HIT_CAP`` is 0 within
7 ``clk`` cycles (7.8 ns) of ``presetn`` falling. A road in flight at the
pulse uses, on each layer, the old cap, the cap of a write in flight, or
none. The cap is 0 once the reset has arrived. When ``presetn`` rises, the
partition configuration leaves reset within the same 7 cycles. The APB side
needs two ``pclk`` edges (at least 10 ns) and a pass through its idle state
before it takes an access, and the configuration is therefore always out of
reset first. A write started in the first ``pclk`` cycle after ``presetn``
rises is held with wait states and then takes effect.

Overflow reporting
^^^^^^^^^^^^^^^^^^

A cut list raises the overflow bit of its road's completion record like any
other list overflow, and the spine's ``OVERFLOWS`` counts completions with a
cut list. The bit is the OR over the eight layers and over every cause. It
tells neither the layer nor whether a list was cut, its event overflowed or
a link was corrupt. A list of fewer than N hits was not cut, and a list of
exactly N hits may have been cut or may have held N. No counter of cuts was
added, since only the existing flag is to be raised.

The layer's ``OVERFLOW_EVENTS`` counts each closed event with dropped hits
once, and ``STATUS`` bit 4 flags dropped hits in the event being written.
Both belong to the write side, and a cap never changes them. A rise of
``OVERFLOWS`` while ``OVERFLOW_EVENTS`` of every layer stays unchanged comes
from cuts or from corrupt links.

Reference model
^^^^^^^^^^^^^^^

For each road and layer the model takes the stored list of the superstrip,
newest first, with n hits, and the layer's cap N that applies to the road.
If N is 0 or n is at most N, the list and its overflow (the layer's event
overflow) are as in the frozen build. Otherwise the expected list is its
first N hits, and the layer's overflow for that road is 1. The completion's
overflow is the OR of the eight layers' overflow for that road.

A road whose completion record was taken before the access phase of a cap
write began used the old cap. A road accepted late enough for the new cap,
as derived under Writing the cap, uses it. For any other road the model
accepts on each layer separately the list under the old cap or the list
under the new cap, and nothing else.

Resets
------

``rst_n`` is synchronized once in the spine, stretched to at least 64
cycles after it rises, and sent to every partition through the same number
of pipeline flops, so all of them leave reset in one cycle. Every flop has a
synchronous reset or none. The outputs ``hit_ready``, ``road_ready`` and
``trk_valid`` are also gated by the ``rst_n`` pin and by every stage of the
reset path, so no transfer is accepted between a falling pin and the
internal reset, and none is accepted after a short pulse and then erased.
The minimum low time of ``rst_n`` is 3 ``clk`` cycles. The stretch makes the
internal reset longer than 4 ``pclk`` cycles, so the APB side always sees
it.

A core reset alone clears the links, slots, events, tables and output, and
keeps the partition configuration. The partitions then initialize their
tables (256 cycles) and raise ``link_ready``, and the spine raises
``hit_ready`` and ``road_ready`` once every layer has done so. After the
reset, every hit link and the pattern bank must start again at the first
word of one common event, because the links carry no event number. The
fitter discards the slots that were open at the reset.

``presetn`` alone resets the APB side and, synchronized into ``clk`` and
sent beside the core reset, the partition configuration registers. Traffic
goes on, and the active walker count returns to its reset value of 4.

After either reset, each side of the APB crossing ignores a request or an
acknowledge that is already high until it has seen it low, so no access is
created or repeated. An access that meets a core reset ends with
``apb_pslverr``.

Modes
-----

In ``func`` mode ``scan_en`` and ``test_mode`` are low. In ``shift`` mode both
are high and both clocks run at 10 ns. ``test_mode`` holds every clock gate
open. Shift loads every flop on both clocks, so leaving ``shift`` needs both
resets with both clocks running.

Full scan uses the SDFH flops of the library, swapped in after the floorplan
by a script of the flow. Chains are stitched by location after placement,
one clock domain to a chain. Each partition has 4 chains, which pass through
the top to its own scan ports, and the spine has 7 chains on ``clk`` and one
on ``pclk``.

Road latency
------------

========  ============================================================
Edge      Step
========  ============================================================
0         road accepted into the spine's input register
1         slot allocated, request registers of the eight layers loaded
2         request registered at the partition's input
3         table address sampled by the macro
4         walker loaded from the table word
5         bank address sampled by the macro
6         tail hit captured by the walker
7         partition's response register
8         spine's lane input register
9         ``trk_`` output register
========  ============================================================

That is 9 cycles against the limit of 13. A lookup that meets a scrub write
waits one cycle, so a road without contention takes 9 or 10 cycles. The spare cycles are kept for the
far rows, the detour around the keep-out and a table output register, should
timing need them. The bench's latency run measures the figure.

Throughput
----------

A lane carries at most one hit a beat, so the peak is 8 hits a cycle. A
walker returns one hit every two cycles, so four active walkers can offer 2
hits a cycle against the lane's 1. Lookups use any cycle on the closed table,
so a partition takes up to one list a cycle. With lists of 1.3 hits on
average, a rate of 6 hits a cycle needs about 0.58 roads a cycle. A slot is
held from acceptance until its completion is taken, about 12 cycles with no
contention, so 32 slots carry up to about 2.7 roads a cycle. Without the
separate token field, an empty list would cost a beat, and lists of one hit
would halve the lane rate.

Hits arrive at 0.5 a cycle on each link, so an event of 512 hits a layer
takes at least 1,024 cycles to store. To keep 6 hits a cycle at the output,
the roads of one event must therefore return about 6,000 hits, each hit being
found by several roads.

Floorplan
---------

=========================  ==================================================
Item                       Value
=========================  ==================================================
Die                        about 423 x 392 um
Spine                      60.48 um wide, at the center, north to south
Partitions                 four on each side, west column mirrored (MY)
Partition outline          176.04 x 88.02 um (2:1, 326 rows)
Row pitch                  95.04 um (7.02 um plain channels)
Grid for origins           8.64 um (common multiple of row, site and every
                           routing pitch)
Keep-out                   28 x 36 um plus 4 um halo, on the spine axis, its
                           center 40% of the die height up from the south
Partition layers           M1 to M6
Top layers                 M1 to M7 for signals, M8 and M9 for power
=========================  ==================================================

A partition has all its ports on the short edge that faces the spine. A copy
placed MY is flipped about its own width, so the track and strap grid of the
master lines up in the top when the mirrored copy's east edge, its master's
origin, lies on the 8.64 um grid. The pin order from north to south is then
the same on both sides.

Inside the master, going away from the spine, come the port logic (link
buffer, dispatcher, response queue, configuration), the bank pair and the
table pair. In each pair one column is mirrored, so that both columns' M4
pins face a logic channel between them. The walkers, crossbar and
arbitration sit in the bank channel, and the read-modify-write datapath in
the table channel.

The outline is the smallest 2:1 rectangle that holds the 84 um table macro
with a 2 um halo. Utilization is counted as (cells + macros) / core. The six
macros take 4,213 um2, so 50% in this outline needs about 3,530 um2 of cells.
The measured cell area decides the outline at RTL freeze, and logic is never
added to fill it.

Size
^^^^

The plan estimated about 22,000 cells for a partition and 16,000 for the
spine, about 192,000 for the unit with 48 SRAMs. The built levels differ,
and their corrected planned sizes are these:

=========  ==================  ==================  ======================
Level      Planned             After synthesis     Placed and routed
=========  ==================  ==================  ======================
Partition  22,000              13,830              16,009 (run U5)
Spine      16,000              29,829              34,683 (run U6)
Unit       192,000             140,469             162,755 and 48 SRAMs
=========  ==================  ==================  ======================

The partition is smaller than planned with ``WALKERS`` at 6, the top of its
range. Its logic is dominated by the walkers, the table datapath and the
queues, and the SRAMs hold what the estimate counted as storage. The spine
is larger, because each of its eight lanes keeps a 16-entry response buffer
of 28-bit words in flip-flops and the slot table keeps every road of the 32
slots, and the completion queue's age matrix orders the 32 slots, 7,891
registers in all. The placed counts add the clock trees, the
hold buffers on the restitched chains, the boundary register copies and
repair, 16% in the partition and 17% in the spine. Counted as logic cells
after synthesis, without buffers and ties, the unit has 130,064.

North pins sit above the spine, in layer order, with the west links west of
the road input. South pins sit below it, lanes in layer order, with APB to
one side. The keep-out has a hard placement blockage and routing blockages on
M1 to M7, and spine routes pass it in the 12 um strips on each side.

Clocking
--------

``clk`` enters at the north edge on the spine axis. A placed trunk runs down
the spine with one tap for each partition row, and each tap drives the two
partitions' ``clk`` pins and the spine registers of that row. The tree below
each tap is built by the tool, and the partitions' insertion delay, taken
from their timing views, is balanced at the top. ``pclk`` has its own tree in
the spine's south end. Flops and clock buffers are LVT.

Port budgets count from the mean clock arrival at each interface's port
registers, so those registers must lie within 30 ps of their mean. The
integration notes give each interface's insertion delay for the chip's tree.

Timing budgets
--------------

=====================================  =========
Item                                   Value
=====================================  =========
Period of ``clk``                      1,111 ps
Setup uncertainty                      35 ps
Hold uncertainty                       8 ps
On-chip variation, cells and nets      5%
Derate on SRAM arcs (typical view)     10%
SRAM clock to output, derated          240 ps
Partition input delay, all ports       650 ps
Partition output delay, all ports      650 ps
Partition input hold budget            -30 ps
Partition output hold budget           -110 ps
Partition budgets in ``shift``         4 ns
=====================================  =========

A register-to-register path has 1,111 ps less 35 ps and 5% on both clock
paths. Every signal between the levels is registered at both ends. A
partition port therefore has 1,111 - 35 - 650 = 426 ps inside the
partition, which holds a register and a few buffers. The spine keeps the
same 426 ps on its side for its register and buffers, and the 650 ps budget
covers the crossing of up to about 420 um of wire and buffers. The one set
holds for all eight copies in both orientations, which flat timing checks.

The hold budgets carry the on-chip variation that neither level sees whole.
On a boundary path the launch clock takes the early derate and the capture
clock the late one over the top's tree as well as the partition's, and the
removal of common path pessimism is lost at the split. Flat timing of runs
R3 and T5 measured the spine capturing partition outputs up to 92.1 ps
after the mean arrival (SS), and partition inputs seeing spine data up to
13.3 ps earlier than the partition's own view (FF). A partition output must
therefore hold for 110 ps after the mean arrival, and an input may change
30 ps before it.

In ``shift`` the tester takes 3 ns of the 10 ns period at the top's pins,
and the crossing from a top pin to the farthest partition adds up to about
0.5 ns, so the partition's ports take 4 ns outside. In ``func`` the top's
scan pins on ``clk`` take 100 ps, because they pass straight to the
partitions' scan ports, and the crossing (up to 490 ps) must fit in the
partition's 650 ps.

Power grid
----------

The partition grid has M1 and M2 rails, M5 and M6 straps, and its supply pins
on M6. The SRAMs' M4 supply pins are reached from the M5 straps over them.
The spine has the same rails and straps. M2, M6 and M8 all run horizontally
and cannot meet, so the top adds vertical M7 straps over the whole die except
the keep-out, joined to the M6 below and to the M8 and M9 mesh above. The
top is fed at bump points on M9.

The static drop of 2% per rail is shared between the levels, because their
drops add: 0.5% inside a partition and 1.5% at the top. Drop analysis counts
2.0 mW for each 256x32 bank and 4.5 mW for each 256x128 table, as estimates.
At the top each partition draws its own workload power, SRAM estimates
included, at its M6 supply pins.

1 GHz grade
-----------

The 1 GHz grade is the unit with the hit cap at a ``clk`` period of
1,000 ps. It keeps the floorplan, outline, pins, partitions and memories of
release 1.0, and every requirement other than the period: modes, corners,
on-chip variation, uncertainty, port delays in ns, one set of partition
budgets, SLVT share, IR drop, routing layers, keep-out, channels,
throughput, latency, scan, flat timing and hand-off views. It is a drop-in
for the 1.0 build with the hit cap, so every port must behave cycle for
cycle as in that build. The modules keep their names (``hru_layer`` and
``hru``). The grade is signed off under its own configurations,
``hru_layer_1ghz`` and ``hru_1ghz``.

The grade is built from RTL to GDS as a design of its own, not as an
engineering change. ``make grade-source`` copies the project's sources,
flow, scripts and tests to ``build/grade/src``, applies the hit cap's
patches (``eco/``) and the grade's own (``grade/rtl.patch`` and
``grade/flow.patch``), and the release's rules then build the copy.

Where the 111 ps go
^^^^^^^^^^^^^^^^^^^

At 1,000 ps every path has 111 ps less than at 900 MHz. To find which paths
cannot give them up, the routed databases of release run U3 were timed at
1,000 ps with their extracted parasitics and otherwise unchanged
constraints (run A0). ``make grade-plan`` repeats it on the release's
builds in ``build/`` and writes the failing paths by class under
``build/grade/plan``.

=====================  ==========  =========  ===================================
Database               Setup, SS   Hold, FF   Failing classes
=====================  ==========  =========  ===================================
Partition              -63.5 ps    +8.9 ps    ports, ``u_link`` to table address
Partition, hit cap     -91.0 ps    +8.2 ps    ports, ``u_link`` to table address
Top, hit cap           -63.2 ps    +10.0 ps   five port classes
Unit, flat, hit cap    -65.7 ps    +8.2 ps    the same, boundary setup +84.5 ps
=====================  ==========  =========  ===================================

Inside the partition, only the hit writer's path from the link buffer's
read pointer to the table's address (-45.8 ps with the hit cap) and one
walker path (-9.7 ps) fail. Every other failing path in the partition is a
port path, because the outside's 650 ps budget stays and the partition's
side of each port shrinks from 426 ps to 315 ps. The hit cap's change
lengthened the configuration side: ``cfg_rst_n`` now resets the 9-bit cap
register as well, and the read-back multiplexer of ``cfg_read_data`` is
wider, so that port path fell from -63.5 ps to -91.0 ps, and the change's
placement cost the table address path 7.7 ps.

At the top, no path between registers of the spine and no path to or from a
partition fails. All failing paths start or end at a port:

==============  =========  =========  ===============================================
Port            Slack      Endpoints  Cause
==============  =========  =========  ===============================================
``trk_ready``   -63.2 ps   286        reaches the lane buffers' pop, count and
                                      ``resp_ready`` logic through ``load``
``hit_valid``   -56.8 ps   326        in the write enable of every link buffer entry
``hit_ready``   -34.2 ps   8          ``port_enable`` crosses the die from the reset
                                      synchronizer near the south edge
``road_valid``  -33.0 ps   80         in the load enable of the road input register
``road_data``   -11.5 ps   1          closing-word compare into ``road_ready``
==============  =========  =========  ===============================================

Flat timing of the unit puts the boundary in numbers. The spine's side of a
partition input took up to 538 ps and the partition's side up to 391 ps,
929 ps of the 965 ps that the period leaves after uncertainty. For outputs
the sides took 437 ps and 353 ps.

Budgets at 1 GHz
^^^^^^^^^^^^^^^^

=====================================  =========  =========
Item                                   1.0        Grade
=====================================  =========  =========
Period of ``clk``                      1,111 ps   1,000 ps
Partition input delay, all ports       650 ps     580 ps
Partition input delay, scan inputs     650 ps     480 ps
Partition output delay, all ports      650 ps     560 ps
Partition side of an input             426 ps     385 ps
Partition side of a scan input         426 ps     485 ps
Partition side of an output            426 ps     405 ps
Partition hold budgets                 -30 ps,    the same
                                       -110 ps
Top port delays                        ns         the same ns
=====================================  =========  =========

The split follows the flat figures above. The spine keeps 42 ps over the
538 ps it took on an input and 123 ps over 437 ps on an output. On its own
side, the partition keeps about 40 ps over the 344 ps that the link,
request and configuration data took, and 52 ps over 353 ps on outputs.
``cfg_rst_n`` is the exception. Timed at partition level with its own
driver and load, it took 406 ps of the release's 315 ps, so it starts 21 ps
short of the new 385 ps, and it is left to placement and repair at the new
budget, as are the table address path (-45.8 ps) and the walker path
(-9.7 ps). Partition runs A1 and A1b closed all three, and A1b signs off
at +26.9 ps setup. Hold does not depend on the period, so the
hold budgets stay.

The scan inputs take a budget of their own in ``func``. Inside the
partition their paths run through the hold buffers that the -30 ps budget
asks for, and flat timing of run A4 put the partition's side of every
scan input 2.1 to 11.1 ps over its 385 ps, while the spine's side took at
most 419 ps of its 580 ps. At 480 ps the spine keeps 61 ps over that, and
the partition gains 100 ps.

Port changes
^^^^^^^^^^^^

The top's port paths are changed in the RTL, each inside its existing
stage, so no cycle is added on the road path or in either loop:

* ``trk_ready`` goes only into registers, one in the merge and one in each
  lane (nine in the synthesized netlist), so that no select crosses the
  spine. Every register of the output stage whose next state depends on a
  take is kept twice, loaded as if the beat was taken and as if it was
  held, and the registered ready picks one of the pair through a 2:1
  multiplexer after the registers. 397 register bits are kept this way: in
  each lane the buffer's pointers and count, ``resp_ready``, the lane
  register and ``hit_done`` (43 bits), and in the merge the completion
  queue's pointers and count, ``head_valid``, ``head_slot``,
  ``end_pending``, the completion field and ``output_valid`` (53 bits).
  Storage written only by pushes is not doubled. The queue's two write
  pointers always agree, because its push does not depend on a take, and
  synthesis merges them. The track port, ``resp_ready`` to the partitions
  and the slot release therefore behave exactly as in 1.0, and every path
  that starts at such a pair gains one multiplexer.
* ``hit_valid`` no longer enables the link buffer entries. The entry at the
  write pointer is written whenever the buffer's registered ready is high,
  because that entry is then free, and ``hit_valid`` moves only the
  pointer, the count and the ready register.
* ``road_valid`` no longer enables the road input register's data fields,
  which load whenever the registered ready is high. Every reader of those
  fields is qualified by ``input_valid``, which is unchanged.
* ``hit_ready`` and ``road_ready`` take their enable from a second
  synchronizer of ``rst_n`` and a second port-ready register, which the
  placer is free to put near the north edge, and ``trk_valid`` keeps the
  first. ``make proofs`` proves both enables equal from the fourth cycle
  after any start state, and they are equal in every cycle of every bench
  run. On silicon the two synchronizers can resolve a falling ``rst_n`` a
  cycle apart, and the gate of ``rst_n`` on the ports covers that cycle.

Boundary placement at 1 GHz
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top holds each partition's launch registers beside its pins, but
``resp_ready`` is now picked from a pair by two gates, and the step that
finds those registers does not trace through gates. In run A4 the pick sat
273 ps of wire from ``u_layer0``'s pin, and the spine's side of that input
took 668.7 ps of its 580 ps. The grade's placement therefore gives every
partition input that is driven by at most eight gates, starting only at
registers, its own copy of those gates and of the registers that they
share with other logic. The registers read by the gates alone and the gates
are held in a row beside the pin while the rest of the spine is placed.
The lane's copy of the ``trk_ready`` register stays free, so the placer
puts it between the port and the pick.

Global route puts a repeater halfway along every top net from a
partition's output pin whose load lies more than 100 um from the pin. In
run A4 the 137 um net from ``u_layer2``'s ``scan_out[3]`` to its port
buffer read 363.9 ps of slew at sign-off against 320 ps, where global
route had estimated less than 256 ps and left it unbuffered. A wire length
limit on every top net buffered 938 nets and overflowed the route (run
A5), so the repeaters are kept to these nets, eight in run A7. The same
stage ends with a setup repair in which the registers that capture the
inputs keep 3 ps more than the port floor, because legalizing the hold
buffers took an input's path from 35.01 ps to 34.98 ps (run A6).

Power grid at 1 GHz
^^^^^^^^^^^^^^^^^^^

The SRAM estimates scale with the clock (2.23 mW per 256x32 bank and 5.0 mW
per table), and each partition draws its own workload power at 1 GHz. On
the top of run U3 with each partition at 39.3 mW, the release's bumps on a
51.84 um pitch give 1.52% on VSS against the top's 1.5% (run A0). The grade
feeds each rail from bumps on a 34.56 um pitch, four M9 strap pitches,
which gives 1.12% on the same database. Feeding every M9 strap every
8.64 um gives 0.92%, so most of the drop lies below M9, and bumps at the
denser pitch leave 0.38% of margin without widening any strap. On the
grade's own top (run A4) the drop is 1.11% on VDD and 1.47% on VSS. The
worst point is no longer a partition but the spine's north clock trunk
beside the keep-out, where no M7 strap passes and the trunk buffers draw
the most current.
