-- Nador-L1D L2 channels

const
  LINES : 3;
  WAYS : 2;
  ENTRIES : 2;
  CHUNKS : 2;
  CREDITS : 2;

  -- Rules that a variant switches off
  VICTIM_WAIT : true;
  REQUEST_AFTER_VICTIM : true;

type
  Line : scalarset(LINES);
  Way : scalarset(WAYS);
  Entry : scalarset(ENTRIES);
  Chunk : 0..CHUNKS-1;
  ChunkCount : 0..CHUNKS;
  Slot : 0..CREDITS-1;
  CreditCount : 0..CREDITS;
  Value : 0..1;
  LineData : array [Chunk] of Value;

  WayState : record
    valid : boolean;
    pending : boolean;
    line : Line;
    dirty : boolean;
  end;

  Phase : enum { FREE, VICTIM, REQUEST, OFFERED, FILL };

  MissEntry : record
    phase : Phase;
    line : Line;
    way : Way;
    arrived : array [Chunk] of boolean;
  end;

  -- hold one eviction buffer line, read from the banks chunk by chunk
  Eviction : record
    busy : boolean;
    line : Line;
    way : Way;
    entry : Entry;
    isClean : boolean;
    read : ChunkCount;
    sent : ChunkCount;
    data : LineData;
  end;

  Beat : record
    line : Line;
    chunk : Chunk;
    data : Value;
  end;

  FillBeat : record
    id : Entry;
    chunk : Chunk;
    data : Value;
  end;

var
  ways : array [Way] of WayState;
  banks : array [Way] of LineData;
  entries : array [Entry] of MissEntry;
  eviction : Eviction;
  writeBack : record valid : boolean; beat : Beat; end;
  request : record valid : boolean; line : Line; id : Entry; end;
  fillBuffer : array [Slot] of FillBeat;
  fillCount : CreditCount;
  fillOwner : Entry;

  l2Memory : array [Line] of LineData;
  l2Credits : CreditCount;
  l2Accepted : array [Entry] of record valid : boolean; line : Line; sent : array [Chunk] of boolean; end;
  l2Current : Entry;
  l2WriteBackLine : Line;
  l2WriteBackNext : Chunk;

  newest : array [Line] of LineData;

-- Find lines in the ways, entries and write-back path

function holds(l : Line) : boolean;
begin
  for w : Way do
    if (ways[w].valid | ways[w].pending) & ways[w].line = l then
      return true;
    end;
  end;
  return false;
end;

function requested(l : Line) : boolean;
begin
  for e : Entry do
    if entries[e].phase != FREE & entries[e].line = l then
      return true;
    end;
  end;
  return false;
end;

function writingBack(l : Line) : boolean;
begin
  return (eviction.busy & eviction.line = l) | (writeBack.valid & writeBack.beat.line = l);
end;

function fillInProgress() : boolean;
begin
  if isundefined(fillOwner) then
    return false;
  end;
  return true;
end;

-- Find the value of a chunk that still waits for write-back
function inFlight(l : Line; c : Chunk) : Value;
begin
  if writeBack.valid & writeBack.beat.line = l & writeBack.beat.chunk = c then
    return writeBack.beat.data;
  end;
  if eviction.busy & eviction.line = l & c >= eviction.sent then
    if c < eviction.read then
      return eviction.data[c];
    else
      return banks[eviction.way][c];
    end;
  end;
  return l2Memory[l][c];
end;

-- Start empty

startstate
begin
  for w : Way do
    ways[w].valid := false;
    ways[w].pending := false;
    undefine ways[w].line;
    undefine ways[w].dirty;
    for c : Chunk do
      banks[w][c] := 0;
    end;
  end;
  for e : Entry do
    entries[e].phase := FREE;
    undefine entries[e].line;
    undefine entries[e].way;
    undefine entries[e].arrived;
    l2Accepted[e].valid := false;
    undefine l2Accepted[e].line;
    undefine l2Accepted[e].sent;
  end;
  eviction.busy := false;
  undefine eviction.line;
  undefine eviction.way;
  undefine eviction.entry;
  undefine eviction.isClean;
  undefine eviction.read;
  undefine eviction.sent;
  undefine eviction.data;
  writeBack.valid := false;
  undefine writeBack.beat;
  request.valid := false;
  undefine request.line;
  undefine request.id;
  undefine fillBuffer;
  fillCount := 0;
  undefine fillOwner;
  for l : Line do
    for c : Chunk do
      l2Memory[l][c] := 0;
      newest[l][c] := 0;
    end;
  end;
  l2Credits := CREDITS;
  undefine l2Current;
  undefine l2WriteBackLine;
  l2WriteBackNext := 0;
