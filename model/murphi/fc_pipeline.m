const
  STREAMS: 2;
  LINES: 3;
  ADDRS: 3;
  ENTRIES: 2;
  BEATS: 2;
  RUN_MAX: 2;
  WAIT_MAX: 2;

type
  Stream: 0 .. STREAMS - 1;
  Requester: 0 .. STREAMS;
  Line: 0 .. LINES - 1;
  Addr: 0 .. ADDRS - 1;
  Entry: 0 .. ENTRIES - 1;
  Beat: 0 .. BEATS - 1;
  Position: 0 .. ADDRS * ENTRIES - 1;
  Count: 1 .. RUN_MAX;
  QueueSlot: 0 .. STREAMS - 1;
  QueueCount: 0 .. STREAMS;
  RunSlot: 0 .. 0;
  RunCount: 0 .. 1;

  -- an entry is known by the address of its line
  Word: Addr;

  Phase: enum { S_IDLE, S_TAG, S_READ };

  StreamState: record
    phase: Phase;
    pos: Position;
    remain: Count;
    pin: Line;
    fresh: boolean;
    lost: 0 .. 1;
    waited: 0 .. WAIT_MAX;
  end;

  Refill: record
    active: boolean;
    line: Line;
    beats: Beat;
  end;

  ArEntry: record
    id: Stream;
    addr: Addr;
  end;

  Beatreg: record
    valid: boolean;
    id: Stream;
    word: Word;
    beat: Beat;
    last: boolean;
  end;

  ReadReg: record
    valid: boolean;
    word: Word;
    pos: Position;
    last: boolean;
  end;

  Run: record
    pos: Position;
    remain: Count;
  end;

  Outstanding: record
    active: boolean;
    addr: Addr;
    beats: Beat;
  end;

  InvalidatePhase: enum { I_IDLE, I_WANT, I_HOLD };

  -- registers of the cache and crossbar
  Cache: record
    valid: array [Line] of boolean;
    pending: array [Line] of boolean;
    tag: array [Line] of Addr;
    data: array [Line] of array [Entry] of Word;
    victim_ptr: Line;
    tag_rr: Requester;
    bank_rr: array [Entry] of Stream;
    stream: array [Stream] of StreamState;
    request: array [Stream] of Run;
    request_valid: array [Stream] of boolean;
    refill: array [Stream] of Refill;
    ar_queue: array [QueueSlot] of ArEntry;
    ar_count: QueueCount;
    r_reg: Beatreg;
    read: array [Stream] of ReadReg;
    invalidate: InvalidatePhase;
  end;

var
  c: Cache;

  -- the world outside
  bus: array [Stream] of Outstanding;
  lane_runs: array [Stream] of array [RunSlot] of Run;
  lane_count: array [Stream] of RunCount;

function line_of(p: Position): Addr;
begin
  return p / ENTRIES;
end;

function beat_of(e: Entry): Beat;
begin
  return e * BEATS / ENTRIES;
end;

procedure stream_idle(var st: StreamState);
begin
  st.phase := S_IDLE;
  undefine st.pos;
  undefine st.remain;
  undefine st.pin;
  st.fresh := false;
  st.lost := 0;
  st.waited := 0;
end;

procedure beat_idle(var b: Beatreg);
begin
  b.valid := false;
  undefine b.id;
  undefine b.word;
  undefine b.beat;
  undefine b.last;
end;

procedure read_idle(var r: ReadReg);
begin
  r.valid := false;
  undefine r.word;
  undefine r.pos;
  undefine r.last;
end;

procedure refill_idle(var f: Refill);
begin
  f.active := false;
  undefine f.line;
  undefine f.beats;
end;

procedure clear_line(l: Line);
begin
  c.valid[l] := false;
  c.pending[l] := false;
  undefine c.tag[l];
  undefine c.data[l];
end;

