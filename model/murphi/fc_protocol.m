const
  STREAMS: 2;
  LINES: 3;
  ADDRS: 2;
  ENTRIES: 2;
  BEATS: 2;
  VERSIONS: 2;
  RUN_MAX: 3;

type
  Stream: 0 .. STREAMS - 1;
  Line: 0 .. LINES - 1;
  Addr: 0 .. ADDRS - 1;
  Entry: 0 .. ENTRIES - 1;
  Beat: 0 .. BEATS - 1;
  Version: 0 .. VERSIONS - 1;
  Position: 0 .. ADDRS * ENTRIES - 1;
  Count: 1 .. RUN_MAX;

  Word: record
    addr: Addr;
    version: Version;
  end;

  Phase: enum { S_IDLE, S_TAG, S_READ };

  StreamState: record
    phase: Phase;
    pos: Position;
    remain: Count;
    pin: Line;
    fresh: boolean;
    lost: 0 .. 1;
  end;

  Refill: record
    active: boolean;
    line: Line;
    beats: Beat;
  end;

  Outstanding: record
    active: boolean;
    addr: Addr;
    version: Version;
    beats: Beat;
  end;

  InvalidatePhase: enum { I_IDLE, I_DRAIN };
  SoftwarePhase: enum { W_IDLE, W_WROTE, W_WAIT };

var
  valid: array [Line] of boolean;
  pending: array [Line] of boolean;
  tag: array [Line] of Addr;
  data: array [Line] of array [Entry] of Word;
  victim_ptr: Line;

  stream: array [Stream] of StreamState;
  lane_next: array [Stream] of Position;

  refill: array [Stream] of Refill;
  ar_queued: array [Stream] of boolean;
  ar_addr: array [Stream] of Addr;

  -- interconnect side, its own record of accepted reads
  bus: array [Stream] of Outstanding;

  memory: array [Addr] of Version;
  invalidate: InvalidatePhase;
  software: SoftwarePhase;
  read_error: boolean;
  reset_done: boolean;

function holds(l: Line): boolean;
begin
  return valid[l] | pending[l];
end;

function pinned(l: Line): boolean;
begin
  for s: Stream do
    if stream[s].phase != S_IDLE & !isundefined(stream[s].pin) then
      if stream[s].pin = l then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure clear_line(l: Line);
begin
  valid[l] := false;
  pending[l] := false;
  undefine tag[l];
  undefine data[l];
end;

procedure stream_idle(s: Stream);
begin
  stream[s].phase := S_IDLE;
  undefine stream[s].pos;
  undefine stream[s].remain;
  undefine stream[s].pin;
  stream[s].fresh := false;
  stream[s].lost := 0;
  undefine lane_next[s];
end;

procedure refill_idle(s: Stream);
begin
  refill[s].active := false;
  undefine refill[s].line;
  undefine refill[s].beats;
end;

procedure bus_idle(s: Stream);
begin
  bus[s].active := false;
  undefine bus[s].addr;
  undefine bus[s].version;
  undefine bus[s].beats;
end;

procedure reset_core();
begin
  for l: Line do
    clear_line(l);
  end;
  victim_ptr := 0;
  for s: Stream do
    stream_idle(s);
    refill_idle(s);
    ar_queued[s] := false;
    undefine ar_addr[s];
    bus_idle(s);
  end;
  invalidate := I_IDLE;
  read_error := false;
end;

startstate
begin
  reset_core();
  for a: Addr do
    memory[a] := 0;
  end;
  software := W_IDLE;
  reset_done := false;
end;

-- lane run request
ruleset s: Stream; p: Position; c: Count do
  rule "run request"
    stream[s].phase = S_IDLE & software = W_IDLE & p + c <= ADDRS * ENTRIES
  ==>
  begin
    stream[s].phase := S_TAG;
    stream[s].pos := p;
    stream[s].remain := c;
    lane_next[s] := p;
  end;
end;

-- tag operation, the invalidate engine holds the port while it drains
ruleset s: Stream do
  rule "tag operation"
    stream[s].phase = S_TAG & invalidate = I_IDLE
  ==>
  var
    a: Addr;
    found: boolean;
    hit_line: Line;
    victim: Line;
    candidate: Line;
    steps: 0 .. LINES;
  begin
    a := stream[s].pos / ENTRIES;
    found := false;
    for l: Line do
      if holds(l) then
        if tag[l] = a then
          if found then
            error "two lines hold one tag";
          end;
          found := true;
          hit_line := l;
        end;
      end;
    end;

    if found then
      stream[s].pin := hit_line;
      stream[s].fresh := true;
      stream[s].phase := S_READ;
    else
      if refill[s].active | ar_queued[s] then
        error "second refill on one id";
      end;
      steps := 0;
      candidate := victim_ptr;
      found := false;
      while !found & steps < LINES do
        if !pending[candidate] & !pinned(candidate) then
          found := true;
          victim := candidate;
        else
          candidate := (candidate + 1) % LINES;
          steps := steps + 1;
        end;
      end;
      if !found then
        error "no victim";
      end;
      victim_ptr := (victim + 1) % LINES;
      valid[victim] := false;
      pending[victim] := true;
      tag[victim] := a;
      undefine data[victim];
      stream[s].pin := victim;
      stream[s].fresh := true;
      stream[s].phase := S_READ;
      refill[s].active := true;
      refill[s].line := victim;
      refill[s].beats := 0;
      ar_queued[s] := true;
      ar_addr[s] := a;
    end;
  end;
end;

