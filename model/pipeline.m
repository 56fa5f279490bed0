-- Nador-L1D pipeline

const
  WAYS : 2;
  LINES : 3;
  WORDS : 2;
  ENTRIES : 1;
  HELD_SLOTS : 1;
  DIRTY_SLOTS : 1;
  REQUESTS : 3;
  QUEUE : 3;

  -- Rules that a variant switches off, putting the earlier rule back
  CHUNK_STATE_AT_BANK_READ : true;
  STORE_WAITS_FOR_HELD_LOAD : true;
  REQUEST_QUEUE : true;
  CONFIG_DRAIN : true;
  ORDER_ACROSS_PORTS : true;
  DIRTY_EXCLUSION : true;

type
  Port : 0..1;
  Way : scalarset(WAYS);
  Line : scalarset(LINES);
  Word : 0..WORDS-1;
  WordCount : 0..WORDS;
  Entry : scalarset(ENTRIES);
  Seq : 0..REQUESTS-1;
  SeqCount : 0..REQUESTS;
  Value : 0..REQUESTS;
  QueueIndex : 0..QUEUE-1;
  QueueCount : 0..QUEUE;
  HeldIndex : 0..HELD_SLOTS-1;
  DirtyIndex : 0..DIRTY_SLOTS-1;
  DirtyCount : 0..DIRTY_SLOTS;
  EntryCount : 0..ENTRIES;
  WriterIndex : 1..3;

  Op : enum { LOAD, STORE, CONFIG };
  Status : enum { IDLE, QUEUED, HELD, ANSWERED };

  Request : record
    status : Status;
    op : Op;
    port : Port;
    line : Line;
    word : Word;
    way : Way;
    expect : Value;
    waitEntry : Entry;
    counted : boolean;
  end;

  Stage : record
    valid : boolean;
    seq : Seq;
    replay : boolean;
    entry : Entry;
    entryWay : Way;
    arrived : boolean;
    bank : array [Way] of Value;
    hit : boolean;
    way : Way;
    data : Value;
  end;

  PortState : record
    queue : array [QueueIndex] of Seq;
    count : QueueCount;
    issue : QueueCount;
    replay : Seq;
    retry : Seq;
    lost : boolean;
    rd : Stage;
    se : Stage;
    rs : Stage;
  end;

  WayState : record
    valid : boolean;
    pending : boolean;
    dirty : boolean;
    line : Line;
  end;
  Row : array [Way] of WayState;

  EntryState : enum { FREE, ALLOCATE, EVICT, REQUEST, FILL, COMPLETE, DONE };

  HeldLoad : record
    valid : boolean;
    seq : Seq;
    ready : boolean;
    busy : boolean;
  end;

  MissEntry : record
    state : EntryState;
    line : Line;
    way : Way;
    arrived : array [Word] of boolean;
    sent : array [Word] of boolean;
    held : array [HeldIndex] of HeldLoad;
    stores : SeqCount;
    writeBack : boolean;
    victim : Line;
    inWriter : boolean;
  end;

  WriterOp : enum { DIRTY, FILL_STATE, ALLOCATION, CONFIGURE };

  WriterStage : record
    valid : boolean;
    op : WriterOp;
    way : Way;
    entry : Entry;
    writeBack : boolean;
    line : Line;
  end;

  Beat : enum { NO_BEAT, BEAT_0, BEAT_1 };

var
  requests : array [Seq] of Request;
  accepted : SeqCount;
  acceptedNow : array [Port] of boolean;
  ports : array [Port] of PortState;
  row : Row;
  banks : array [Way] of array [Word] of Value;
  entries : array [Entry] of MissEntry;
  writer : array [WriterIndex] of WriterStage;
  writerRow : Row;
  dirtyQueue : array [DirtyIndex] of Way;
  dirtyCount : DirtyCount;
  fill : record valid : boolean; entry : Entry; word : Word; data : Value; end;
  l2Queue : array [0..ENTRIES-1] of Entry;
  l2Count : EntryCount;
  evict : record
    busy : boolean;
    line : Line;
    way : Way;
    entry : Entry;
    config : boolean;
    read : WordCount;
    data : array [Word] of Value;
  end;
  config : record active : boolean; pending : boolean; end;
  l2Memory : array [Line] of array [Word] of Value;
  newest : array [Line] of array [Word] of Value;
  performed : array [Line] of array [Word] of Value;

-- Clear and test stages and entries

procedure clearStage(var s : Stage);
begin
  s.valid := false;
  undefine s.seq;
  undefine s.replay;
  undefine s.entry;
  undefine s.entryWay;
  undefine s.arrived;
  undefine s.bank;
  undefine s.hit;
  undefine s.way;
  undefine s.data;
end;

procedure clearEntry(e : Entry);
begin
  entries[e].state := FREE;
  undefine entries[e].line;
  undefine entries[e].way;
  undefine entries[e].arrived;
  undefine entries[e].sent;
  for h : HeldIndex do
    entries[e].held[h].valid := false;
    undefine entries[e].held[h].seq;
    undefine entries[e].held[h].ready;
    undefine entries[e].held[h].busy;
  end;
  entries[e].stores := 0;
  entries[e].writeBack := false;
  undefine entries[e].victim;
  entries[e].inWriter := false;
