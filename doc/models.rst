Protocol and pipeline models
============================

Two Murphi models check the parts of Serles-HRU where requests meet. The
spine protocol model (``model/spine_protocol.m``) covers the messages
between the spine and the partitions: slots, requests, response beats,
close and release pulses, and the output to the fitter. The table pipeline
model (``model/table_pipeline.m``) covers one partition's pointer tables,
cycle by cycle, with the writer's read-modify-write, the forwarding, the
lookups, the scrubber and the release. Both are written at the smallest
size at which the requests still collide. A message or an access that the
receiving state does not expect stops the model with an error.

Running the models
------------------

You run both models from the repository root with ``make model``. Rumur
generates a verifier in C for each model in ``build/model``, which is
compiled with ``cc -O2 -mcx16`` and run with a limit of 300 seconds on two
threads. The target fails when a model reports an error, a deadlock or a
failed liveness property, or does not finish in time. Each run leaves its
log in ``build/model/<model>.log``. The target is not part of CI.

These figures come from ``make model`` on the current models:

=====================  ==========  ============  =======
Model                  States      Rules fired   Seconds
=====================  ==========  ============  =======
``spine_protocol``     2,292,860   8,726,508     90
``table_pipeline``     806,562     7,578,386     67
=====================  ==========  ============  =======

Both models report no error, and both liveness properties hold. The state
counts are exact for each model, and the times depend on the load of the
machine. The first version of each model ran past five minutes, and both
were cut down to the forms described below.

Spine protocol model
--------------------

The model holds two layers, each with its request queue, one walker, its
token queue and its lane buffer in the spine. The spine holds the road
input, the slot table, the close masks, the in-flight count of each event
parity, the completion queue and the output register. The fitter takes or
stalls each beat freely. Every component moves in its own rules, so any
order of events is explored.

A road takes any free slot and sends a request with the slot and the event
bit to both layers in one step. A layer's walker returns a list of 0 to 2
hits, chosen freely for each request, or a token for an empty list. Hits
carry the road and their position in the list as model state, so the
fitter can check each one against the road that holds the slot. A layer
writes and closes its next event in one step, once the event's buffer is
free.

=================================  =============  ==============
Size                               Model          Design
=================================  =============  ==============
Layers                             2              8
Slots                              2              32
Events in flight                   2              2
Roads an event                     0 to 2         any
Hits a list                        0 to 2         0 to 512
Lane buffer                        2              16
Completion queue                   2              32
=================================  =============  ==============

Event numbers are kept modulo 4 in the model, so that event ``e`` and
event ``e + 2`` in the same buffer can be told apart.

=========================================  ==================================
Check                                      What it states
=========================================  ==================================
slot held by one road                      Every request, walker, token and
                                           hit of a slot belongs to the road
                                           that holds the slot.
completion follows every hit of its slot   No completion is queued while a
                                           hit of its slot is still behind
                                           the output register, and none
                                           shares a beat with such a hit.
slots in flight counted per buffer         The in-flight count of each event
                                           parity equals its busy slots.
Fitter assertions                          Every hit arrives once, in list
                                           order, for its own road. A
                                           completion names the road and
                                           event bit of its slot and comes
                                           after all its hits. End-of-event
                                           records come in event order, after
                                           every completion of their event.
Partition assertions                       A request names a closed buffer
                                           that holds its event. A release
                                           names a closed buffer. A buffer is
                                           rewritten only when no road of its
                                           event is in flight.
every started event can drain (liveness)   From every state, a state with no
                                           slot busy, no release pending and
                                           every queue empty can be reached.
=========================================  ==================================

The model leaves out the list contents and overflow bits, the hit links and
the hit writer, the crossing registers between spine and partition (pure
delays that keep the order), the response credit margin (a beat is sent
only while its lane buffer has room), and resets. A close pulse reaches the
spine in the step that makes it, and a layer has one walker, so hits of two
slots do not interleave on one lane in the model. Leaving out the crossing
registers, passing the close pulse at once and writing and closing an event
in one step are the cuts that brought the model under five minutes.

