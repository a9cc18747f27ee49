-- SIZES
const
  DEPTH: 2;           -- receive FIFO entries
  FLIGHT: 3;          -- beats in flight per direction
  NUMBERS: 4;         -- packet sequence numbers
  RESETS: 3;          -- reset events after power-up

type
  end_id: 0..1;
  entries: 0..DEPTH;
  number: 0..NUMBERS - 1;

  -- FIRST and LAST have frame high, the rest are idle codes
  code: enum { FIRST, LAST, NONE, CREDIT, TOKEN, ACK };

  beat: record
    kind: code;
    packet: number;   -- frames only
  end;

  wire: record
    beats: array [0..FLIGHT - 1] of beat;
    count: 0..FLIGHT;
  end;

  mode: enum { DOWN, WAIT_ACK, RUN };
  cause: enum { LINK_RESET, CORE_RESET };
  sending: enum { TX_IDLE, TX_BODY, TX_TAIL };   -- body: first beat sent; tail: idle beat owed

  link_end: record
    state: mode;
    reason: cause;           -- DOWN only
    announced: boolean;      -- WAIT_ACK only: leading NONE beat sent
    credits: entries;
    outstanding: entries;
    fifo: entries;
    transmit: sending;
    ack_due: boolean;
    receiving: boolean;
    receive_packet: number;  -- while receiving
    after_token: boolean;    -- previous received beat was a token
    head: number;            -- output queue head, packets sent whole and unwritten
  end;

var
  ends: array [end_id] of link_end;
  wires: array [end_id] of wire;          -- wires[e] carries beats from e
  gap_allowed: array [end_id] of boolean;   -- either end reset since the last write
  resets: 0..RESETS;

-- FUNCTIONS
function partner(e: end_id): end_id;
begin
  return 1 - e;
end;

function owed(e: end_id): 0..DEPTH;
var free: entries;
begin
  if ends[e].state != RUN then
    return 0;
  end;
  -- a packet in progress already holds its entry
  free := DEPTH - ends[e].fifo - (ends[e].receiving ? 1 : 0);
  if free > ends[e].outstanding then
    return free - ends[e].outstanding;
  end;
  return 0;
end;

function in_flight(d: end_id; k: code): 0..FLIGHT;
var n: 0..FLIGHT;
begin
  n := 0;
  for i: 0..FLIGHT - 1 do
    if i < wires[d].count then
      if wires[d].beats[i].kind = k then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure push(d: end_id; k: code);
var slot: 0..FLIGHT - 1;
begin
  slot := wires[d].count;
  wires[d].beats[slot].kind := k;
  if k = FIRST | k = LAST then
    wires[d].beats[slot].packet := ends[d].head;
  end;
  wires[d].count := wires[d].count + 1;
end;

function pop(d: end_id): beat;
var b: beat;
begin
  b := wires[d].beats[0];
  for i: 0..FLIGHT - 2 do
    wires[d].beats[i] := wires[d].beats[i + 1];
  end;
  undefine wires[d].beats[FLIGHT - 1];
  wires[d].count := wires[d].count - 1;
  return b;
end;

-- RESET
procedure clear_end(e: end_id);
begin
  ends[e].credits := 0;
  ends[e].outstanding := 0;
  ends[e].fifo := 0;
  ends[e].transmit := TX_IDLE;
  ends[e].ack_due := false;
  ends[e].receiving := false;
  undefine ends[e].receive_packet;
  undefine ends[e].after_token;
  undefine ends[e].announced;
end;

procedure enter_down(e: end_id; why: cause);
begin
  clear_end(e);
  ends[e].state := DOWN;
  ends[e].reason := why;
  for d: end_id do
    gap_allowed[d] := true;
  end;
end;

-- TRANSMIT
-- One beat a link clock.  Start selects a packet over an idle beat
-- when the rules allow both.
function may_start(e: end_id): boolean;
begin
  return ends[e].state = RUN & !ends[e].ack_due & ends[e].transmit = TX_IDLE
       & owed(e) = 0 & ends[e].credits > 0;
end;