end;

procedure clearWriter(i : WriterIndex);
begin
  writer[i].valid := false;
  undefine writer[i].op;
  undefine writer[i].way;
  undefine writer[i].entry;
  undefine writer[i].writeBack;
  undefine writer[i].line;
end;

function isLoad(s : Seq) : boolean;
begin
  return requests[s].op = LOAD;
end;

function isStore(s : Seq) : boolean;
begin
  return requests[s].op = STORE;
end;

function sameWord(a : Seq; b : Seq) : boolean;
begin
  return requests[a].op != CONFIG & requests[b].op != CONFIG
    & requests[a].line = requests[b].line & requests[a].word = requests[b].word;
end;

function conflict(a : Seq; b : Seq) : boolean;
begin
  return sameWord(a, b) & (isStore(a) | isStore(b));
end;

function hasEntry(l : Line) : boolean;
begin
  for e : Entry do
    if entries[e].state != FREE & entries[e].line = l then
      return true;
    end;
  end;
  return false;
end;

function waitsForWriteBack(l : Line) : boolean;
begin
  for e : Entry do
    if entries[e].state != FREE & entries[e].writeBack & entries[e].victim = l then
      return true;
    end;
  end;
  return false;
end;

function entriesInUse() : EntryCount;
var
  n : EntryCount;
begin
  n := 0;
  for e : Entry do
    if entries[e].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function isUnissued(p : Port; s : Seq) : boolean;
begin
  for i : QueueIndex do
    if i < ports[p].count & i >= ports[p].issue & ports[p].queue[i] = s then
      return true;
    end;
  end;
  if !isundefined(ports[p].retry) then
    if ports[p].retry = s then
      return true;
    end;
  end;
  return false;
end;

function inQueue(p : Port; s : Seq) : boolean;
begin
  for i : QueueIndex do
    if i < ports[p].count & ports[p].queue[i] = s then
      return true;
    end;
  end;
  return false;
end;

function dirtyWaiting(w : Way) : boolean;
begin
  for i : DirtyIndex do
    if i < dirtyCount & dirtyQueue[i] = w then
      return true;
    end;
  end;
  return false;
end;

function dirtyInWriter(w : Way; first : WriterIndex; last : WriterIndex) : boolean;
begin
  for i : WriterIndex do
    if i >= first & i <= last & writer[i].valid & writer[i].op = DIRTY & writer[i].way = w then
      return true;
    end;
  end;
  return false;
end;

function rowAtEdge() : Row;
begin
  if writer[3].valid then
    return writerRow;
  end;
  return row;
end;

function storeHitWay(s : Stage; w : Way) : boolean;
begin
  return s.valid & isStore(s.seq) & s.hit & s.way = w;
end;

-- Choose the victim at W2 from the row at the end of the cycle

function victimAllowed(w : Way) : boolean;
var
  r : Row;
begin
  r := rowAtEdge();
  if r[w].pending then
    return false;
  end;
  for e : Entry do
    if entries[e].state != FREE & !isundefined(entries[e].way) then
      if entries[e].way = w then
        return false;
      end;
    end;
  end;
  for p : Port do
    if storeHitWay(ports[p].se, w) | storeHitWay(ports[p].rs, w) then
      return false;
    end;
  end;
  if DIRTY_EXCLUSION & (dirtyWaiting(w) | dirtyInWriter(w, 1, 1)) then
    return false;
  end;
  return true;
end;

function victimPickOk(pick : Way) : boolean;
var
  r : Row;
  anyAllowed : boolean;
  anyInvalid : boolean;
begin
  if !(writer[2].valid & writer[2].op = ALLOCATION) then
    return true;
  end;
  r := rowAtEdge();
  anyAllowed := false;
  anyInvalid := false;
  for w : Way do
    if victimAllowed(w) then
      anyAllowed := true;
      if !r[w].valid then
        anyInvalid := true;
      end;
    end;
  end;
  if !anyAllowed then
    return true;
  end;
  return victimAllowed(pick) & (!anyInvalid | !r[pick].valid);
end;

-- Limit the choices of L2

function storeWriteNow(d : Word) : boolean;
begin
  for p : Port do
    if ports[p].rs.valid & isStore(ports[p].rs.seq) & requests[ports[p].rs.seq].word = d then
      return true;
    end;
  end;
  return false;
end;

function anyStoreWriteNow() : boolean;
begin
  return storeWriteNow(0) | storeWriteNow(1);
end;

function beatOk(b : Beat) : boolean;
var
  e : Entry;
  c : Word;
begin
  if b = NO_BEAT then
    return true;
  end;
  if fill.valid & anyStoreWriteNow() then
    return false;
  end;
  if l2Count = 0 then
    return false;
  end;
  e := l2Queue[0];
  if b = BEAT_0 then c := 0; else c := 1; end;
  return !entries[e].sent[c];
end;

function writeBackOk(take : boolean) : boolean;
begin
  return !take | (evict.busy & evict.read = WORDS);