Table pipeline model
--------------------

The model holds both tables, the link field of the hit banks, the use
counters, the writer's three pipeline registers (read word, registered
word, modified word), the scrubber with one scrub in flight, one pending
lookup and the release state of each buffer. One step is one issue slot,
an even and an odd clock edge, so the read, register, modify and write of
a hit fall on the edges that the specification gives. The link may offer a
hit, an end-of-event word or nothing in each slot. A lookup can arrive at
either edge on a closed table, and the spine can release a closed buffer
at any time after its lookups.

The sizes are scaled as in the table below. The scrub quota covers the
whole table in one use and a tag repeats after 2 uses, which keeps the
ratio of the design, where 4 words a use sweep 256 words in 64 uses and a
tag repeats after 127.

=================================  =============  ==============
Size                               Model          Design
=================================  =============  ==============
Words a table                      2              256
Lanes a word                       2              4
Superstrips that take hits         3              1,024
Hits stored an event               2              512
Count limit                        1              127
Uses of a table                    2              127
Dead code                          2              0x7F
Scrub quota a use                  2 words        4 words
=================================  =============  ==============

Superstrips 0 and 1 share word 0, and superstrip 2 is alone in word 1. The
fourth lane stays dead. A third hit in an event is dropped.

The fields of a dead lane, and of a lane whose use has ended, are left
undefined in the model. A lane that reads as live with undefined fields is
a stale lane, and reading any undefined value stops the model. The tables
start undefined, as SRAM does at power-up, and initialization writes every
word dead before the first hit.

=========================================  ==================================
Check                                      What it states
=========================================  ==================================
Close and lookup assertions                At the close of an event and at
                                           every lookup, each superstrip's
                                           list, walked from the tail, holds
                                           exactly the hits written to it,
                                           newest first, with links pointing
                                           to older hits and the count
                                           saturated at its limit.
no stale lane carries the current use      No lane that is stale or dead has
                                           a tag equal to its table's use.
writer owns its table alone                No scrub or lookup is in flight on
                                           the table being written.
pipeline holds only the writing table      The three pipeline registers hold
                                           words of the writing table only.
Writer and scrub assertions                The writer writes only the table
                                           it owns. A scrub writes only a
                                           closed table, and only over the
                                           word that it read.
releases and closes complete (liveness)    From every state, a state with no
                                           release pending and no event
                                           closing can be reached.
=========================================  ==================================

The model leaves out the hit data (the index stands for the hit), the
walkers, the bank arbitration and the crossbar (a lookup walks the whole
list at once), the overflow flag, and resets after initialization. To run
under five minutes it takes at most one new lookup in each issue slot, where
the design can take one every cycle, hits on three superstrips only, and
the scrubber's fixed choice of table given below.

Findings and decisions
----------------------

The spine protocol model found three faults in the rules as first planned.
Each is fixed in the design as stated.

.. list-table::
   :header-rows: 1
   :widths: 16 34 34

   * - Finding
     - Failing case
     - Rule in the design
   * - Stale close mask
     - Event 0 keeps a road in flight while the fitter stalls. The closing
       roads of events 0 and 1 are accepted. The close mask of buffer 0,
       cleared only at release, still holds event 0's bits, so the road
       input opens for event 2 before any layer has closed it, and its
       roads read buffer 0, which holds event 0.
     - The close mask of a buffer is cleared when the closing road of that
       buffer's event is accepted, not at release.
   * - Release out of event order
     - Event 0 keeps a road in flight, and event 1 has no roads. Buffer 1
       is released first, and the end-of-event record of event 1 comes
       before the last completion of event 0, so the fitter cannot tell
       event 1 from event 3.
     - The spine releases events strictly in order. It keeps a release
       counter, and releases an event only when it is the oldest one not
       released, its closing road has been accepted and none of its slots
       is busy.
   * - End-of-event records overflow the completion queue
     - The fitter stalls while events without roads keep closing. Each
       release queues an end-of-event record beside up to one completion
       for each slot, and the 32-entry queue overflows.
     - The end-of-event record is held in its own one-entry register, which
       the output register takes ahead of the completion queue. A release
       waits until that register is empty, so a stalled fitter also holds
       back releases and then ``hit_ready``.

