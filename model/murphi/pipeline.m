-- Pipeline latencies and the TX payload FIFO are at full size. The link, the
-- hold network and the partner skew are shortened, and the queue limit and the
-- receive buffer shrink with them. The queue keeps its margin of 6 above the
-- limit, the retry timer of 16 stands for 128 and 3 tries for 8.
const
  TOKENS: 12;                             -- tokens issued per block in one run
  LINK_MAX: 2;                            -- lane register to elastic output register
  NETWORK_MAX: 2;                         -- hold_out to the hold_in pin
  FIFO_DEPTH: 8;
  LIMIT_MARGIN: 5;                        -- queue limit above the one-way latency
  QUEUE_DEPTH: 4 + LINK_MAX + LIMIT_MARGIN + 6;
  BUFFER_DEPTH: 7;                        -- smallest depth that holds for 3 errors
  RETRY_CYCLES: 16;
  MAX_TRIES: 3;
  ERRORS: 3;
  REPLAY_BOUND: 4;
  AGE_LIMIT: 120;

  -- Rules that the models showed to be needed; make model sets each to false once
  HOLD_OUT_WITHOUT_ECHO: true;
  RESEND_HOLDS_TOKENS: true;
  REWIND_ON_REPLAY_FLIT: true;

type
  Side: 0..1;                             -- block 0 holds port A, block 1 port B
  Count: 0..TOKENS;
  Kind: enum { IDLE, DATA, REPLAY, BAD };

  -- For DATA, seq is also the payload index: a run never wraps the sequence
  Flit: record
    kind: Kind;
    seq: Count;
    fresh: boolean;                       -- read after its history write
  end;

  Read: record
    valid: boolean;
    seq: Count;
    fresh: boolean;
  end;

  Block: record
    -- top
    issued: Count;
    token: boolean;                       -- token register, edge T
    sched_top: boolean;                   -- sched_valid at T + 1
    sched_port: boolean;                  -- partition sched_valid at T + 2
    hold_out: boolean;
    freeze: boolean;
    hold_in_q: boolean;
    network: array [1..NETWORK_MAX] of boolean;
    delay: 1..NETWORK_MAX;
    frz_global: boolean;                  -- frz_req[0]
    frz_local: boolean;                   -- frz_req[1]

    -- port counters; FIFO, queue and buffer contents follow from them
    pushed: Count;
    next: Count;
    expected: Count;
    scattered: Count;

    -- checker
    rx_wait: boolean;
    timer: 0..RETRY_CYCLES;
    tries: 0..MAX_TRIES;
    replay_request: boolean;

    -- framer
    lane: Flit;
    walking: boolean;
    walk: Count;
    resend: boolean;
    hist_read: Read;                      -- port register, read request
    hist_write: boolean;                  -- port register, write of seq written
    written: Count;
    sram_out: Read;
    read_data: Read;
    replay_age: 0..REPLAY_BOUND;
    replay_timing: boolean;

    -- link into this port, last stage is the elastic output register
    link: array [1..LINK_MAX] of Flit;
    latency: 1..LINK_MAX;
    queue_limit: 0..QUEUE_DEPTH;
  end;

var
  block: array [Side] of Block;
  errors: 0..ERRORS;
  age: 0..AGE_LIMIT;

function idle_flit(seq: Count): Flit;
var f: Flit;
begin
  undefine f;
  f.kind := IDLE;
  f.seq := seq;
  return f;
end;

function empty_read(): Read;
var r: Read;
begin
  undefine r;
  r.valid := false;
  return r;
end;

function done(): boolean;
begin
  return forall s: Side do
    block[s].issued = TOKENS & block[s].scattered = TOKENS
    & block[s].expected = TOKENS & block[s].next = TOKENS
    & !block[s].rx_wait & !block[s].resend & !block[s].walking
    & !block[s].replay_request
  end;
end;