end;

-- Check the drain before a configuration packet

function drained() : boolean;
begin
  for p : Port do
    if ports[p].rd.valid | ports[p].se.valid | ports[p].rs.valid then
      return false;
    end;
    if !isundefined(ports[p].replay) then
      return false;
    end;
    if !isundefined(ports[p].retry) then
      return false;
    end;
  end;
  for i : QueueIndex do
    if i < ports[1].count then
      if ports[1].queue[i] < ports[0].queue[0] then
        return false;
      end;
    end;
  end;
  for e : Entry do
    if entries[e].state != FREE then
      return false;
    end;
  end;
  if fill.valid | evict.busy | dirtyCount > 0 then
    return false;
  end;
  for i : WriterIndex do
    if writer[i].valid then
      return false;
    end;
  end;
  return true;
end;

function olderUnanswered(s : Seq) : boolean;
begin
  for t : Seq do
    if t < s & requests[t].status != ANSWERED & requests[t].status != IDLE then
      return true;
    end;
  end;
  return false;
end;

-- Start with clean lines in both ways and the third line in L2 only

startstate
var
  placed : boolean;
begin
  for s : Seq do
    requests[s].status := IDLE;
    undefine requests[s].op;
    undefine requests[s].port;
    undefine requests[s].line;
    undefine requests[s].word;
    undefine requests[s].way;
    undefine requests[s].expect;
    undefine requests[s].waitEntry;
    undefine requests[s].counted;
  end;
  accepted := 0;
  for p : Port do
    acceptedNow[p] := false;
    undefine ports[p].queue;
    ports[p].count := 0;
    ports[p].issue := 0;
    undefine ports[p].replay;
    undefine ports[p].retry;
    ports[p].lost := false;
    clearStage(ports[p].rd);
    clearStage(ports[p].se);
    clearStage(ports[p].rs);
  end;
  for k : Line do
    for d : Word do
      l2Memory[k][d] := 0;
      newest[k][d] := 0;
      performed[k][d] := 0;
    end;
  end;
  for w : Way do
    row[w].valid := false;
    row[w].pending := false;
    row[w].dirty := false;
    undefine row[w].line;
    for d : Word do
      banks[w][d] := 0;
    end;
  end;
  for k : Line do
    placed := false;
    for w : Way do
      if !row[w].valid & !placed then
        placed := true;
        row[w].valid := true;
        row[w].line := k;
      end;
    end;
  end;
  for e : Entry do
    clearEntry(e);
  end;
  for i : WriterIndex do
    clearWriter(i);
  end;
  undefine writerRow;
  undefine dirtyQueue;
  dirtyCount := 0;
  fill.valid := false;
  undefine fill.entry;
  undefine fill.word;
  undefine fill.data;
  undefine l2Queue;
  l2Count := 0;
  evict.busy := false;
  undefine evict.line;
  undefine evict.way;
  undefine evict.entry;
  undefine evict.config;
  undefine evict.read;
  undefine evict.data;
  config.active := false;
  config.pending := false;
end;

-- Find the newest copy of one doubleword

function holderValue(l : Line; d : Word) : Value;
begin
  for w : Way do
    if row[w].valid & row[w].line = l then
      if !row[w].pending then
        return banks[w][d];
      end;
      for e : Entry do
        if entries[e].state != FREE & !isundefined(entries[e].way) then
          if entries[e].way = w & entries[e].line = l & entries[e].arrived[d] then
            return banks[w][d];
          end;
        end;
      end;
    end;
  end;
  for e : Entry do
    if entries[e].state = EVICT & entries[e].writeBack & entries[e].victim = l then
      return banks[entries[e].way][d];
    end;
  end;
  if evict.busy & evict.line = l then
    if d < evict.read then
      return evict.data[d];
    end;
    return banks[evict.way][d];
  end;
  return l2Memory[l][d];
end;

-- Retire, hold and answer requests

procedure answer(s : Seq);
begin
  requests[s].status := ANSWERED;
  undefine requests[s].op;
  undefine requests[s].port;
  undefine requests[s].line;
  undefine requests[s].word;
  undefine requests[s].way;
  undefine requests[s].expect;
  undefine requests[s].waitEntry;
  undefine requests[s].counted;
end;

procedure removeFromQueue(p : Port; s : Seq);
var
  found : boolean;
begin
  found := false;
  for i : QueueIndex do
    if i < ports[p].count then
      if ports[p].queue[i] = s then
        found := true;
        if i < ports[p].issue then
          ports[p].issue := ports[p].issue - 1;
        end;
      end;
      if found & i < QUEUE-1 then
        if i + 1 < ports[p].count then
          ports[p].queue[i] := ports[p].queue[i+1];
        end;
      end;
    end;
  end;
  assert found "retired request is not in its queue";
  ports[p].count := ports[p].count - 1;
  undefine ports[p].queue[ports[p].count];
end;

procedure releaseStoreCount(s : Seq);
begin
  if isStore(s) & !isundefined(requests[s].counted) then
    if requests[s].counted then
      entries[requests[s].waitEntry].stores := entries[requests[s].waitEntry].stores - 1;
    end;
  end;
  undefine requests[s].waitEntry;
  undefine requests[s].counted;
