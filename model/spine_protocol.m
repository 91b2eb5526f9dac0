-- Spine and partition message protocol

const
  LAYER_COUNT: 2;
  SLOT_COUNT: 2;
  EVENT_RANGE: 4;
  ROADS_PER_EVENT: 2;
  LIST_LENGTH: 2;
  LANE_DEPTH: 2;
  RECORD_DEPTH: SLOT_COUNT;
  RELEASE_DEPTH: 2;

type
  Layer: scalarset(LAYER_COUNT);
  Slot: scalarset(SLOT_COUNT);
  Buffer: 0..1;
  Event: 0..EVENT_RANGE-1;
  RoadIndex: 0..ROADS_PER_EVENT-1;
  RoadTotal: 0..ROADS_PER_EVENT;
  HitPosition: 0..LIST_LENGTH-1;
  ListLength: 0..LIST_LENGTH;

  -- Road names, hit positions and list lengths serve only the checks
  Road: record
    event: Event;
    index: RoadIndex;
  end;

  Request: record
    slot: Slot;
    buffer: Buffer;
    road: Road;
  end;

  Hit: record
    slot: Slot;
    last: boolean;
    road: Road;
    position: HitPosition;
  end;

  RecordKind: enum {COMPLETION, END_OF_EVENT};

  DoneRecord: record
    kind: RecordKind;
    slot: Slot;
    road: Road;
    eventBit: Buffer;
    event: Event;
  end;

  RequestQueue: record
    count: 0..SLOT_COUNT;
    entry: array [0..SLOT_COUNT-1] of Request;
  end;

  TokenQueue: record
    count: 0..SLOT_COUNT;
    entry: array [0..SLOT_COUNT-1] of Slot;
  end;

  HitQueue: record
    count: 0..LANE_DEPTH;
    entry: array [0..LANE_DEPTH-1] of Hit;
  end;

  ReleaseQueue: record
    count: 0..RELEASE_DEPTH;
    entry: array [0..RELEASE_DEPTH-1] of Buffer;
  end;

  RecordQueue: record
    count: 0..RECORD_DEPTH;
    entry: array [0..RECORD_DEPTH-1] of DoneRecord;
  end;

  BufferState: enum {FREE, CLOSED};

  Walker: record
    busy: boolean;
    slot: Slot;
    road: Road;
    length: ListLength;
    next: HitPosition;
  end;

  Partition: record
    event: Event;
    buffer: array [Buffer] of BufferState;
    held: array [Buffer] of Event;
    requests: RequestQueue;
    walker: Walker;
    tokens: TokenQueue;
    releases: ReleaseQueue;
  end;

  SlotEntry: record
    busy: boolean;
    road: Road;
    eventBit: Buffer;
    done: array [Layer] of boolean;
    length: array [Layer] of ListLength;
  end;

  OutputLane: record
    valid: boolean;
    hit: Hit;
  end;

var
  -- partitions
  layer: array [Layer] of Partition;

  -- road input and event state
  roadEvent: Event;
  roadsTaken: RoadTotal;
  closeMask: array [Buffer] of array [Layer] of boolean;
  roadsClosed: array [Buffer] of boolean;
  closedEvent: array [Buffer] of Event;
  inFlight: array [Buffer] of 0..SLOT_COUNT;
  releaseEvent: Event;

  -- slot table and merge
  slots: array [Slot] of SlotEntry;
  lane: array [Layer] of HitQueue;
  records: RecordQueue;
  eventRecordValid: boolean;
  eventRecord: DoneRecord;

  -- output register
  outValid: boolean;
  outLane: array [Layer] of OutputLane;
  outDoneValid: boolean;
  outDone: DoneRecord;

  -- fitter
  received: array [Slot] of array [Layer] of ListLength;
  fitterEvent: Event;
  accepted: array [Event] of RoadTotal;
  completed: array [Event] of RoadTotal;

-- Queue operations

procedure PushRequest(var queue: RequestQueue; request: Request);
begin
  assert queue.count < SLOT_COUNT "request queue overflow";
  queue.entry[queue.count] := request;
  queue.count := queue.count + 1;
end;