end;

-- Store to a valid line

ruleset w : Way; c : Chunk do
  rule "store hit"
    ways[w].valid
  ==>
  begin
    ways[w].dirty := true;
    banks[w][c] := 1 - banks[w][c];
    newest[ways[w].line][c] := banks[w][c];
  end;
end;

-- Allocate an entry and a victim way on a miss

ruleset l : Line; e : Entry; w : Way do
  rule "miss"
    entries[e].phase = FREE
    & !holds(l)
    & !requested(l)
    & (!VICTIM_WAIT | !writingBack(l))
    & !ways[w].pending
    & !(eviction.busy & eviction.way = w & eviction.read < CHUNKS)
    & !(ways[w].valid & ways[w].dirty & eviction.busy)
  ==>
  begin
    entries[e].line := l;
    entries[e].way := w;
    for c : Chunk do
      entries[e].arrived[c] := false;
    end;

    if ways[w].valid & ways[w].dirty then
      eviction.busy := true;
      eviction.line := ways[w].line;
      eviction.way := w;
      eviction.entry := e;
      eviction.isClean := false;
      eviction.read := 0;
      eviction.sent := 0;
      entries[e].phase := VICTIM;
    else
      entries[e].phase := REQUEST;
    end;

    ways[w].valid := false;
    ways[w].pending := true;
    ways[w].line := l;
    undefine ways[w].dirty;
  end;
end;

-- Clean a dirty way

ruleset w : Way do
  rule "clean"
    ways[w].valid & ways[w].dirty & !eviction.busy
  ==>
  begin
    eviction.busy := true;
    eviction.line := ways[w].line;
    eviction.way := w;
    undefine eviction.entry;
    eviction.isClean := true;
    eviction.read := 0;
    eviction.sent := 0;
    ways[w].dirty := false;
  end;
end;

-- Read the victim straight to the write-back register or into the buffer

rule "victim read"
  eviction.busy & eviction.read < CHUNKS
==>
var
  value : Value;
begin
  value := banks[eviction.way][eviction.read];
  if !writeBack.valid & eviction.sent = eviction.read then
    writeBack.valid := true;
    writeBack.beat.line := eviction.line;
    writeBack.beat.chunk := eviction.read;
    writeBack.beat.data := value;
    eviction.sent := eviction.sent + 1;
  else
    eviction.data[eviction.read] := value;
  end;
  eviction.read := eviction.read + 1;

  if eviction.read = CHUNKS & !eviction.isClean then
    entries[eviction.entry].phase := REQUEST;
  end;
end;

-- Load the write-back register from the buffer

rule "write-back load"
  eviction.busy & !writeBack.valid & eviction.sent < eviction.read
==>
begin
  writeBack.valid := true;
  writeBack.beat.line := eviction.line;
  writeBack.beat.chunk := eviction.sent;
  writeBack.beat.data := eviction.data[eviction.sent];
  undefine eviction.data[eviction.sent];
  eviction.sent := eviction.sent + 1;
end;

-- Offer the miss request

ruleset e : Entry do
  rule "miss request"
    !request.valid
    & (entries[e].phase = REQUEST | (!REQUEST_AFTER_VICTIM & entries[e].phase = VICTIM))
  ==>
  begin
    request.valid := true;
    request.line := entries[e].line;
    request.id := e;
    if entries[e].phase = REQUEST then
      entries[e].phase := OFFERED;
    else
      entries[e].phase := FILL;
    end;
  end;
end;

-- Take the miss request at L2

rule "L2 accepts request"
  request.valid
==>
begin
  assert !l2Accepted[request.id].valid "entry ID reused before its fill completed";
  assert !writingBack(request.line) "miss request overtakes the write-back of its line";
  l2Accepted[request.id].valid := true;
  l2Accepted[request.id].line := request.line;
  for c : Chunk do
    l2Accepted[request.id].sent[c] := false;
  end;
  if entries[request.id].phase = OFFERED then
    entries[request.id].phase := FILL;
  end;
  request.valid := false;
  undefine request.line;
  undefine request.id;
end;

-- Take a write-back beat at L2

rule "L2 accepts write-back"
  writeBack.valid
==>
var
  line : Line;
  chunk : Chunk;
