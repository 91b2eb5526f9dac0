-- Partition table pipeline

-- Sizes scaled from 256 words, 512 hits, a count limit of 127, 127 uses and
-- a quota of 4 words a use. The quota sweeps a table in half the uses
-- before a tag repeats, as at full size. Hits go to superstrips 0 to 2, so
-- that word 0 takes two lists and word 1 one.
const
  WORD_COUNT: 2;
  LANE_COUNT: 2;
  SUPERSTRIP_COUNT: 3;
  HIT_LIMIT: 2;
  COUNT_LIMIT: 1;
  USE_COUNT: 2;
  DEAD: 2;
  SCRUB_QUOTA: 2;

type
  Buffer: 0..1;
  WordIndex: 0..WORD_COUNT-1;
  LaneIndex: 0..LANE_COUNT-1;
  Superstrip: 0..SUPERSTRIP_COUNT-1;
  HitIndex: 0..HIT_LIMIT-1;
  HitTotal: 0..HIT_LIMIT;
  Tag: 0..DEAD;
  Use: 0..USE_COUNT-1;
  ListCount: 1..COUNT_LIMIT;

  -- Fields of a dead or stale lane are left undefined: no use matches them
  Lane: record
    tag: Tag;
    tail: HitIndex;
    head: HitIndex;
    count: ListCount;
  end;

  Word: array [LaneIndex] of Lane;

  BufferState: enum {FREE, WRITING, CLOSED};

  Stage: record
    valid: boolean;
    buffer: Buffer;
    superstrip: Superstrip;
    index: HitIndex;
    data: Word;
  end;

  Scrub: record
    valid: boolean;
    buffer: Buffer;
    word: WordIndex;
    due: boolean;
    data: Word;
  end;

  Lookup: record
    valid: boolean;
    buffer: Buffer;
  end;

var
  initWord: 0..WORD_COUNT;

  -- tables and the link field of the hit banks
  table: array [Buffer] of array [WordIndex] of Word;
  link: array [Buffer] of array [HitIndex] of HitIndex;
  use: array [Buffer] of Use;
  state: array [Buffer] of BufferState;

  -- hit writer
  writeBuffer: Buffer;
  hitIndex: HitTotal;
  closing: boolean;
  readStage: Stage;
  wordStage: Stage;
  modifiedStage: Stage;

  -- scrubber and release
  scrub: Scrub;
  scrubPointer: array [Buffer] of WordIndex;
  scrubbed: array [Buffer] of 0..SCRUB_QUOTA;
  releasePending: array [Buffer] of boolean;

  -- list lookups
  lookup: Lookup;

  -- reference lists, model only
  reference: array [Buffer] of array [HitIndex] of Superstrip;
  stored: array [Buffer] of HitTotal;

-- Table and list functions

function WordOf(s: Superstrip): WordIndex;
begin
  return s / LANE_COUNT;
end;

function LaneOf(s: Superstrip): LaneIndex;
begin
  return s % LANE_COUNT;
end;

function Initialized(): boolean;
begin
  return initWord = WORD_COUNT;
end;

function PipelineEmpty(): boolean;
begin
  return !readStage.valid & !wordStage.valid & !modifiedStage.valid;
end;

procedure ClearStage(var stage: Stage);
begin
  stage.valid := false;
  undefine stage.buffer;
  undefine stage.superstrip;
  undefine stage.index;
  undefine stage.data;
end;

procedure MakeDead(var lane: Lane);
begin
  lane.tag := DEAD;
  undefine lane.tail;
  undefine lane.head;
  undefine lane.count;
end;

-- Scrub only a closed table, and stop once a pending release has its quota
function ScrubAllowed(b: Buffer): boolean;
begin
  return state[b] = CLOSED & !(releasePending[b] & scrubbed[b] = SCRUB_QUOTA);
end;