procedure PopRequest(var queue: RequestQueue);
var i: 0..SLOT_COUNT;
begin
  i := 0;
  while i + 1 < queue.count do
    queue.entry[i] := queue.entry[i + 1];
    i := i + 1;
  end;
  undefine queue.entry[queue.count - 1];
  queue.count := queue.count - 1;
end;

procedure PushToken(var queue: TokenQueue; slot: Slot);
begin
  assert queue.count < SLOT_COUNT "token queue overflow";
  queue.entry[queue.count] := slot;
  queue.count := queue.count + 1;
end;

procedure PopToken(var queue: TokenQueue);
var i: 0..SLOT_COUNT;
begin
  i := 0;
  while i + 1 < queue.count do
    queue.entry[i] := queue.entry[i + 1];
    i := i + 1;
  end;
  undefine queue.entry[queue.count - 1];
  queue.count := queue.count - 1;
end;

procedure PushHit(var queue: HitQueue; hit: Hit);
begin
  assert queue.count < LANE_DEPTH "lane buffer overflow";
  queue.entry[queue.count] := hit;
  queue.count := queue.count + 1;
end;

procedure PopHit(var queue: HitQueue);
var i: 0..LANE_DEPTH;
begin
  i := 0;
  while i + 1 < queue.count do
    queue.entry[i] := queue.entry[i + 1];
    i := i + 1;
  end;
  undefine queue.entry[queue.count - 1];
  queue.count := queue.count - 1;
end;

procedure PushRelease(var queue: ReleaseQueue; buffer: Buffer);
begin
  assert queue.count < RELEASE_DEPTH "release channel overflow";
  queue.entry[queue.count] := buffer;
  queue.count := queue.count + 1;
end;

procedure PopRelease(var queue: ReleaseQueue);
var i: 0..RELEASE_DEPTH;
begin
  i := 0;
  while i + 1 < queue.count do
    queue.entry[i] := queue.entry[i + 1];
    i := i + 1;
  end;
  undefine queue.entry[queue.count - 1];
  queue.count := queue.count - 1;
end;

procedure PushRecord(var queue: RecordQueue; entry: DoneRecord);
begin
  assert queue.count < RECORD_DEPTH "completion queue overflow";
  queue.entry[queue.count] := entry;
  queue.count := queue.count + 1;
end;

procedure PopRecord(var queue: RecordQueue);
var i: 0..RECORD_DEPTH;
begin
  i := 0;
  while i + 1 < queue.count do
    queue.entry[i] := queue.entry[i + 1];
    i := i + 1;
  end;
  undefine queue.entry[queue.count - 1];
  queue.count := queue.count - 1;
end;

-- State queries

function NextEvent(event: Event): Event;
begin
  return (event + 1) % EVENT_RANGE;
end;

function SlotFree(): boolean;
begin
  return exists s: Slot do !slots[s].busy end;
end;

function RoadInputOpen(): boolean;
begin
  return (forall l: Layer do closeMask[roadEvent % 2][l] end) & SlotFree();
end;

-- Hits of slot s still on their way to the output register
function HitsBehind(s: Slot): boolean;
begin
  return exists l: Layer do
    (layer[l].walker.busy & layer[l].walker.slot = s)
    | (exists i: 0..LANE_DEPTH - 1 do
         i < lane[l].count & lane[l].entry[i].slot = s
       end)
  end;
end;

function HitInOutput(s: Slot): boolean;
begin
  return exists l: Layer do outLane[l].valid & outLane[l].hit.slot = s end;
end;

-- Every message of slot s belongs to the road that holds s
function SlotMessagesMatch(s: Slot): boolean;
begin
  return forall l: Layer do
    (forall i: 0..SLOT_COUNT - 1 do
       i < layer[l].requests.count & layer[l].requests.entry[i].slot = s
       -> slots[s].busy & slots[s].road = layer[l].requests.entry[i].road
     end)
    & (layer[l].walker.busy & layer[l].walker.slot = s
       -> slots[s].busy & slots[s].road = layer[l].walker.road)
    & (forall i: 0..SLOT_COUNT - 1 do
         i < layer[l].tokens.count & layer[l].tokens.entry[i] = s
         -> slots[s].busy
       end)
    & (forall i: 0..LANE_DEPTH - 1 do
         i < lane[l].count & lane[l].entry[i].slot = s
         -> slots[s].busy & slots[s].road = lane[l].entry[i].road
       end)
    & (outLane[l].valid & outLane[l].hit.slot = s
       -> slots[s].busy & slots[s].road = outLane[l].hit.road)
  end;