-- One core clock edge for both blocks. Every register is computed from the
-- values before the edge (old).
procedure clock(corrupt: array [Side] of boolean);
var old: array [Side] of Block;
var f: Flit;
var network_or: boolean;
var decode: boolean;
var replay_seq: Count;
var request: boolean;
var take: boolean;
var read: boolean;
begin
  old := block;
  network_or := old[0].hold_out | old[1].hold_out;

  for s: Side do
    -- LINK AND ELASTIC OUTPUT
    for k: 1..LINK_MAX do
      if k = 1 then
        block[s].link[k] := old[1 - s].lane;
      elsif k <= old[s].latency then
        block[s].link[k] := old[s].link[k - 1];
      end;
    end;
    if corrupt[s] then
      undefine block[s].link[old[s].latency];
      block[s].link[old[s].latency].kind := BAD;
    end;

    -- CHECKER
    f := old[s].link[old[s].latency];
    decode := false;
    request := false;
    switch f.kind
    case BAD:
      if !old[s].rx_wait then
        block[s].rx_wait := true;
        request := true;
        block[s].timer := RETRY_CYCLES;
        block[s].tries := 1;
      end;
    case REPLAY:
      decode := true;
      replay_seq := f.seq;
    case IDLE, DATA:
      if f.seq > old[s].expected then
        if !old[s].rx_wait then
          block[s].rx_wait := true;
          request := true;
          block[s].timer := RETRY_CYCLES;
          block[s].tries := 1;
        end;
      elsif f.seq = old[s].expected then
        if f.kind = DATA then
          if !f.fresh then
            error "history read before its write: a stale payload was accepted";
          end;
          block[s].expected := old[s].expected + 1;
        end;
        if old[s].rx_wait then
          block[s].rx_wait := false;
          undefine block[s].timer;
          block[s].tries := 0;
        end;
      end;
    end;

    -- Retry timer, only while the wait goes on
    if old[s].rx_wait & block[s].rx_wait then
      if old[s].timer = 1 then
        if old[s].tries = MAX_TRIES then
          error "link failed after the last try";
        end;
        block[s].tries := old[s].tries + 1;
        request := true;
        block[s].timer := RETRY_CYCLES;
      else
        block[s].timer := old[s].timer - 1;
      end;
    end;

    -- FRAMER: TX LANE REGISTER
    -- The REPLAY request register sends its flit at the next edge, ahead of all else
    block[s].replay_request := request;
    take := false;
    if old[s].replay_request then
      undefine f;
      f.kind := REPLAY;
      f.seq := old[s].expected;
      block[s].lane := f;
    elsif old[s].read_data.valid then
      undefine f;
      f.kind := DATA;
      f.seq := old[s].read_data.seq;
      f.fresh := old[s].read_data.fresh;
      block[s].lane := f;
      if old[s].replay_timing then
        block[s].replay_timing := false;
        undefine block[s].replay_age;
      end;
    elsif !old[s].walking & old[s].pushed > old[s].next & !decode then
      undefine f;
      f.kind := DATA;
      f.seq := old[s].next;
      f.fresh := true;
      block[s].lane := f;
      take := true;
    else
      block[s].lane := idle_flit(old[s].next);
    end;
    -- Cycle 0 is the REPLAY in the elastic output register, the decode edge is 1
    if old[s].replay_timing & block[s].replay_timing then
      if old[s].replay_age = REPLAY_BOUND then
        error "first replayed flit later than the bound";
      end;
      block[s].replay_age := old[s].replay_age + 1;
    end;

    -- FRAMER: HISTORY READ PIPELINE
    -- SRAM read at the edge after the address is registered, data registered one edge later
    block[s].read_data := old[s].sram_out;
    if old[s].hist_read.valid then
      block[s].sram_out := old[s].hist_read;
      block[s].sram_out.fresh := old[s].hist_read.seq < old[s].written;
    else
      block[s].sram_out := empty_read();
    end;
    if old[s].hist_write then
      block[s].written := old[s].written + 1;
    end;

    read := false;
    if decode then
      -- A REPLAY during a resend restarts the walk, so reads in flight are dropped
      block[s].sram_out := empty_read();
      block[s].read_data := empty_read();
      if replay_seq = old[s].next then
        block[s].walking := false;
        undefine block[s].walk;
        block[s].replay_timing := false;
        undefine block[s].replay_age;
      else
        block[s].walking := true;
        block[s].walk := replay_seq;
        block[s].resend := true;
        block[s].replay_timing := true;
        block[s].replay_age := 1;
      end;
    elsif old[s].replay_request & old[s].read_data.valid & REWIND_ON_REPLAY_FLIT then
      -- The REPLAY flit took the lane from a resend flit: walk again from that flit
      block[s].sram_out := empty_read();
      block[s].read_data := empty_read();
      block[s].walking := true;
      block[s].walk := old[s].read_data.seq;
      block[s].replay_timing := true;
      block[s].replay_age := 1;
    end;

    if block[s].walking then
      if block[s].walk < old[s].next then
        read := true;
        block[s].hist_read.valid := true;
        block[s].hist_read.seq := block[s].walk;
        block[s].hist_read.fresh := true;
        block[s].walk := block[s].walk + 1;
      elsif !block[s].sram_out.valid & !block[s].read_data.valid then
        block[s].walking := false;
        undefine block[s].walk;
      end;
    end;
    if !read then
      block[s].hist_read := empty_read();
    end;
    if read & take then
      error "history port: read and write at one edge";
    end;
    block[s].hist_write := take;
    if take then
      block[s].next := old[s].next + 1;
    end;

    -- Resend in progress lasts until the walk has ended and the TX payload FIFO is empty
    if block[s].resend & !block[s].walking & !decode then
      if old[s].pushed = old[s].next then
        block[s].resend := false;
      end;
    end;

    -- SCATTER
    if old[s].pushed > old[s].scattered & old[s].expected > old[s].scattered then
      block[s].scattered := old[s].scattered + 1;
    end;

    -- SEQUENCER AND GATHER PIPELINE
    block[s].token := !old[s].freeze & old[s].issued < TOKENS;
    if block[s].token then
      block[s].issued := old[s].issued + 1;
    end;
    block[s].sched_top := old[s].token;
    block[s].sched_port := old[s].sched_top;
    if old[s].sched_port then
      block[s].pushed := old[s].pushed + 1;
    end;

    -- FREEZE
    block[s].frz_global := block[s].rx_wait | (RESEND_HOLDS_TOKENS & block[s].resend);
    block[s].frz_local := old[s].pushed - old[s].scattered >= old[s].queue_limit;
    block[s].hold_out := old[s].frz_global
                       | (!HOLD_OUT_WITHOUT_ECHO & old[s].hold_in_q);
    block[s].freeze := old[s].frz_global | old[s].frz_local | old[s].hold_in_q;
    block[s].hold_in_q := old[s].network[old[s].delay];
    for k: 1..NETWORK_MAX do
      if k = 1 then
        block[s].network[k] := network_or;
      else
        block[s].network[k] := old[s].network[k - 1];
      end;
    end;
  end;

  -- OCCUPANCY
  for s: Side do
    if block[s].pushed - block[s].next > FIFO_DEPTH then
      error "TX payload FIFO overflow";
    end;
    if block[s].pushed - block[s].scattered > QUEUE_DEPTH then
      error "scatter queue overflow";
    end;
    if block[s].expected - block[s].scattered > BUFFER_DEPTH then
      error "receive payload buffer overflow";
    end;
  end;