procedure transmit(e: end_id; start: boolean);
begin
  alias me: ends[e] do
    switch me.state
    case DOWN:
      if me.reason = CORE_RESET then
        push(e, TOKEN);
      else
        push(e, NONE);
      end;

    case WAIT_ACK:
      if me.announced then
        push(e, TOKEN);
      else
        push(e, NONE);
        me.announced := true;
      end;

    case RUN:
      if me.ack_due then
        push(e, ACK);
        me.ack_due := false;
      elsif me.transmit = TX_BODY then
        push(e, LAST);
        assert me.head < NUMBERS - 1 "sequence numbers too few";
        me.head := me.head + 1;
        me.transmit := TX_TAIL;
      elsif owed(e) > 0 then
        push(e, CREDIT);
        me.outstanding := me.outstanding + 1;
        me.transmit := TX_IDLE;
      elsif me.transmit = TX_TAIL | !start then
        push(e, NONE);
        me.transmit := TX_IDLE;
      else
        assert may_start(e) "start without credit";
        push(e, FIRST);
        me.credits := me.credits - 1;
        me.transmit := TX_BODY;
      end;
    endswitch;
  endalias;
end;

-- RECEIVE
-- Numbers of one direction count from the packet after the last one
-- written, so the next packet expected is always 0.
procedure renumber(d: end_id; shift: number);
begin
  ends[d].head := ends[d].head - shift;
  for i: 0..FLIGHT - 1 do
    if i < wires[d].count then
      if wires[d].beats[i].kind = FIRST | wires[d].beats[i].kind = LAST then
        assert wires[d].beats[i].packet >= shift "stale packet on the wire";
        wires[d].beats[i].packet := wires[d].beats[i].packet - shift;
      end;
    end;
  end;
  if ends[partner(d)].receiving then
    assert ends[partner(d)].receive_packet >= shift "stale packet in progress";
    ends[partner(d)].receive_packet := ends[partner(d)].receive_packet - shift;
  end;
end;

procedure write_packet(e: end_id; p: number);
var d: end_id;
begin
  d := partner(e);
  assert ends[e].fifo < DEPTH "receive FIFO overflow";
  ends[e].fifo := ends[e].fifo + 1;

  assert p < ends[d].head "packet out of order or repeated";
  assert p = 0 | gap_allowed[d] "packet lost without reset";
  gap_allowed[d] := false;
  renumber(d, p + 1);
end;

-- Packets the partner finished before this end runs are lost.
procedure forget_lost(e: end_id);
begin
  renumber(partner(e), ends[partner(e)].head);
end;

procedure take_token(e: end_id);
begin
  if ends[e].state != RUN then
    forget_lost(e);
  end;

  alias me: ends[e] do
    me.receiving := false;
    undefine me.receive_packet;
    me.transmit := TX_IDLE;     -- abort; packet stays queued
    me.credits := 0;
    me.outstanding := 0;
    me.ack_due := true;
    me.state := RUN;
    undefine me.announced;
  endalias;
end;

procedure receive(e: end_id; b: beat);
var first_token: boolean;
begin
  alias me: ends[e] do
    if me.state = DOWN then
      return;
    end;

    first_token := b.kind = TOKEN & !me.after_token;
    me.after_token := b.kind = TOKEN;

    if me.state = RUN then
      switch b.kind
      case FIRST:
        assert !me.receiving "packet start inside packet";
        assert me.outstanding > 0 "packet without credit";
        me.outstanding := me.outstanding - 1;
        me.receiving := true;
        me.receive_packet := b.packet;

      case LAST:
        assert me.receiving "packet end without start";
        assert me.receive_packet = b.packet "packet built from two packets";
        me.receiving := false;
        undefine me.receive_packet;
        write_packet(e, b.packet);

      else
        -- idle beat cuts a packet short
        me.receiving := false;
        undefine me.receive_packet;
        if b.kind = CREDIT then
          assert me.credits < DEPTH "credit over grant";
          me.credits := me.credits + 1;
        end;
      endswitch;

    elsif b.kind = ACK then
      forget_lost(e);
      me.state := RUN;
      undefine me.announced;
    end;

    if first_token then
      take_token(e);
    end;
  endalias;
end;

