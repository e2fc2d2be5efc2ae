-- Sequence space 8 with half window 4 stands for 256 and 128, and 2 tries for 8.
-- Three payloads per stream keep the sequence below the wrap.
const
  SEQ_SPACE: 8;
  HALF: 4;
  PAYLOADS: 3;
  CAPACITY: 1;
  MAX_TRIES: 2;
  RESTART_GUARD: true;

type
  Side: 0..1;
  Seq: 0..SEQ_SPACE - 1;
  Stream: 0..1;
  Kind: enum { IDLE, DATA, REPLAY, TRAIN, BAD };

  -- BAD is any flit whose CRC or type check fails
  Flit: record
    kind: Kind;
    seq: Seq;
    aligned: boolean;
    stream: Stream;                       -- sender's DATA entries, mod 2
  end;

  Channel: record
    count: 0..CAPACITY;
    slot: array [0..CAPACITY - 1] of Flit;
  end;

  Port: record
    link: enum { TRAINING, UP };
    heard: boolean;                       -- good TRAIN since entering TRAIN
    rx: enum { NORMAL, WAIT };
    expected: 0..PAYLOADS;
    tries: 0..MAX_TRIES;
    replay_request: boolean;
    next: 0..PAYLOADS;
    resending: boolean;
    walk: 0..PAYLOADS;
    stream: Stream;
    partner: Stream;                      -- partner stream, from its first flit
  end;

var
  port: array [Side] of Port;
  wire: array [Side] of Channel;          -- wire[e] carries flits sent by e
  stale: array [Side] of 0..CAPACITY;     -- flits e sent before its restart, in flight

-- CHANNEL
function last_is(e: Side; f: Flit): boolean;
begin
  if wire[e].count = 0 then
    return false;
  end;
  return wire[e].slot[wire[e].count - 1] = f;
end;

procedure push(e: Side; f: Flit);
begin
  assert wire[e].count < CAPACITY "channel overflow";
  wire[e].slot[wire[e].count] := f;
  wire[e].count := wire[e].count + 1;
end;

procedure flush(e: Side);
begin
  wire[e].count := 0;
  undefine wire[e].slot;
end;

-- The guard after a restart lasts twice the one-way latency. It ends when this
-- port's old flits have reached the partner and the flits that the partner sent
-- until then have arrived here, so those are dropped.
procedure drain_stale(e: Side);
begin
  if stale[e] > 0 then
    stale[e] := stale[e] - 1;
    if stale[e] = 0 then
      flush(1 - e);
    end;
  end;
end;

procedure pop(e: Side);
begin
  for i: 0..CAPACITY - 1 do
    if i + 1 < wire[e].count then
      wire[e].slot[i] := wire[e].slot[i + 1];
    end;
  end;
  wire[e].count := wire[e].count - 1;
  undefine wire[e].slot[wire[e].count];
  drain_stale(e);
end;

function distance(s: Seq; e: Seq): Seq;
begin
  return (s + SEQ_SPACE - e) % SEQ_SPACE;
end;

-- PORT STATE CHANGES
procedure clear_sequence(e: Side);
begin
  port[e].heard := false;
  port[e].rx := NORMAL;
  port[e].expected := 0;
  port[e].tries := 0;
  port[e].replay_request := false;
  port[e].next := 0;
  port[e].resending := false;
  undefine port[e].walk;
  undefine port[e].partner;
end;

procedure restart(e: Side);
begin
  if RESTART_GUARD then
    flush(1 - e);
    stale[e] := wire[e].count;
  end;
  port[e].link := TRAINING;
  clear_sequence(e);
end;

procedure enter_data(e: Side);
begin
  port[e].link := UP;
  port[e].stream := 1 - port[e].stream;
  clear_sequence(e);
end;

procedure raise_error(e: Side);
begin
  if port[e].rx = NORMAL then
    port[e].rx := WAIT;
    port[e].replay_request := true;
    port[e].tries := 1;
  end;
end;

procedure end_wait(e: Side);
begin
  port[e].rx := NORMAL;
  port[e].tries := 0;
end;

procedure decode_replay(e: Side; s: Seq);
begin
  if distance(port[e].next, s) > HALF then
    error "REPLAY outside the window";
  end;
  if s = port[e].next then
    port[e].resending := false;
    undefine port[e].walk;
  else
    port[e].resending := true;
    port[e].walk := s;
  end;
end;

-- RECEIVER
procedure receive(e: Side; f: Flit);
var d: Seq;
begin
  if port[e].link = TRAINING then
    switch f.kind
    case BAD:
    case TRAIN:
      if port[e].heard & f.aligned then
        enter_data(e);
      else
        port[e].heard := true;
      end;
    case IDLE, DATA, REPLAY:
      if port[e].heard then
        enter_data(e);
      end;
    end;
    return;
  end;

  if f.kind = IDLE | f.kind = DATA | f.kind = REPLAY then
    if isundefined(port[e].partner) then
      port[e].partner := f.stream;
    elsif port[e].partner != f.stream then
      error "flit from another stream of the partner";
    end;
  end;

  switch f.kind
  case BAD:
    raise_error(e);
  case TRAIN:
    if !f.aligned then
      restart(e);
    elsif !isundefined(port[e].partner) then
      error "TRAIN(aligned) after the partner's first flit in DATA";
    end;
  case REPLAY:
    decode_replay(e, f.seq);
  case IDLE:
    d := distance(f.seq, port[e].expected);
    if d = 0 then
      if port[e].rx = WAIT then
        end_wait(e);
      end;
    elsif d < HALF then
      raise_error(e);
    end;
  case DATA:
    d := distance(f.seq, port[e].expected);
    if d = 0 then
      port[e].expected := port[e].expected + 1;
      if port[e].rx = WAIT then
        end_wait(e);
      end;
    elsif d < HALF then
      raise_error(e);
    end;
  end;