end;

function BusySlots(b: Buffer): 0..SLOT_COUNT;
var count: 0..SLOT_COUNT;
begin
  count := 0;
  for s: Slot do
    if slots[s].busy & slots[s].eventBit = b then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Partition work that still reads buffer b
function BufferInUse(l: Layer; b: Buffer): boolean;
begin
  return (exists s: Slot do slots[s].busy & slots[s].eventBit = b end)
    | (exists i: 0..SLOT_COUNT - 1 do
         i < layer[l].requests.count & layer[l].requests.entry[i].buffer = b
       end)
    | (layer[l].walker.busy & layer[l].walker.road.event % 2 = b);
end;

-- Count layer l as done for slot s, and queue the completion after the last layer
procedure MarkDone(s: Slot; l: Layer);
var entry: DoneRecord;
begin
  assert slots[s].busy & !slots[s].done[l] "done for a slot that does not wait for it";
  slots[s].done[l] := true;
  if forall layerIndex: Layer do slots[s].done[layerIndex] end then
    entry.kind := COMPLETION;
    entry.slot := s;
    entry.road := slots[s].road;
    entry.eventBit := slots[s].eventBit;
    entry.event := slots[s].road.event;
    PushRecord(records, entry);
  end;
end;

-- Start state

startstate "reset"
begin
  for l: Layer do
    layer[l].event := 0;
    for b: Buffer do
      layer[l].buffer[b] := FREE;
      undefine layer[l].held[b];
    end;
    layer[l].requests.count := 0;
    undefine layer[l].requests.entry;
    layer[l].walker.busy := false;
    undefine layer[l].walker.slot;
    undefine layer[l].walker.road;
    undefine layer[l].walker.length;
    undefine layer[l].walker.next;
    layer[l].tokens.count := 0;
    undefine layer[l].tokens.entry;
    layer[l].releases.count := 0;
    undefine layer[l].releases.entry;
    lane[l].count := 0;
    undefine lane[l].entry;
    outLane[l].valid := false;
    undefine outLane[l].hit;
  end;

  roadEvent := 0;
  roadsTaken := 0;
  releaseEvent := 0;
  for b: Buffer do
    for l: Layer do
      closeMask[b][l] := false;
    end;
    roadsClosed[b] := false;
    undefine closedEvent[b];
    inFlight[b] := 0;
  end;

  for s: Slot do
    slots[s].busy := false;
    undefine slots[s].road;
    undefine slots[s].eventBit;
    undefine slots[s].done;
    undefine slots[s].length;
    for l: Layer do
      received[s][l] := 0;
    end;
  end;
  records.count := 0;
  undefine records.entry;
  eventRecordValid := false;
  undefine eventRecord;

  outValid := false;
  outDoneValid := false;
  undefine outDone;

  fitterEvent := 0;
  for e: Event do
    undefine accepted[e];
    completed[e] := 0;
  end;
end;

-- Hit writer of each partition

ruleset l: Layer do
  -- Write and close the next event once its buffer is free
  rule "layer writes and closes its next event"
    layer[l].buffer[layer[l].event % 2] = FREE
  ==>
  var b: Buffer;
  begin
    b := layer[l].event % 2;
    assert !BufferInUse(l, b) "buffer rewritten while a road of its event is in flight";
    layer[l].buffer[b] := CLOSED;
    layer[l].held[b] := layer[l].event;
    layer[l].event := NextEvent(layer[l].event);

    -- Pass the close pulse to the spine
    assert !closeMask[b][l] "second close of one buffer";
    closeMask[b][l] := true;
  end;

  rule "layer takes a release"
    layer[l].releases.count > 0
  ==>
  var b: Buffer;
  begin
    b := layer[l].releases.entry[0];
    PopRelease(layer[l].releases);
    assert layer[l].buffer[b] = CLOSED "release of a buffer that is not closed";
    layer[l].buffer[b] := FREE;
    undefine layer[l].held[b];
  end;
end;

-- Dispatch and walker of each partition