-- RULES
ruleset e: end_id do

  -- output queue empty or packet held back
  rule "send beat"
    wires[e].count < FLIGHT
  ==>
  begin
    transmit(e, false);
  end;

  rule "send packet"
    wires[e].count < FLIGHT & may_start(e)
  ==>
  begin
    transmit(e, true);
  end;

  rule "receive beat"
    wires[partner(e)].count > 0
  ==>
  begin
    receive(e, pop(partner(e)));
  end;

  rule "core reads entry"
    ends[e].state != DOWN & ends[e].fifo > 0
  ==>
  begin
    ends[e].fifo := ends[e].fifo - 1;
  end;

  ruleset why: cause do
    rule "reset"
      ends[e].state != DOWN & resets < RESETS
    ==>
    begin
      resets := resets + 1;
      enter_down(e, why);
    end;
  endruleset;

  -- A reset lasts at least a round trip, so the acknowledge to any
  -- token sent before it arrives while the end is still down.
  rule "release"
    ends[e].state = DOWN & in_flight(e, TOKEN) = 0
    & !ends[partner(e)].ack_due & in_flight(partner(e), ACK) = 0
  ==>
  begin
    ends[e].state := WAIT_ACK;
    undefine ends[e].reason;
    ends[e].announced := false;
    ends[e].after_token := true;     -- a run already under way is not new
  end;

endruleset;

-- POWER-UP
startstate "power-up"
begin
  for e: end_id do
    wires[e].count := 0;
    undefine wires[e].beats;
  end;
  for e: end_id do
    enter_down(e, LINK_RESET);
    ends[e].head := 0;
  end;
  for e: end_id do
    gap_allowed[e] := false;
  end;
  resets := 0;
end;

-- PROPERTIES
-- Handshakes over: both ends run, no token or acknowledge anywhere.
function settled(): boolean;
begin
  for e: end_id do
    if ends[e].state != RUN | ends[e].ack_due
     | in_flight(e, TOKEN) > 0 | in_flight(e, ACK) > 0 then
      return false;
    end;
  end;
  return true;
end;

-- credits held + grants in flight + packets in flight = granted count
invariant "credit accounting"
  settled() ->
  forall s: end_id do
    ends[s].credits + in_flight(partner(s), CREDIT) + in_flight(s, FIRST)
      = ends[partner(s)].outstanding
  end;

invariant "no over-grant"
  settled() ->
  forall r: end_id do
    ends[r].outstanding + ends[r].fifo + (ends[r].receiving ? 1 : 0) <= DEPTH
  end;

-- quiet link: every free entry is held as a credit by the partner
invariant "no lost credit"
  (settled() & wires[0].count = 0 & wires[1].count = 0) ->
  forall s: end_id do
    (owed(partner(s)) = 0 & !ends[partner(s)].receiving & ends[s].transmit = TX_IDLE)
      -> ends[s].credits = DEPTH - ends[partner(s)].fifo
  end;

liveness "A sends a packet"
  ends[0].transmit = TX_BODY;

liveness "B sends a packet"
  ends[1].transmit = TX_BODY;

-- COVERAGE
cover "token into a partner in reset"
  exists s: end_id do
    ends[partner(s)].state = DOWN & in_flight(s, TOKEN) > 0
  end;

cover "both ends in reset"
  resets > 0 & ends[0].state = DOWN & ends[1].state = DOWN;

cover "one end runs, the other waits"
  exists e: end_id do
    ends[e].state = RUN & ends[partner(e)].state = WAIT_ACK
  end;

cover "core reset under an incoming packet"
  exists e: end_id do
    ends[e].state = DOWN & ends[e].reason = CORE_RESET
      & ends[partner(e)].transmit = TX_BODY
  end;

cover "packet cut short on the wire"
  exists d: end_id do
    exists i: 0..FLIGHT - 2 do
      i + 1 < wires[d].count & wires[d].beats[i].kind = FIRST
        & wires[d].beats[i + 1].kind != LAST
    end
  end;

cover "receive FIFO full"
  exists e: end_id do
    ends[e].fifo = DEPTH
  end;

cover "traffic both ways after the last reset"
  resets = RESETS & ends[0].fifo > 0 & ends[1].fifo > 0;