end;

procedure freeHeld(s : Seq);
begin
  for e : Entry do
    for h : HeldIndex do
      if entries[e].held[h].valid then
        if entries[e].held[h].seq = s then
          entries[e].held[h].valid := false;
          undefine entries[e].held[h].seq;
          undefine entries[e].held[h].ready;
          undefine entries[e].held[h].busy;
        end;
      end;
    end;
  end;
end;

procedure readyAgain(s : Seq);
begin
  for e : Entry do
    for h : HeldIndex do
      if entries[e].held[h].valid then
        if entries[e].held[h].seq = s then
          entries[e].held[h].ready := true;
          entries[e].held[h].busy := false;
        end;
      end;
    end;
  end;
end;

function freeHeldSlot(e : Entry) : boolean;
begin
  for h : HeldIndex do
    if !entries[e].held[h].valid then
      return true;
    end;
  end;
  return false;
end;

procedure hold(e : Entry; s : Seq);
var
  done : boolean;
begin
  done := false;
  for h : HeldIndex do
    if !entries[e].held[h].valid & !done then
      done := true;
      entries[e].held[h].valid := true;
      entries[e].held[h].seq := s;
      entries[e].held[h].ready := entries[e].arrived[requests[s].word];
      entries[e].held[h].busy := false;
    end;
  end;
  requests[s].status := HELD;
end;

-- Accept requests, port 0 before port 1 at one edge

ruleset p : Port; op : Op; l : Line; d : Word do
  rule "accept load or store"
    op != CONFIG
    & accepted < REQUESTS
    & !acceptedNow[p]
    & !(p = 0 & acceptedNow[1])
    & ports[p].count < QUEUE
  ==>
  var
    s : Seq;
  begin
    s := accepted;
    accepted := accepted + 1;
    acceptedNow[p] := true;
    requests[s].status := QUEUED;
    requests[s].op := op;
    requests[s].port := p;
    requests[s].line := l;
    requests[s].word := d;
    if op = LOAD then
      requests[s].expect := newest[l][d];
    else
      newest[l][d] := s + 1;
    end;
    ports[p].queue[ports[p].count] := s;
    ports[p].count := ports[p].count + 1;
  end;
end;

ruleset w : Way do
  rule "accept clean and invalidate"
    accepted < REQUESTS
    & !acceptedNow[0]
    & !acceptedNow[1]
    & ports[0].count < QUEUE
  ==>
  var
    s : Seq;
  begin
    s := accepted;
    accepted := accepted + 1;
    acceptedNow[0] := true;
    requests[s].status := QUEUED;
    requests[s].op := CONFIG;
    requests[s].port := 0;
    requests[s].way := w;
    ports[0].queue[ports[0].count] := s;
    ports[0].count := ports[0].count + 1;
  end;
end;

-- Find a configuration packet at the head of port 0

function configSeq() : SeqCount;
begin
  if ports[0].count > 0 then
    if requests[ports[0].queue[0]].op = CONFIG then
      return ports[0].queue[0];
    end;
  end;
  return REQUESTS;
end;

function configQueued() : boolean;
begin
  for s : Seq do
    if requests[s].status = QUEUED then
      if requests[s].op = CONFIG then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure finishConfig();
var
  s : Seq;
begin
  s := ports[0].queue[0];
  removeFromQueue(0, s);
  answer(s);
  config.active := false;
  config.pending := false;
end;

-- Check ordering in IS

function mustWait(p : Port; s : Seq; replay : boolean) : boolean;
var
  other : Port;
begin
  other := 1 - p;

  -- wait for the chunk of a rewound request
  if !replay & !isundefined(requests[s].waitEntry) then
    if entries[requests[s].waitEntry].state != FREE then
      if entries[requests[s].waitEntry].line = requests[s].line
         & !entries[requests[s].waitEntry].arrived[requests[s].word] then
        return true;
      end;
    end;
  end;

  -- wait for conflicts in RD and SE of either port
  for q : Port do
    if ports[q].rd.valid then
      if conflict(ports[q].rd.seq, s) then return true; end;
    end;
    if ports[q].se.valid then
      if conflict(ports[q].se.seq, s) then return true; end;
    end;
  end;

  -- wait for older conflicts unissued on the other port
  if ORDER_ACROSS_PORTS then
    for t : Seq do
      if t < s & requests[t].status = QUEUED then
        if requests[t].port = other & isUnissued(other, t) & conflict(t, s) then
          return true;
        end;
      end;
    end;
  end;

  -- earlier rule: replays of one entry keep acceptance order
  if !ORDER_ACROSS_PORTS & replay then
    for e : Entry do
      for h : HeldIndex do
        if entries[e].held[h].valid then
          if entries[e].held[h].seq = s then
            for t : Seq do
              if t < s & requests[t].status = QUEUED then
                if isStore(t) & !isundefined(requests[t].waitEntry) then
                  if requests[t].waitEntry = e then
                    return true;
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- hold a store behind a held load of its doubleword
  if STORE_WAITS_FOR_HELD_LOAD & isStore(s) then
    for e : Entry do
      for h : HeldIndex do
        if entries[e].held[h].valid then
          if sameWord(entries[e].held[h].seq, s) then
            return true;
          end;
        end;
      end;
    end;
  end;

  -- hold port 1 behind an older configuration packet
  if p = 1 then
    for i : QueueIndex do
      if i < ports[0].count then
        if requests[ports[0].queue[i]].op = CONFIG & ports[0].queue[i] < s then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Pick among entries without depending on their order