begin
  line := writeBack.beat.line;
  chunk := writeBack.beat.chunk;
  assert chunk = l2WriteBackNext "write-back beat out of order";
  if chunk != 0 then
    assert l2WriteBackLine = line "write-back lines interleaved";
  end;
  l2Memory[line][chunk] := writeBack.beat.data;
  l2WriteBackLine := line;
  if chunk = CHUNKS-1 then
    l2WriteBackNext := 0;
    undefine l2WriteBackLine;
  else
    l2WriteBackNext := chunk + 1;
  end;
  writeBack.valid := false;
  undefine writeBack.beat;

  if chunk = CHUNKS-1 & eviction.busy & eviction.line = line & eviction.sent = CHUNKS then
    eviction.busy := false;
    undefine eviction.line;
    undefine eviction.way;
    undefine eviction.entry;
    undefine eviction.isClean;
    undefine eviction.read;
    undefine eviction.sent;
    undefine eviction.data;
  end;
end;

-- Send a fill beat under a credit, one line at a time

ruleset e : Entry; c : Chunk do
  rule "L2 sends beat"
    l2Credits > 0
    & l2Accepted[e].valid
    & !l2Accepted[e].sent[c]
    & (isundefined(l2Current) | l2Current = e)
  ==>
  var
    done : boolean;
  begin
    assert fillCount < CREDITS "fill beat without a free fill buffer slot";
    fillBuffer[fillCount].id := e;
    fillBuffer[fillCount].chunk := c;
    fillBuffer[fillCount].data := l2Memory[l2Accepted[e].line][c];
    fillCount := fillCount + 1;
    l2Credits := l2Credits - 1;
    l2Accepted[e].sent[c] := true;
    l2Current := e;

    done := true;
    for k : Chunk do
      if !l2Accepted[e].sent[k] then
        done := false;
      end;
    end;
    if done then
      l2Accepted[e].valid := false;
      undefine l2Accepted[e].line;
      undefine l2Accepted[e].sent;
      undefine l2Current;
    end;
  end;
end;

-- Write a fill beat and return its credit

rule "fill write"
  fillCount > 0
==>
var
  id : Entry;
  chunk : Chunk;
  way : Way;
  complete : boolean;
begin
  id := fillBuffer[0].id;
  chunk := fillBuffer[0].chunk;
  assert entries[id].phase = FILL "fill beat for an entry that expects none";
  assert !entries[id].arrived[chunk] "second fill beat for one chunk";
  if fillInProgress() then
    assert fillOwner = id "fill beats of two lines interleaved";
  end;
  way := entries[id].way;
  assert !(eviction.busy & eviction.way = way & eviction.read <= chunk) "fill overwrites a victim chunk before it was read";

  banks[way][chunk] := fillBuffer[0].data;
  entries[id].arrived[chunk] := true;
  fillOwner := id;

  for s : Slot do
    if s < CREDITS-1 then
      fillBuffer[s] := fillBuffer[s+1];
    end;
  end;
  undefine fillBuffer[CREDITS-1];
  fillCount := fillCount - 1;
  l2Credits := l2Credits + 1;

  complete := true;
  for c : Chunk do
    if !entries[id].arrived[c] then
      complete := false;
    end;
  end;
  if complete then
    ways[way].pending := false;
    ways[way].valid := true;
    ways[way].dirty := false;
    entries[id].phase := FREE;
    undefine entries[id].line;
    undefine entries[id].way;
    undefine entries[id].arrived;
    undefine fillOwner;
  end;
end;

-- Check ownership

invariant "one way per line"
  forall a : Way do forall b : Way do
    (a != b & (ways[a].valid | ways[a].pending) & (ways[b].valid | ways[b].pending))
    -> ways[a].line != ways[b].line
  end end;

invariant "dirty line is never requested"
  forall w : Way do
    (ways[w].valid & ways[w].dirty) -> !requested(ways[w].line)
  end;

invariant "credits are conserved"
  l2Credits + fillCount = CREDITS;

-- Check that the newest value of every chunk has one holder

invariant "cache and L2 agree"
  forall l : Line do forall c : Chunk do
    exists w : Way do ways[w].valid & ways[w].line = l & ways[w].dirty end
    | inFlight(l, c) = newest[l][c]
  end end;

invariant "a cached line holds the newest data"
  forall w : Way do forall c : Chunk do
    ways[w].valid -> banks[w][c] = newest[ways[w].line][c]
  end end;

-- Check for deadlock

liveness "channels drain"
  request.valid = false
  & fillCount = 0
  & !eviction.busy
  & !writeBack.valid
  & forall e : Entry do entries[e].phase = FREE end;