These rules were also decided while writing the models. The RTL follows
them.

* The ``trk_done`` field of the output register is loaded from the completion
  queue as it stood before the edge. A completion queued at the edge where
  a layer's last hit enters the output register therefore goes out in a
  later beat.
* Only the modified word of the previous hit is forwarded, at the edge
  where the next hit's word is registered. The match is on the word address
  and the buffer. The buffer compare never decides, because an end-of-event
  word waits for the last table write.
* One scrubber serves both tables. It needs no forwarding, because only the
  scrubber writes a closed table and only one scrub is in flight. On a
  closed table the scrub write comes first, then a lookup, then a new scrub
  read. A scrub read can use one table while a lookup reads the other.
  When both tables are closed, the scrubber takes the one that the writer
  needs next.
* The scrub count counts completed scrub writes. A pending release takes
  effect at the first edge at which the count has reached the quota and no
  scrub of that table is in flight, at the earliest the edge after the last
  scrub write. The use counter advances then, and never takes the dead
  code. Once a release is pending and the quota is reached, no new scrub of
  that table starts.

Bench cases
-----------

Every counterexample, and every fault that the models were seen to report,
becomes a case of a bench run (see Test plan).

=========================================  ==================================
Counterexample or fault                    Bench case
=========================================  ==================================
Stale close mask                           Stale close mask case of
                                           ``test=closing``: event ``e``
                                           holds a road under a stall, event
                                           ``e + 1`` has none, and
                                           ``road_ready`` stays low for event
                                           ``e + 2`` until every layer has
                                           closed it.
Release out of event order                 Release order case of
                                           ``test=closing``: the same events,
                                           and the end-of-event records come
                                           in event order.
End-of-event records overflow              Empty events case of
                                           ``test=stalls``: many events
                                           without roads under a long stall.
                                           ``hit_ready`` falls, and every
                                           end-of-event record arrives once,
                                           in order.
Completion in the beat of the last hit,    Ordering check of
or done counted at the lane buffer         ``test=stalls``
Slot freed when its completion is queued   All-slots case of ``test=limits``
                                           under random stalls
No forwarding, or forwarding by            Forwarding case of ``test=tags``:
superstrip                                 two hits on one superstrip, and on
                                           two superstrips of one word, two
                                           cycles apart.
Release during a scrub                     ``test=scrub``
Too small a scrub quota, no quota, or a    Tag repeat case of ``test=tags``:
use that takes the dead code               a superstrip written once and read
                                           127 and 254 uses later.
=========================================  ==================================

Fault runs
----------

Each model was also run on copies with one deliberate fault, outside the
repository. Each fault was reported within two seconds. A copy without the
buffer compare in the forwarding match passed, as expected.

=========================================  ==================================
Fault                                      Reported as
=========================================  ==================================
Done counted when the last hit enters      completion follows every hit of
the lane buffer                            its slot
Completion loaded in the beat of the       completion follows every hit of
last hit                                   its slot
Slot freed when its completion is queued   slot held by one road
No forwarding                              closed lists differ from the hits
                                           written
Forwarding on the same superstrip only     closed lists differ from the hits
                                           written
Release while a scrub is in flight         scrub writes a table it does not
                                           own
Scrub quota of 1 word a use                no stale lane carries the current
                                           use
Release without the scrub quota            no stale lane carries the current
                                           use
Use counter that takes the dead code       no stale lane carries the current
                                           use
=========================================  ==================================