-- Walk the list of superstrip s in buffer b and compare it with the reference
function ListMatches(b: Buffer; s: Superstrip): boolean;
var lane: Lane;
    position: HitIndex;
    candidate: -1..HIT_LIMIT;
    walked: 0..HIT_LIMIT;
    finished: boolean;
begin
  lane := table[b][WordOf(s)][LaneOf(s)];
  candidate := stored[b];
  walked := 0;

  -- Find the newest hit of s
  candidate := candidate - 1;
  while candidate >= 0 & reference[b][candidate] != s do
    candidate := candidate - 1;
  end;

  if lane.tag != use[b] then
    return candidate < 0;
  end;
  if isundefined(lane.tail) | candidate < 0 then
    return false;
  end;

  -- Follow the links from the tail and match every hit, newest first
  position := lane.tail;
  finished := false;
  while !finished do
    if candidate < 0 then
      return false;
    end;
    if position != candidate then
      return false;
    end;
    walked := walked + 1;

    candidate := candidate - 1;
    while candidate >= 0 & reference[b][candidate] != s do
      candidate := candidate - 1;
    end;

    if position = lane.head then
      finished := true;
    elsif link[b][position] >= position then
      return false;
    else
      position := link[b][position];
    end;
  end;

  return candidate < 0 & lane.count = (walked < COUNT_LIMIT ? walked : COUNT_LIMIT);
end;

-- Lanes that are neither live nor dead are rewritten dead
function Scrubbed(data: Word; current: Use): Word;
var result: Word;
begin
  result := data;
  for k: LaneIndex do
    if result[k].tag != current & result[k].tag != DEAD then
      MakeDead(result[k]);
    end;
  end;
  return result;
end;

-- Modify the lane of a hit and write its link into the bank
procedure AppendHit(var stage: Stage);
var lane: Lane;
    previous: HitIndex;
begin
  lane := stage.data[LaneOf(stage.superstrip)];
  if lane.tag = use[stage.buffer] then
    assert !isundefined(lane.tail) "writer appends to a stale lane";
    previous := lane.tail;
    lane.tail := stage.index;
    lane.count := lane.count < COUNT_LIMIT ? lane.count + 1 : COUNT_LIMIT;
  else
    previous := stage.index;
    lane.tag := use[stage.buffer];
    lane.head := stage.index;
    lane.tail := stage.index;
    lane.count := 1;
  end;
  stage.data[LaneOf(stage.superstrip)] := lane;
  link[stage.buffer][stage.index] := previous;
end;

function SameWord(first: Word; second: Word): boolean;
begin
  return forall k: LaneIndex do
    first[k].tag = second[k].tag
    & isundefined(first[k].tail) = isundefined(second[k].tail)
    & (isundefined(first[k].tail)
       | (first[k].tail = second[k].tail & first[k].head = second[k].head
          & first[k].count = second[k].count))
  end;
end;

-- One clock edge after initialization
procedure Edge(even: boolean; linkWord: 0..SUPERSTRIP_COUNT + 1; newLookup: 0..2;
               release: 0..2);
var old: Stage;
    portBusy: array [Buffer] of boolean;
    s: Superstrip;
    b: Buffer;