procedure reset_core();
begin
  for l: Line do
    clear_line(l);
  end;
  c.victim_ptr := 0;
  c.tag_rr := 0;
  for e: Entry do
    c.bank_rr[e] := 0;
  end;
  for s: Stream do
    stream_idle(c.stream[s]);
    c.request_valid[s] := false;
    undefine c.request[s];
    refill_idle(c.refill[s]);
    read_idle(c.read[s]);
    bus[s].active := false;
    undefine bus[s].addr;
    undefine bus[s].beats;
    undefine lane_runs[s];
    lane_count[s] := 0;
  end;
  undefine c.ar_queue;
  c.ar_count := 0;
  beat_idle(c.r_reg);
  c.invalidate := I_IDLE;
end;

startstate
begin
  reset_core();
end;

-- one clock edge, with every register computed from its value before the edge
-- and the cycle's inputs taken from the rule's parameters
-- every run is RUN_MAX entries long, which keeps the state count down
ruleset arready: boolean; r_id: Requester; command: boolean;
        req_lane: Requester; req_pos: Position do
  rule "cycle"
    (r_id = STREAMS | bus[r_id].active)
    & (req_lane = STREAMS -> req_pos = 0)
    & (req_lane < STREAMS ->
        (!c.request_valid[req_lane] & lane_count[req_lane] = 0
         & req_pos + RUN_MAX <= ADDRS * ENTRIES))
  ==>
  var
    o: Cache;
    grant: Requester;
    granted: boolean;
    candidate: Requester;
    a: Addr;
    found: boolean;
    hit_line: Line;
    victim: Line;
    line_try: Line;
    steps: 0 .. LINES;
    pinned: boolean;
    bank_busy: array [Entry] of boolean;
    bank_taken: array [Entry] of boolean;
    requester: Stream;
    e: Entry;
    l: Line;
    p: Position;
    head: ArEntry;
    slot: QueueCount;
    lane_run: Run;
  begin
    o := c;

    -- return path into the lanes
    for s: Stream do
      if o.read[s].valid then
        if lane_count[s] = 0 then
          error "entry with no run outstanding";
        end;
        lane_run := lane_runs[s][0];
        if o.read[s].pos != lane_run.pos then
          error "entry out of order";
        end;
        if o.read[s].word != line_of(o.read[s].pos) then
          error "entry from another address";
        end;
        if o.read[s].last != (lane_run.remain = 1) then
          error "last flag on the wrong entry";
        end;
        if lane_run.remain = 1 then
          undefine lane_runs[s][0];
          lane_count[s] := lane_count[s] - 1;
        else
          lane_runs[s][0].pos := lane_run.pos + 1;
          lane_runs[s][0].remain := lane_run.remain - 1;
        end;
        read_idle(c.read[s]);
      end;
    end;

    -- streams take run requests
    for s: Stream do
      if o.stream[s].phase = S_IDLE & o.request_valid[s] then
        c.stream[s].phase := S_TAG;
        c.stream[s].pos := o.request[s].pos;
        c.stream[s].remain := o.request[s].remain;
        c.request_valid[s] := false;
        undefine c.request[s];
      end;
    end;

    -- ar channel
    if o.ar_count > 0 & arready then
      head := o.ar_queue[0];
      if bus[head.id].active then
        error "ar on an id with a read outstanding";
      end;
      bus[head.id].active := true;
      bus[head.id].addr := head.addr;
      bus[head.id].beats := 0;
      for q: QueueSlot do
        if q + 1 < o.ar_count then
          c.ar_queue[q] := o.ar_queue[q + 1];
        else
          undefine c.ar_queue[q];
        end;
      end;
      c.ar_count := o.ar_count - 1;
    end;

    -- tag port, round robin over the streams and the invalidate engine
    granted := false;
    if o.invalidate = I_HOLD then
      grant := STREAMS;
      granted := true;
    else
      candidate := o.tag_rr;
      for n: Requester do
        if !granted then
          if candidate = STREAMS then
            if o.invalidate = I_WANT then
              granted := true;
              grant := candidate;
            end;
          elsif o.stream[candidate].phase = S_TAG then
            granted := true;
            grant := candidate;
          end;
          candidate := (candidate + 1) % (STREAMS + 1);
        end;
      end;
    end;

    if granted & o.invalidate != I_HOLD then
      c.tag_rr := (grant + 1) % (STREAMS + 1);
    end;

    if granted & grant = STREAMS then
      c.invalidate := I_HOLD;
    end;

    if granted & grant < STREAMS then
      a := line_of(o.stream[grant].pos);
      found := false;
      for m: Line do
        if (o.valid[m] | o.pending[m]) then
          if o.tag[m] = a then
            if found then
              error "two lines hold one tag";
            end;
            found := true;
            hit_line := m;
          end;
        end;
      end;

      if found then
        c.stream[grant].pin := hit_line;
      else
        if o.refill[grant].active then
          error "second refill on one id";
        end;
        steps := 0;
        line_try := o.victim_ptr;
        while !found & steps < LINES do
          pinned := false;
          for s: Stream do
            if o.stream[s].phase != S_IDLE & !isundefined(o.stream[s].pin) then
              if o.stream[s].pin = line_try then
                pinned := true;
              end;
            end;
          end;
          if !o.pending[line_try] & !pinned then
            found := true;
            victim := line_try;
          else
            line_try := (line_try + 1) % LINES;
            steps := steps + 1;
          end;
        end;
        if !found then
          error "no victim";
        end;
        c.victim_ptr := (victim + 1) % LINES;
        c.valid[victim] := false;
        c.pending[victim] := true;
        c.tag[victim] := a;
        undefine c.data[victim];
        c.stream[grant].pin := victim;
        c.refill[grant].active := true;
        c.refill[grant].line := victim;
        c.refill[grant].beats := 0;
        slot := c.ar_count;
        if slot = STREAMS then
          error "ar queue overflow";
        end;
        c.ar_queue[slot].id := grant;
        c.ar_queue[slot].addr := a;
        c.ar_count := slot + 1;
      end;
      c.stream[grant].phase := S_READ;
      c.stream[grant].fresh := true;
      c.stream[grant].waited := 0;
    end;

    -- a waiting stream is passed over at most WAIT_MAX times in a row
    for s: Stream do
      if o.stream[s].phase = S_TAG & o.invalidate != I_HOLD & !(granted & grant = s) then
        if o.stream[s].waited = WAIT_MAX then
          error "stream starved at the tag port";
        end;
        c.stream[s].waited := o.stream[s].waited + 1;
      end;
    end;

    -- refill write from the registered r beat, ahead of every stream read
    for b: Entry do
      bank_busy[b] := false;
      bank_taken[b] := false;
    end;
    if o.r_reg.valid then
      if !o.refill[o.r_reg.id].active then
        error "r beat on an id with no refill";
      end;
      l := o.refill[o.r_reg.id].line;
      if !o.pending[l] | o.tag[l] != o.r_reg.word then
        error "r beat for a line that is not its own";
      end;
      if o.refill[o.r_reg.id].beats != o.r_reg.beat then
        error "beat counter out of step";
      end;
      for b: Entry do
        if beat_of(b) = o.refill[o.r_reg.id].beats then
          bank_busy[b] := true;
          c.data[l][b] := o.r_reg.word;
        end;
      end;
      if o.r_reg.last then
        if o.refill[o.r_reg.id].beats != BEATS - 1 then
          error "rlast on the wrong beat";
        end;
        c.valid[l] := true;
        c.pending[l] := false;
        refill_idle(c.refill[o.r_reg.id]);
      else
        c.refill[o.r_reg.id].beats := o.refill[o.r_reg.id].beats + 1;
      end;
    end;

    -- stream reads, one per bank, round robin, with the valid check
    for b: Entry do
      for n: Stream do
        requester := (o.bank_rr[b] + n) % STREAMS;
        if o.stream[requester].phase = S_READ then
          l := o.stream[requester].pin;
          p := o.stream[requester].pos;
          if o.valid[l] & p % ENTRIES = b then
            if bank_busy[b] | bank_taken[b] then
              if c.stream[requester].waited = WAIT_MAX then
                error "stream starved at a bank";
              end;
              c.stream[requester].waited := c.stream[requester].waited + 1;
            else
              bank_taken[b] := true;
              c.bank_rr[b] := (requester + 1) % STREAMS;
              if o.tag[l] != line_of(p) then
                error "pinned line changed tag";
              end;
              c.read[requester].valid := true;
              c.read[requester].word := o.data[l][b];
              c.read[requester].pos := p;
              c.read[requester].last := o.stream[requester].remain = 1;
              if o.stream[requester].remain = 1 then
                stream_idle(c.stream[requester]);
              else
                c.stream[requester].pos := p + 1;
                c.stream[requester].remain := o.stream[requester].remain - 1;
                c.stream[requester].fresh := false;
                c.stream[requester].lost := 0;
                c.stream[requester].waited := 0;
                if line_of(p + 1) != line_of(p) then
                  c.stream[requester].phase := S_TAG;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- a pinned line that lost its valid bit sends the stream back to the tag port
    for s: Stream do
      if o.stream[s].phase = S_READ then
        l := o.stream[s].pin;
        if !o.valid[l] & !o.pending[l] then
          if o.stream[s].fresh then
            if o.stream[s].lost = 1 then
              error "stream lost two lines to invalidation without a read";
            end;
            c.stream[s].lost := 1;
          end;
          c.stream[s].fresh := false;
          c.stream[s].phase := S_TAG;
          c.stream[s].waited := 0;
        end;
      end;
    end;

    -- invalidate engine
    if o.invalidate = I_HOLD
       & forall m: Line do !o.pending[m] endforall
       & forall s: Stream do !o.stream[s].fresh endforall then
      for m: Line do
        if o.valid[m] then
          clear_line(m);
        end;
      end;
      c.invalidate := I_IDLE;
    end;
    if command then
      if o.invalidate = I_IDLE then
        c.invalidate := I_WANT;
      end;
    end;

    -- r channel port register, rready is always high
    if r_id < STREAMS then
      c.r_reg.valid := true;
      c.r_reg.id := r_id;
      c.r_reg.word := bus[r_id].addr;
      c.r_reg.beat := bus[r_id].beats;
      c.r_reg.last := bus[r_id].beats = BEATS - 1;
      if bus[r_id].beats = BEATS - 1 then
        bus[r_id].active := false;
        undefine bus[r_id].addr;
        undefine bus[r_id].beats;
      else
        bus[r_id].beats := bus[r_id].beats + 1;
      end;
    else
      beat_idle(c.r_reg);
    end;

    -- run request from the lane into the register in front of the stream
    if req_lane < STREAMS then
      c.request_valid[req_lane] := true;
      c.request[req_lane].pos := req_pos;
      c.request[req_lane].remain := RUN_MAX;
      lane_runs[req_lane][lane_count[req_lane]].pos := req_pos;
      lane_runs[req_lane][lane_count[req_lane]].remain := RUN_MAX;
      lane_count[req_lane] := lane_count[req_lane] + 1;
    end;
  end;
end;

-- ownership
invariant "one line per tag"
  forall i: Line do forall j: Line do
    (i != j & (c.valid[i] | c.pending[i]) & (c.valid[j] | c.pending[j])) -> c.tag[i] != c.tag[j]
  endforall endforall;

invariant "pending line has its refill"
  forall l: Line do
    c.pending[l] -> exists s: Stream do c.refill[s].active & c.refill[s].line = l endexists
  endforall;

invariant "refill owns a pending line"
  forall s: Stream do
    c.refill[s].active -> (c.pending[c.refill[s].line] & !c.valid[c.refill[s].line])
  endforall;

-- data
invariant "valid line holds its own address"
  forall l: Line do forall e: Entry do
    c.valid[l] -> c.data[l][e] = c.tag[l]
  endforall endforall;

-- every request completes
liveness "lane 0 completes" lane_count[0] = 0;
liveness "lane 1 completes" lane_count[1] = 0;
liveness "invalidate completes" c.invalidate = I_IDLE;