end;

-- TRANSMITTER
function follows(e: Side): boolean;
begin
  return port[1 - e].link = UP
       & (isundefined(port[1 - e].partner) | port[1 - e].partner = port[e].stream);
end;

-- Stands for the stated bound on the round trip: no sequence number in use at
-- the partner, and no REPLAY on its way back, falls half the space behind next.
-- Tokens stop while the partner is out of DATA, so no payload is taken then.
function window_open(e: Side): boolean;
var other: Side;
begin
  other := 1 - e;
  if port[e].next = PAYLOADS | !follows(e)
     | distance(port[e].next, port[other].expected) >= HALF then
    return false;
  end;
  for i: 0..CAPACITY - 1 do
    if i < wire[other].count then
      if wire[other].slot[i].kind = REPLAY
         & distance(port[e].next, wire[other].slot[i].seq) >= HALF then
        return false;
      end;
    end;
  end;
  return true;
end;

function make_train(e: Side): Flit;
var f: Flit;
begin
  undefine f;
  f.kind := TRAIN;
  f.aligned := port[e].heard;
  return f;
end;

function make_idle(e: Side): Flit;
var f: Flit;
begin
  undefine f;
  f.kind := IDLE;
  f.seq := port[e].next;
  f.stream := port[e].stream;
  return f;
end;

ruleset e: Side do

  -- The zero words between TRAIN slots read as BAD flits, as does a corrupted TRAIN
  rule "send TRAIN"
    port[e].link = TRAINING & wire[e].count < CAPACITY & !last_is(e, make_train(e))
  ==>
  begin
    push(e, make_train(e));
  end;

  rule "send REPLAY"
    port[e].link = UP & port[e].replay_request & wire[e].count < CAPACITY
  ==>
  var f: Flit;
  begin
    undefine f;
    f.kind := REPLAY;
    f.seq := port[e].expected;
    f.stream := port[e].stream;
    push(e, f);
    port[e].replay_request := false;
  end;

  rule "resend"
    port[e].link = UP & !port[e].replay_request & port[e].resending
    & wire[e].count < CAPACITY
  ==>
  var f: Flit;
  begin
    if port[e].walk >= port[e].next then
      error "resend of a history entry written before the restart";
    end;
    undefine f;
    f.kind := DATA;
    f.seq := port[e].walk;
    f.stream := port[e].stream;
    push(e, f);
    port[e].walk := port[e].walk + 1;
    if port[e].walk = port[e].next then
      port[e].resending := false;
      undefine port[e].walk;
    end;
  end;

  rule "send DATA"
    port[e].link = UP & !port[e].replay_request & !port[e].resending
    & wire[e].count < CAPACITY & window_open(e)
  ==>
  var f: Flit;
  begin
    undefine f;
    f.kind := DATA;
    f.seq := port[e].next;
    f.stream := port[e].stream;
    push(e, f);
    port[e].next := port[e].next + 1;
  end;

  -- Repeated IDLE flits with the same seq carry nothing new, so one at a time is sent
  rule "send IDLE"
    port[e].link = UP & !port[e].replay_request & !port[e].resending
    & wire[e].count < CAPACITY & !last_is(e, make_idle(e))
  ==>
  begin
    push(e, make_idle(e));
  end;

  rule "receive"
    wire[1 - e].count > 0
  ==>
  var f: Flit;
  var deaf: boolean;
  begin
    f := wire[1 - e].slot[0];
    deaf := stale[e] > 0;
    pop(1 - e);
    if !deaf then
      receive(e, f);
    end;
  end;

  rule "retry timer expires"
    port[e].link = UP & port[e].rx = WAIT & !port[e].replay_request
  ==>
  begin
    if port[e].tries = MAX_TRIES then
      restart(e);
    else
      port[e].tries := port[e].tries + 1;
      port[e].replay_request := true;
    end;
  end;

  rule "restart"
    !(port[e].link = TRAINING & !port[e].heard)
  ==>
  begin
    restart(e);
  end;

  ruleset i: 0..CAPACITY - 1 do
    rule "corrupt"
      i < wire[e].count & wire[e].slot[i].kind != BAD
    ==>
    begin
      undefine wire[e].slot[i];
      wire[e].slot[i].kind := BAD;
    end;
  end;

end;

startstate
begin
  undefine port;
  for e: Side do
    port[e].stream := 0;
    wire[e].count := 0;
    undefine wire[e].slot;
    stale[e] := 0;
  end;
  for e: Side do
    restart(e);
  end;
end;

-- PROPERTIES
invariant "both ends in DATA follow each other's stream"
  (port[0].link = UP & port[1].link = UP) -> (follows(0) & follows(1));

invariant "sequence state agrees"
  forall e: Side do
    (port[e].link = UP & follows(e))
    -> (port[1 - e].expected <= port[e].next
        & port[e].next - port[1 - e].expected <= HALF)
  end;

liveness "every payload delivered and both ends quiet"
  forall e: Side do
    port[e].link = UP & port[e].rx = NORMAL & !port[e].replay_request
    & !port[e].resending & wire[e].count = 0 & follows(e)
    & port[e].next = PAYLOADS & port[1 - e].expected = PAYLOADS
  end;