function chosen(e : Entry; first : Entry; candidate : array [Entry] of boolean) : boolean;
begin
  return candidate[e] & (e = first | !candidate[first]);
end;

-- Run one clock cycle

ruleset beat : Beat; takeWriteBack : boolean; pick : Way; first : Entry do
  rule "clock"
    beatOk(beat) & writeBackOk(takeWriteBack) & victimPickOk(pick)
  ==>
  var
    edgeRow : Row;
    storeWrite : array [Word] of boolean;
    anyStoreWrite : boolean;
    beatWrites : boolean;
    lastBeat : boolean;
    victimWaiting : boolean;
    victimReads : boolean;
    stopAll : boolean;
    start : WriterStage;
    candidateEntry : array [Entry] of boolean;
    candidate : array [Port] of Seq;
    fromReplay : array [Port] of boolean;
    fromRetry : array [Port] of boolean;
    issues : array [Port] of boolean;
    nextRd : array [Port] of Stage;
    nextSe : array [Port] of Stage;
    nextRs : array [Port] of Stage;
    rewind : array [Port] of boolean;
    tableUsed : boolean;
    s : Seq;
    e : Entry;
    found : boolean;
    miss : boolean;
    stay : boolean;
    waitOn : Entry;
    w2 : WriterStage;
    newRow : Row;
    allowed : boolean;
    anyAllowed : boolean;
    hitFound : boolean;
    allSent : boolean;
    allArrived : boolean;
    oldest : SeqCount;
    victimOk : array [Way] of boolean;
  begin
    -- take the victim exclusions at the start of the cycle
    for w : Way do
      victimOk[w] := victimAllowed(w);
    end;

    -- assign the bank slots
    for d : Word do
      storeWrite[d] := storeWriteNow(d);
    end;
    anyStoreWrite := storeWrite[0] | storeWrite[1];
    beatWrites := fill.valid & !anyStoreWrite;
    victimWaiting := evict.busy & evict.read < WORDS;
    victimReads := victimWaiting & !anyStoreWrite & !fill.valid;

    -- form the row written at the end of the cycle
    edgeRow := rowAtEdge();
    lastBeat := false;
    if beatWrites then
      lastBeat := true;
      for d : Word do
        if d != fill.word & !entries[fill.entry].arrived[d] then
          lastBeat := false;
        end;
      end;
      if lastBeat & !CHUNK_STATE_AT_BANK_READ then
        -- earlier rule: the fill state is written with the last beat
        edgeRow[entries[fill.entry].way].pending := false;
      end;
    end;

    -- start a tag writer operation in W0
    start.valid := false;
    undefine start.op;
    undefine start.way;
    undefine start.entry;
    undefine start.writeBack;
    undefine start.line;
    if !writer[3].valid then
      if config.pending then
        start.valid := true;
        start.op := CONFIGURE;
        start.way := requests[ports[0].queue[0]].way;
        config.pending := false;
      elsif dirtyCount > 0 then
        start.valid := true;
        start.op := DIRTY;
        start.way := dirtyQueue[0];
        for i : DirtyIndex do
          if i < DIRTY_SLOTS-1 then
            dirtyQueue[i] := dirtyQueue[i+1];
          end;
        end;
        dirtyCount := dirtyCount - 1;
        undefine dirtyQueue[dirtyCount];
      else
        for k : Entry do
          candidateEntry[k] := entries[k].state = COMPLETE & !entries[k].inWriter;
        end;
        for k : Entry do
          if chosen(k, first, candidateEntry) then
            start.valid := true;
            start.op := FILL_STATE;
            start.entry := k;
          end;
        end;
        if !start.valid then
          for k : Entry do
            candidateEntry[k] := entries[k].state = ALLOCATE & !entries[k].inWriter;
          end;
          for k : Entry do
            if chosen(k, first, candidateEntry) then
              start.valid := true;
              start.op := ALLOCATION;
              start.entry := k;
            end;
          end;
        end;
        if start.valid then
          entries[start.entry].inWriter := true;
        end;
      end;
    end;

    stopAll := fill.valid | victimWaiting | writer[3].valid;
    if !CONFIG_DRAIN & configQueued() then
      stopAll := true;
    end;

    -- choose and check in IS, port 0 first
    for p : Port do
      issues[p] := false;
      fromReplay[p] := false;
      fromRetry[p] := false;
      undefine candidate[p];
      if !REQUEST_QUEUE & !isundefined(ports[p].retry) then
        candidate[p] := ports[p].retry;
        fromRetry[p] := true;
      elsif !isundefined(ports[p].replay) then
        candidate[p] := ports[p].replay;
        fromReplay[p] := true;
      elsif ports[p].issue < ports[p].count then
        candidate[p] := ports[p].queue[ports[p].issue];
      end;
      if !isundefined(candidate[p]) then
        s := candidate[p];
        if requests[s].op = CONFIG then
          -- start a configuration packet once the cache has drained
          if CONFIG_DRAIN then
            if !config.active & ports[0].issue = 0 & drained() then
              config.active := true;
              config.pending := true;
            end;
          else
            if !config.active & ports[0].issue = 0 & !olderUnanswered(s) & !evict.busy then
              config.active := true;
              config.pending := true;
            end;
          end;
        else
          issues[p] := !stopAll
            & !(p = 1 & start.valid)
            & !storeWrite[requests[s].word]
            & !mustWait(p, s, fromReplay[p]);
        end;
      end;
    end;

    -- arbitrate for the half
    if issues[0] & issues[1] then
      if requests[candidate[0]].word = requests[candidate[1]].word then
        if ports[1].lost then
          issues[0] := false;
          ports[1].lost := false;
        else
          issues[1] := false;
          ports[1].lost := true;
        end;
      else
        ports[1].lost := false;
      end;
    else
      ports[1].lost := false;
    end;

    -- decide in SE, port 0 first
    tableUsed := false;
    for p : Port do
      rewind[p] := false;
      clearStage(nextRs[p]);
      if ports[p].se.valid then
        s := ports[p].se.seq;
        stay := false;
        undefine waitOn;
        releaseStoreCount(s);
        miss := !ports[p].se.hit;

        if !miss & isStore(s) then
          -- confirm the way against the row stored at the end of SE
          if !(edgeRow[ports[p].se.way].valid & edgeRow[ports[p].se.way].line = requests[s].line) then
            rewind[p] := true;
          elsif !edgeRow[ports[p].se.way].dirty
                & !dirtyWaiting(ports[p].se.way)
                & !dirtyInWriter(ports[p].se.way, 1, 2) then
            if dirtyCount = DIRTY_SLOTS then
              rewind[p] := true;
            else
              dirtyQueue[dirtyCount] := ports[p].se.way;
              dirtyCount := dirtyCount + 1;
            end;
          end;
        end;

        if !miss & !rewind[p] then
          nextRs[p] := ports[p].se;
          if ports[p].se.replay then
            freeHeld(s);
          elsif inQueue(p, s) then
            removeFromQueue(p, s);
          end;
        end;

        if miss then
          if p = 1 & tableUsed then
            stay := true;
          else
            found := false;
            for k : Entry do
              if entries[k].state != FREE & entries[k].line = requests[s].line then
                found := true;
                e := k;
              end;
            end;
            if !found & !waitsForWriteBack(requests[s].line) & entriesInUse() < ENTRIES then
              for k : Entry do
                candidateEntry[k] := entries[k].state = FREE;
              end;
              for k : Entry do
                if chosen(k, first, candidateEntry) then
                  e := k;
                end;
              end;
              found := true;
              entries[e].state := ALLOCATE;
              entries[e].line := requests[s].line;
              for d : Word do
                entries[e].arrived[d] := false;
                entries[e].sent[d] := false;
              end;
            end;
            if found then
              tableUsed := true;
              if ports[p].se.replay then
                stay := true;
              elsif isLoad(s) & freeHeldSlot(e) then
                if inQueue(p, s) then
                  removeFromQueue(p, s);
                end;
                hold(e, s);
              else
                waitOn := e;
                stay := true;
                if isStore(s) then
                  entries[e].stores := entries[e].stores + 1;
                  requests[s].counted := true;
                else
                  requests[s].counted := false;
                end;
                requests[s].waitEntry := e;
              end;
            else
              stay := true;
            end;
          end;
        end;

        if stay then
          if ports[p].se.replay then
            readyAgain(s);
          else
            rewind[p] := true;
          end;
        end;

        if rewind[p] then
          if REQUEST_QUEUE then
            assert ports[p].queue[0] = s "rewound request is not at the head of its queue";
            ports[p].issue := 0;
          else
            assert isundefined(ports[p].retry) "replay register already holds a request";
            if inQueue(p, s) then
              removeFromQueue(p, s);
            end;
            ports[p].retry := s;
            rewind[p] := false;
          end;
        end;
      end;
    end;

    -- compare ways in RD against the row at the end of RD
    for p : Port do
      clearStage(nextSe[p]);
      if ports[p].rd.valid & !(rewind[p] & !ports[p].rd.replay) then
        nextSe[p] := ports[p].rd;
        s := ports[p].rd.seq;
        hitFound := false;
        for w : Way do
          if edgeRow[w].valid & edgeRow[w].line = requests[s].line then
            allowed := !edgeRow[w].pending;
            if CHUNK_STATE_AT_BANK_READ then
              if !isundefined(ports[p].rd.entryWay) then
                if ports[p].rd.entryWay = w then
                  allowed := ports[p].rd.arrived;
                end;
              end;
            else
              if edgeRow[w].pending & !isundefined(ports[p].rd.entryWay) then
                if ports[p].rd.entryWay = w then
                  allowed := ports[p].rd.arrived;
                end;
              end;
            end;
            if allowed then
              hitFound := true;
              nextSe[p].way := w;
              nextSe[p].data := ports[p].rd.bank[w];
            end;
          end;
        end;
        nextSe[p].hit := hitFound;
        undefine nextSe[p].entry;
        undefine nextSe[p].entryWay;
        undefine nextSe[p].arrived;
        undefine nextSe[p].bank;
      end;
    end;

    -- read the banks and search the miss table at the IS edge
    for p : Port do
      clearStage(nextRd[p]);
      if issues[p] & !(rewind[p] & !fromReplay[p]) then
        s := candidate[p];
        nextRd[p].valid := true;
        nextRd[p].seq := s;
        nextRd[p].replay := fromReplay[p];
        for w : Way do
          nextRd[p].bank[w] := banks[w][requests[s].word];
        end;
        for k : Entry do
          if entries[k].state != FREE & entries[k].line = requests[s].line then
            nextRd[p].entry := k;
            if !isundefined(entries[k].way) then
              nextRd[p].entryWay := entries[k].way;
            end;
            nextRd[p].arrived := entries[k].arrived[requests[s].word];
          end;
        end;
        if fromRetry[p] then
          undefine ports[p].retry;
        elsif fromReplay[p] then
          undefine ports[p].replay;
        else
          ports[p].issue := ports[p].issue + 1;
        end;
      end;
    end;

    -- answer and write stores in RS
    for p : Port do
      if ports[p].rs.valid then
        s := ports[p].rs.seq;
        if isLoad(s) then
          assert ports[p].rs.data = requests[s].expect "load does not return the last store before it";
        else
          assert s + 1 > performed[requests[s].line][requests[s].word] "stores to one doubleword performed out of order";
          banks[ports[p].rs.way][requests[s].word] := s + 1;
          performed[requests[s].line][requests[s].word] := s + 1;
        end;
        answer(s);
      end;
    end;

    -- write both tag copies in W3
    if writer[3].valid then
      switch writer[3].op
      case FILL_STATE:
        entries[writer[3].entry].state := DONE;
        entries[writer[3].entry].inWriter := false;
      case ALLOCATION:
        entries[writer[3].entry].inWriter := false;
      case CONFIGURE:
        if writer[3].writeBack then
          assert !evict.busy "clean finds the eviction unit busy";
          evict.busy := true;
          evict.line := writer[3].line;
          evict.way := writer[3].way;
          undefine evict.entry;
          evict.config := true;
          evict.read := 0;
        else
          finishConfig();
        end;
      else
      end;
    end;

    -- modify the row and choose the victim in W2
    w2 := writer[2];
    newRow := edgeRow;
    if w2.valid then
      switch w2.op
      case DIRTY:
        if newRow[w2.way].valid then
          newRow[w2.way].dirty := true;
        end;
      case FILL_STATE:
        newRow[entries[w2.entry].way].pending := false;
      case ALLOCATION:
        e := w2.entry;
        found := false;
        for w : Way do
          if newRow[w].valid & newRow[w].line = entries[e].line then
            found := true;
          end;
        end;
        anyAllowed := false;
        for w : Way do
          if victimOk[w] then
            anyAllowed := true;
          end;
        end;
        if found then
          -- refuse a line already in the row, so that its requests replay and hit
          entries[e].state := DONE;
          for d : Word do
            entries[e].arrived[d] := true;
          end;
          entries[e].inWriter := false;
          w2.valid := false;
        elsif !anyAllowed then
          entries[e].inWriter := false;
          w2.valid := false;
        else
          entries[e].way := pick;
          if newRow[pick].valid & newRow[pick].dirty then
            entries[e].writeBack := true;
            entries[e].victim := newRow[pick].line;
            entries[e].state := EVICT;
          else
            entries[e].state := REQUEST;
          end;
          newRow[pick].valid := true;
          newRow[pick].pending := true;
          newRow[pick].dirty := false;
          newRow[pick].line := entries[e].line;
        end;
      case CONFIGURE:
        w2.writeBack := newRow[w2.way].valid & newRow[w2.way].dirty;
        if w2.writeBack then
          w2.line := newRow[w2.way].line;
        end;
        newRow[w2.way].valid := false;
        newRow[w2.way].pending := false;
        newRow[w2.way].dirty := false;
        undefine newRow[w2.way].line;
      end;
    end;

    -- advance the tag writer
    row := edgeRow;
    if w2.valid then
      writer[3] := w2;
      writerRow := newRow;
    else
      clearWriter(3);
      undefine writerRow;
    end;
    writer[2] := writer[1];
    writer[1] := start;

    -- write the fill beat into the victim way
    if beatWrites then
      e := fill.entry;
      banks[entries[e].way][fill.word] := fill.data;
      entries[e].arrived[fill.word] := true;
      for h : HeldIndex do
        if entries[e].held[h].valid then
          if requests[entries[e].held[h].seq].word = fill.word then
            entries[e].held[h].ready := true;
          end;
        end;
      end;
      if lastBeat then
        if CHUNK_STATE_AT_BANK_READ then
          entries[e].state := COMPLETE;
        else
          entries[e].state := DONE;
        end;
      end;
      fill.valid := false;
      undefine fill.entry;
      undefine fill.word;
      undefine fill.data;
    end;

    -- send the next beat of the oldest requested line
    if beat != NO_BEAT then
      e := l2Queue[0];
      fill.valid := true;
      fill.entry := e;
      if beat = BEAT_0 then fill.word := 0; else fill.word := 1; end;
      fill.data := l2Memory[entries[e].line][fill.word];
      entries[e].sent[fill.word] := true;
      allSent := true;
      for d : Word do
        if !entries[e].sent[d] then
          allSent := false;
        end;
      end;
      if allSent then
        for i : 0..ENTRIES-1 do
          if i + 1 < l2Count then
            l2Queue[i] := l2Queue[i+1];
          end;
        end;
        l2Count := l2Count - 1;
        undefine l2Queue[l2Count];
      end;
    end;

    -- read the victim, one chunk per cycle
    if victimReads then
      evict.data[evict.read] := banks[evict.way][evict.read];
      evict.read := evict.read + 1;
      if evict.read = WORDS & !evict.config then
        entries[evict.entry].state := REQUEST;
      end;
    end;

    -- take the write-back at L2
    if takeWriteBack then
      for d : Word do
        l2Memory[evict.line][d] := evict.data[d];
      end;
      if evict.config then
        finishConfig();
      else
        entries[evict.entry].writeBack := false;
      end;
      evict.busy := false;
      undefine evict.line;
      undefine evict.way;
      undefine evict.entry;
      undefine evict.config;
      undefine evict.read;
      undefine evict.data;
    end;

    -- take the next dirty victim into the eviction unit
    if !evict.busy then
      for k : Entry do
        candidateEntry[k] := entries[k].state = EVICT & !entries[k].inWriter;
      end;
      for k : Entry do
        if chosen(k, first, candidateEntry) then
          evict.busy := true;
          evict.line := entries[k].victim;
          evict.way := entries[k].way;
          evict.entry := k;
          evict.config := false;
          evict.read := 0;
        end;
      end;
    end;

    -- take one miss request at L2
    for k : Entry do
      candidateEntry[k] := entries[k].state = REQUEST & !entries[k].inWriter;
    end;
    for k : Entry do
      if chosen(k, first, candidateEntry) then
        assert !waitsForWriteBack(entries[k].line) & !(evict.busy & evict.line = entries[k].line)
          "miss request overtakes the write-back of its line";
        for w : Way do
          assert !(row[w].valid & row[w].line = entries[k].line & w != entries[k].way)
            "miss request for a line that another way holds";
        end;
        entries[k].state := FILL;
        l2Queue[l2Count] := k;
        l2Count := l2Count + 1;
      end;
    end;

    -- free finished entries
    for k : Entry do
      if entries[k].state = DONE & entries[k].stores = 0 & !entries[k].writeBack then
        allArrived := true;
        for h : HeldIndex do
          if entries[k].held[h].valid then
            allArrived := false;
          end;
        end;
        if allArrived then
          clearEntry(k);
        end;
      end;
    end;

    -- load the replay registers from ready held loads, oldest first
    for p : Port do
      if isundefined(ports[p].replay) then
        oldest := REQUESTS;
        for k : Entry do
          for h : HeldIndex do
            if entries[k].held[h].valid then
              if entries[k].held[h].ready & !entries[k].held[h].busy
                 & requests[entries[k].held[h].seq].port = p
                 & entries[k].held[h].seq < oldest then
                oldest := entries[k].held[h].seq;
              end;
            end;
          end;
        end;
        if oldest < REQUESTS then
          ports[p].replay := oldest;
          for k : Entry do
            for h : HeldIndex do
              if entries[k].held[h].valid then
                if entries[k].held[h].seq = oldest then
                  entries[k].held[h].busy := true;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- update the stage registers
    for p : Port do
      ports[p].rd := nextRd[p];
      ports[p].se := nextSe[p];
      ports[p].rs := nextRs[p];
      acceptedNow[p] := false;
    end;
  end;
end;

-- Check ownership

invariant "one way per line"
  forall a : Way do forall b : Way do
    (a != b & row[a].valid & row[b].valid) -> row[a].line != row[b].line
  end end;

invariant "one miss entry per line"
  forall a : Entry do forall b : Entry do
    (a != b & entries[a].state != FREE & entries[b].state != FREE)
    -> entries[a].line != entries[b].line
  end end;

invariant "a dirty line has one copy"
  forall w : Way do
    (row[w].valid & !row[w].pending & evict.busy) -> row[w].line != evict.line
  end;

-- Check data

invariant "the newest copy holds the last performed store"
  forall l : Line do forall d : Word do
    holderValue(l, d) = performed[l][d]
  end end;

-- Check progress

liveness "every request is answered"
  forall s : Seq do
    requests[s].status = IDLE | requests[s].status = ANSWERED
  end;