ruleset l: Layer; length: ListLength do
  rule "layer looks up a list"
    !layer[l].walker.busy & layer[l].requests.count > 0
  ==>
  var request: Request;
  begin
    request := layer[l].requests.entry[0];
    PopRequest(layer[l].requests);
    assert layer[l].buffer[request.buffer] = CLOSED
      & layer[l].held[request.buffer] = request.road.event
      "request for a buffer that does not hold its event";

    slots[request.slot].length[l] := length;
    if length = 0 then
      PushToken(layer[l].tokens, request.slot);
    else
      layer[l].walker.busy := true;
      layer[l].walker.slot := request.slot;
      layer[l].walker.road := request.road;
      layer[l].walker.length := length;
      layer[l].walker.next := 0;
    end;
  end;
end;

ruleset l: Layer do
  rule "layer sends a response beat"
    (layer[l].walker.busy | layer[l].tokens.count > 0) & lane[l].count < LANE_DEPTH
  ==>
  var s: Slot;
      hit: Hit;
  begin
    -- Send a token and a hit together when both are ready
    if layer[l].tokens.count > 0 then
      s := layer[l].tokens.entry[0];
      PopToken(layer[l].tokens);

      -- Count an empty list as done on arrival
      MarkDone(s, l);
    end;

    if layer[l].walker.busy then
      hit.slot := layer[l].walker.slot;
      hit.road := layer[l].walker.road;
      hit.position := layer[l].walker.next;
      hit.last := layer[l].walker.next = layer[l].walker.length - 1;
      if hit.last then
        layer[l].walker.busy := false;
        undefine layer[l].walker.slot;
        undefine layer[l].walker.road;
        undefine layer[l].walker.length;
        undefine layer[l].walker.next;
      else
        layer[l].walker.next := layer[l].walker.next + 1;
      end;
      assert slots[hit.slot].busy & !slots[hit.slot].done[l] "hit for a slot that does not wait for it";
      PushHit(lane[l], hit);
    end;
  end;
end;

-- Road input

ruleset s: Slot do
  rule "spine accepts a road"
    RoadInputOpen() & roadsTaken < ROADS_PER_EVENT & !slots[s].busy
  ==>
  var request: Request;
  begin
    slots[s].busy := true;
    slots[s].road.event := roadEvent;
    slots[s].road.index := roadsTaken;
    slots[s].eventBit := roadEvent % 2;
    for l: Layer do
      slots[s].done[l] := false;
      undefine slots[s].length[l];
    end;
    inFlight[roadEvent % 2] := inFlight[roadEvent % 2] + 1;

    -- Send every layer its superstrip in the same cycle
    request.slot := s;
    request.buffer := roadEvent % 2;
    request.road := slots[s].road;
    for l: Layer do
      PushRequest(layer[l].requests, request);
    end;

    roadsTaken := roadsTaken + 1;
  end;
end;

rule "spine accepts the closing road"
  RoadInputOpen()
==>
var b: Buffer;
begin
  b := roadEvent % 2;
  assert !roadsClosed[b] "closing road while the buffer's last event is not released";
  roadsClosed[b] := true;
  closedEvent[b] := roadEvent;

  -- Clear the close mask here, not at release, because the mask of an
  -- unreleased event would otherwise open the road input for event + 2
  for l: Layer do
    closeMask[b][l] := false;
  end;
  accepted[roadEvent] := roadsTaken;
  roadEvent := NextEvent(roadEvent);
  roadsTaken := 0;
end;

-- Release and end of event

ruleset b: Buffer do
  -- Release in event order, so that end-of-event records keep that order.
  -- Wait for the end-of-event register, because events without roads do
  -- not otherwise wait for a stalled fitter and would fill any queue.
  rule "spine releases a buffer"
    roadsClosed[b] & inFlight[b] = 0 & closedEvent[b] = releaseEvent & !eventRecordValid
    & (forall l: Layer do layer[l].releases.count < RELEASE_DEPTH end)
  ==>
  var doneRecord: DoneRecord;
  begin
    doneRecord.kind := END_OF_EVENT;
    undefine doneRecord.slot;
    undefine doneRecord.road;
    doneRecord.eventBit := b;
    doneRecord.event := closedEvent[b];
    eventRecordValid := true;
    eventRecord := doneRecord;

    for l: Layer do
      PushRelease(layer[l].releases, b);
    end;
    roadsClosed[b] := false;
    undefine closedEvent[b];
    releaseEvent := NextEvent(releaseEvent);
  end;