begin
  for t: Buffer do
    portBusy[t] := false;
  end;

  -- Release a buffer once its scrub quota is met and no scrub is in flight
  for t: Buffer do
    if releasePending[t] & scrubbed[t] = SCRUB_QUOTA & !(scrub.valid & scrub.buffer = t) then
      releasePending[t] := false;
      state[t] := FREE;
      scrubbed[t] := 0;

      -- Forget the event, so that a stale lane shows as undefined
      for w: WordIndex do
        for k: LaneIndex do
          if table[t][w][k].tag = use[t] then
            undefine table[t][w][k].tail;
            undefine table[t][w][k].head;
            undefine table[t][w][k].count;
          end;
        end;
      end;
      undefine link[t];
      undefine reference[t];
      undefine stored[t];
      use[t] := (use[t] + 1) % USE_COUNT;
    end;
  end;

  if release != 0 then
    releasePending[release - 1] := true;
  end;

  -- Writer at an odd edge: write the modified word, register the read word
  if !even then
    if modifiedStage.valid then
      b := modifiedStage.buffer;
      assert state[b] = WRITING & !(scrub.valid & scrub.buffer = b)
        & !(lookup.valid & lookup.buffer = b)
        "writer touches a table it does not own";
      table[b][WordOf(modifiedStage.superstrip)] := modifiedStage.data;
      portBusy[b] := true;
    end;

    old := modifiedStage;
    ClearStage(modifiedStage);
    if readStage.valid then
      wordStage := readStage;

      -- Forward the pending word of the same word of the same buffer
      if old.valid & old.buffer = readStage.buffer
         & WordOf(old.superstrip) = WordOf(readStage.superstrip) then
        wordStage.data := old.data;
      end;
      ClearStage(readStage);
    end;
  end;

  -- Writer at an even edge: modify the word, read for the next hit
  if even then
    if wordStage.valid then
      modifiedStage := wordStage;
      AppendHit(modifiedStage);
      ClearStage(wordStage);
    end;

    if linkWord != 0 & state[writeBuffer] = FREE then
      b := writeBuffer;
      assert !(scrub.valid & scrub.buffer = b) & !(lookup.valid & lookup.buffer = b)
        "writer starts on a table it does not own";
      state[b] := WRITING;
      hitIndex := 0;
      stored[b] := 0;
    end;

    if linkWord >= 1 & linkWord <= SUPERSTRIP_COUNT then
      s := linkWord - 1;
      b := writeBuffer;

      -- Drop a hit beyond the limit
      if hitIndex < HIT_LIMIT then
        readStage.valid := true;
        readStage.buffer := b;
        readStage.superstrip := s;
        readStage.index := hitIndex;
        readStage.data := table[b][WordOf(s)];
        portBusy[b] := true;
        reference[b][hitIndex] := s;
        hitIndex := hitIndex + 1;
        stored[b] := hitIndex;
      end;
    end;

    if linkWord = SUPERSTRIP_COUNT + 1 then
      closing := true;
    end;
  end;

  -- Close the event after its last table write
  if closing & PipelineEmpty() then
    assert forall t: Superstrip do ListMatches(writeBuffer, t) end
      "closed lists differ from the hits written";
    state[writeBuffer] := CLOSED;
    writeBuffer := 1 - writeBuffer;
    hitIndex := 0;
    closing := false;
  end;

  -- Scrub write, which wins over a lookup in the same cycle
  if scrub.valid & scrub.due then
    b := scrub.buffer;
    assert state[b] = CLOSED "scrub writes a table it does not own";
    assert SameWord(table[b][scrub.word], scrub.data) "scrub overwrites a newer word";
    table[b][scrub.word] := Scrubbed(scrub.data, use[b]);
    portBusy[b] := true;
    scrubbed[b] := scrubbed[b] < SCRUB_QUOTA ? scrubbed[b] + 1 : SCRUB_QUOTA;
    scrub.valid := false;
    undefine scrub.buffer;
    undefine scrub.word;
    undefine scrub.due;
    undefine scrub.data;
  elsif scrub.valid then
    scrub.due := true;
  end;

  -- Lookup, which waits while the scrubber writes its table
  if newLookup != 0 & !lookup.valid then
    if state[newLookup - 1] = CLOSED & !releasePending[newLookup - 1] then
      lookup.valid := true;
      lookup.buffer := newLookup - 1;
    end;
  end;
  if lookup.valid then
    if !portBusy[lookup.buffer] then
      assert state[lookup.buffer] = CLOSED "lookup on a table that is not closed";
      assert forall t: Superstrip do ListMatches(lookup.buffer, t) end
        "lookup returns a list that differs from the hits written";
      portBusy[lookup.buffer] := true;
      lookup.valid := false;
      undefine lookup.buffer;
    end;
  end;

  -- Scrub read in an idle cycle of a closed table, the writer's next table first
  if !scrub.valid then
    for choice: 0..1 do
      b := choice = 0 ? writeBuffer : 1 - writeBuffer;
      if !scrub.valid & !portBusy[b] & ScrubAllowed(b) then
        scrub.valid := true;
        scrub.buffer := b;
        scrub.word := scrubPointer[b];
        scrub.due := false;
        scrub.data := table[b][scrubPointer[b]];
        scrubPointer[b] := (scrubPointer[b] + 1) % WORD_COUNT;
      end;
    end;
  end;