end;

ruleset c0: boolean; c1: boolean do
  rule "clock"
    !done() & errors + (c0 ? 1 : 0) + (c1 ? 1 : 0) <= ERRORS
  ==>
  var corrupt: array [Side] of boolean;
  begin
    corrupt[0] := c0;
    corrupt[1] := c1;
    errors := errors + (c0 ? 1 : 0) + (c1 ? 1 : 0);
    clock(corrupt);
    if age < AGE_LIMIT then
      age := age + 1;
    end;
  end;
end;

rule "run finished"
  done()
==>
begin
end;

ruleset l0: 1..LINK_MAX; l1: 1..LINK_MAX; n0: 1..NETWORK_MAX; n1: 1..NETWORK_MAX do
  startstate
  begin
    undefine block;
    errors := 0;
    age := 0;
    for s: Side do
      block[s].issued := 0;
      block[s].token := false;
      block[s].sched_top := false;
      block[s].sched_port := false;
      block[s].hold_out := true;
      block[s].freeze := true;
      block[s].hold_in_q := true;
      for k: 1..NETWORK_MAX do
        block[s].network[k] := true;
      end;
      block[s].frz_global := false;
      block[s].frz_local := false;
      block[s].pushed := 0;
      block[s].next := 0;
      block[s].expected := 0;
      block[s].scattered := 0;
      block[s].rx_wait := false;
      block[s].tries := 0;
      block[s].replay_request := false;
      block[s].lane := idle_flit(0);
      block[s].walking := false;
      block[s].resend := false;
      block[s].hist_read := empty_read();
      block[s].hist_write := false;
      block[s].written := 0;
      block[s].sram_out := empty_read();
      block[s].read_data := empty_read();
      block[s].replay_timing := false;
    end;
    block[0].latency := l0;
    block[1].latency := l1;
    for s: Side do
      for k: 1..LINK_MAX do
        if k <= block[s].latency then
          block[s].link[k] := idle_flit(0);
        end;
      end;
      -- One-way latency from the token edge to the partner's elastic output register
      block[s].queue_limit := 4 + block[s].latency + LIMIT_MARGIN;
    end;
    block[0].delay := n0;
    block[1].delay := n1;
  end;
end;

-- PROPERTIES
invariant "every run finishes"
  age < AGE_LIMIT | done();