-- stream read with its valid check
ruleset s: Stream do
  rule "read entry"
    stream[s].phase = S_READ & valid[stream[s].pin]
  ==>
  var
    l: Line;
    p: Position;
    w: Word;
  begin
    l := stream[s].pin;
    p := stream[s].pos;
    if tag[l] != p / ENTRIES then
      error "pinned line changed tag";
    end;
    w := data[l][p % ENTRIES];
    if w.addr != p / ENTRIES then
      error "entry from another address";
    end;
    if software = W_IDLE & w.version != memory[w.addr] then
      error "stale entry after invalidation";
    end;
    if p != lane_next[s] then
      error "entry out of order";
    end;

    stream[s].fresh := false;
    stream[s].lost := 0;
    if stream[s].remain = 1 then
      stream_idle(s);
    else
      stream[s].remain := stream[s].remain - 1;
      stream[s].pos := p + 1;
      lane_next[s] := p + 1;
      if (p + 1) / ENTRIES != p / ENTRIES then
        stream[s].phase := S_TAG;
      end;
    end;
  end;
end;

ruleset s: Stream do
  rule "pinned line invalidated"
    stream[s].phase = S_READ & !valid[stream[s].pin] & !pending[stream[s].pin]
  ==>
  begin
    if stream[s].fresh then
      if stream[s].lost = 1 then
        error "stream lost two lines to invalidation without a read";
      end;
      stream[s].lost := 1;
    end;
    stream[s].fresh := false;
    stream[s].phase := S_TAG;
  end;
end;

-- ar channel
ruleset s: Stream do
  rule "ar accepted"
    ar_queued[s]
  ==>
  begin
    if bus[s].active then
      error "ar on an id with a read outstanding";
    end;
    bus[s].active := true;
    bus[s].addr := ar_addr[s];
    bus[s].version := memory[ar_addr[s]];
    bus[s].beats := 0;
    ar_queued[s] := false;
    undefine ar_addr[s];
  end;
end;

-- r channel, any id in any order, beats of different ids interleave
ruleset s: Stream; okay: boolean; late: boolean do
  rule "r beat"
    bus[s].active
  ==>
  var
    k: Beat;
    last: boolean;
    w: Word;
    l: Line;
  begin
    k := bus[s].beats;
    last := k = BEATS - 1;
    w.addr := bus[s].addr;
    -- memory may answer with data as of the ar or as of the beat
    if late then
      w.version := memory[bus[s].addr];
    else
      w.version := bus[s].version;
    end;
    if last then
      bus_idle(s);
    else
      bus[s].beats := k + 1;
    end;

    if !refill[s].active then
      error "r beat on an id with no refill";
    end;
    l := refill[s].line;
    if !pending[l] | tag[l] != w.addr then
      error "r beat for a line that is not its own";
    end;
    if refill[s].beats != k then
      error "beat counter out of step";
    end;
    for e: Entry do
      if e * BEATS / ENTRIES = k then
        data[l][e] := w;
      end;
    end;
    if !okay then
      read_error := true;
    end;
    if last then
      valid[l] := true;
      pending[l] := false;
      refill_idle(s);
    else
      refill[s].beats := k + 1;
    end;
  end;
end;

-- invalidate engine
rule "invalidate command"
  true
==>
begin
  invalidate := I_DRAIN;
  if software = W_WROTE then
    software := W_WAIT;
  end;
end;

-- the clear also waits for every stream that pinned a line to read from it once,
-- or invalidations written back to back starve a stream
rule "invalidate clear"
  invalidate = I_DRAIN
  & forall l: Line do !pending[l] endforall
  & forall s: Stream do !stream[s].fresh endforall
==>
begin
  for l: Line do
    if valid[l] then
      clear_line(l);
    end;
  end;
  invalidate := I_IDLE;
  if software = W_WAIT then
    software := W_IDLE;
  end;
end;

-- software changes memory between tasks
ruleset a: Addr do
  rule "memory write"
    forall s: Stream do stream[s].phase = S_IDLE endforall
  ==>
  begin
    memory[a] := (memory[a] + 1) % VERSIONS;
    software := W_WROTE;
  end;
end;

-- one reset per trace, so that no liveness property is met by resetting
rule "core reset"
  !reset_done
==>
begin
  reset_core();
  reset_done := true;
end;

-- ownership
invariant "one line per tag"
  forall i: Line do forall j: Line do
    (i != j & holds(i) & holds(j)) -> tag[i] != tag[j]
  endforall endforall;

invariant "pending line has its refill"
  forall l: Line do
    pending[l] -> exists s: Stream do refill[s].active & refill[s].line = l endexists
  endforall;

invariant "refill owns a pending line"
  forall s: Stream do
    refill[s].active -> (pending[refill[s].line] & !valid[refill[s].line])
  endforall;

invariant "refill and bus agree"
  forall s: Stream do
    (bus[s].active | ar_queued[s]) -> refill[s].active
  endforall;

-- data
invariant "valid line holds its own address"
  forall l: Line do forall e: Entry do
    valid[l] -> data[l][e].addr = tag[l]
  endforall endforall;

invariant "valid line is current after invalidation"
  software = W_IDLE ->
    forall l: Line do forall e: Entry do
      valid[l] -> data[l][e].version = memory[tag[l]]
    endforall endforall;

-- every request completes
liveness "stream 0 completes" stream[0].phase = S_IDLE;
liveness "stream 1 completes" stream[1].phase = S_IDLE;
liveness "invalidate completes" invalidate = I_IDLE;