end;

-- Start state

startstate "reset"
begin
  initWord := 0;
  undefine table;
  undefine link;
  for b: Buffer do
    use[b] := 0;
    state[b] := FREE;
    scrubPointer[b] := 0;
    scrubbed[b] := 0;
    releasePending[b] := false;
    undefine stored[b];
  end;
  undefine reference;

  writeBuffer := 0;
  hitIndex := 0;
  closing := false;
  ClearStage(readStage);
  ClearStage(wordStage);
  ClearStage(modifiedStage);

  scrub.valid := false;
  undefine scrub.buffer;
  undefine scrub.word;
  undefine scrub.due;
  undefine scrub.data;

  lookup.valid := false;
  undefine lookup.buffer;
end;

-- Initialize one word of both tables per edge
rule "initialization"
  !Initialized()
==>
begin
  for k: LaneIndex do
    MakeDead(table[0][initWord][k]);
    MakeDead(table[1][initWord][k]);
  end;
  initWord := initWord + 1;
end;

-- One issue slot, an even and an odd clock edge. Inputs: the link word (0
-- none, 1 to 3 a hit on superstrip linkWord - 1, 4 end of event), the edge
-- and table of a new lookup, and the table of a release pulse (0 none, else
-- buffer + 1).
ruleset linkWord: 0..SUPERSTRIP_COUNT + 1;
        lookupEdge: 0..1;
        newLookup: 0..2;
        release: 0..2 do
  rule "issue slot"
    Initialized()

    -- Link words only when the writer can take them
    & (linkWord = 0 | (!closing & state[writeBuffer] != CLOSED))

    -- Lookups one at a time, on a closed table that is not being released
    & (newLookup = 0
       | (!lookup.valid & state[newLookup - 1] = CLOSED & !releasePending[newLookup - 1]))
    & (newLookup != 0 | lookupEdge = 0)

    -- The spine releases a closed buffer once its lookups are done
    & (release = 0
       | (state[release - 1] = CLOSED & !releasePending[release - 1]
          & !(lookup.valid & lookup.buffer = release - 1)
          & newLookup != release))
  ==>
  begin
    Edge(true, linkWord, lookupEdge = 0 ? newLookup : 0, release);
    Edge(false, 0, lookupEdge = 1 ? newLookup : 0, 0);
  end;
end;

-- Invariants

invariant "no stale lane carries the current use"
  Initialized() ->
  forall b: Buffer do forall w: WordIndex do forall k: LaneIndex do
    table[b][w][k].tag = use[b] -> !isundefined(table[b][w][k].tail)
  end end end;

invariant "writer owns its table alone"
  forall b: Buffer do
    state[b] = WRITING ->
      !(scrub.valid & scrub.buffer = b) & !(lookup.valid & lookup.buffer = b)
  end;

invariant "pipeline holds only the writing table"
  (readStage.valid -> state[readStage.buffer] = WRITING)
  & (wordStage.valid -> state[wordStage.buffer] = WRITING)
  & (modifiedStage.valid -> state[modifiedStage.buffer] = WRITING);

liveness "releases and closes complete"
  !releasePending[0] & !releasePending[1] & !closing;