end;

-- Output register

rule "spine loads the output register"
  !outValid & (eventRecordValid | records.count > 0 | exists l: Layer do lane[l].count > 0 end)
==>
begin
  -- Take the record first, since completions queued below belong to a later beat
  outDoneValid := eventRecordValid | records.count > 0;
  if eventRecordValid then
    outDone := eventRecord;
    eventRecordValid := false;
    undefine eventRecord;
  elsif records.count > 0 then
    outDone := records.entry[0];
    PopRecord(records);
  else
    undefine outDone;
  end;

  for l: Layer do
    outLane[l].valid := lane[l].count > 0;
    if outLane[l].valid then
      outLane[l].hit := lane[l].entry[0];
      PopHit(lane[l]);

      -- A layer is done when its last hit enters this register
      if outLane[l].hit.last then
        MarkDone(outLane[l].hit.slot, l);
      end;
    else
      undefine outLane[l].hit;
    end;
  end;

  outValid := true;
end;

-- Fitter, which may stall any number of cycles

rule "fitter takes a beat"
  outValid
==>
var s: Slot;
    e: Event;
begin
  -- Check each hit against the road that holds its slot
  for l: Layer do
    if outLane[l].valid then
      s := outLane[l].hit.slot;
      assert slots[s].busy & slots[s].road = outLane[l].hit.road
        "hit attributed to the wrong road";
      assert received[s][l] = outLane[l].hit.position
        "hit lost, repeated or out of order";
      received[s][l] := received[s][l] + 1;
      assert !(outDoneValid & outDone.kind = COMPLETION & outDone.slot = s)
        "completion shares a beat with a hit of its slot";
    end;
  end;

  if outDoneValid & outDone.kind = COMPLETION then
    s := outDone.slot;
    assert slots[s].busy & slots[s].road = outDone.road
      & slots[s].eventBit = outDone.eventBit
      "completion for the wrong road or event";
    assert forall l: Layer do received[s][l] = slots[s].length[l] end
      "completion before every hit of its road";

    -- Free the slot
    completed[outDone.event] := completed[outDone.event] + 1;
    inFlight[slots[s].eventBit] := inFlight[slots[s].eventBit] - 1;
    slots[s].busy := false;
    undefine slots[s].road;
    undefine slots[s].eventBit;
    undefine slots[s].done;
    undefine slots[s].length;
    for l: Layer do
      received[s][l] := 0;
    end;
  end;

  if outDoneValid & outDone.kind = END_OF_EVENT then
    e := outDone.event;
    assert e = fitterEvent "end-of-event records out of event order";
    assert outDone.eventBit = e % 2 "end-of-event record with the wrong event bit";
    assert completed[e] = accepted[e] "end of event before all its completions";
    completed[e] := 0;
    undefine accepted[e];
    fitterEvent := NextEvent(fitterEvent);
  end;

  outValid := false;
  for l: Layer do
    outLane[l].valid := false;
    undefine outLane[l].hit;
  end;
  outDoneValid := false;
  undefine outDone;
end;

-- Invariants

invariant "slot held by one road"
  forall s: Slot do SlotMessagesMatch(s) end;

invariant "completion follows every hit of its slot"
  (forall i: 0..RECORD_DEPTH - 1 do
     i < records.count & records.entry[i].kind = COMPLETION
     -> !HitsBehind(records.entry[i].slot)
   end)
  & (outDoneValid & outDone.kind = COMPLETION
     -> !HitsBehind(outDone.slot) & !HitInOutput(outDone.slot));

invariant "slots in flight counted per buffer"
  forall b: Buffer do inFlight[b] = BusySlots(b) end;

liveness "every started event can drain"
  !roadsClosed[0] & !roadsClosed[1] & !outValid & records.count = 0 & !eventRecordValid
  & (forall s: Slot do !slots[s].busy end)
  & (forall l: Layer do
       layer[l].releases.count = 0 & lane[l].count = 0
     end);
