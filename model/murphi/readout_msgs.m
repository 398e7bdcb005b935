-- Readout protocol messages: event data with cumulative acknowledgement and
-- rewind, and register requests with stored replies, over a lossy network

const
  RING      : 2;   -- records in the ring
  RECORDS   : 4;   -- records written in one run
  REQUESTS  : 2;   -- register requests in one run
  CAPACITY  : 2;   -- datagrams in flight per direction
  LOSSES    : 2;   -- datagrams the network may lose in one run
  DUPLICATES: 1;   -- datagrams the network may duplicate in one run
  ACK_EXTRA : 0;   -- records freed beyond the acknowledgement (seeded bug when 1)

type
  Seq      : 0..RECORDS;
  RegSeq   : 0..REQUESTS;
  Slot     : 0..RING-1;
  Index    : 0..CAPACITY-1;
  Count    : 0..CAPACITY;
  Kind     : enum { DATA, ACK, REQUEST, REPLY };

  Message : record
    kind    : Kind;
    seq     : Seq;      -- record number, next expected, or request number
    payload : Seq;      -- record number read from the ring
  end;

  Channel : record
    count : Count;
    slot  : array [Index] of Message;
  end;

var
  -- board
  written  : Seq;
  sent     : Seq;
  high     : Seq;
  acked    : Seq;
  ring     : array [Slot] of Seq;
  executed : RegSeq;                       -- requests executed
  effects  : array [0..REQUESTS-1] of 0..2; -- side effects per request

  -- host
  delivered : Seq;
  completed : RegSeq;                      -- replies received

  -- network
  to_host  : Channel;
  to_board : Channel;
  losses   : 0..LOSSES;
  copies   : 0..DUPLICATES;

procedure enqueue(var c: Channel; m: Message);
begin
  assert c.count < CAPACITY "channel full";
  c.slot[c.count] := m;
  c.count := c.count + 1;
end;

procedure dequeue(var c: Channel; i: Index);
begin
  for j : Index do
    if j >= i & j < c.count - 1 then
      c.slot[j] := c.slot[j + 1];
    end;
  end;
  c.count := c.count - 1;
  undefine c.slot[c.count];
end;

function data(s: Seq; p: Seq): Message;
var m: Message;
begin
  m.kind := DATA; m.seq := s; m.payload := p;
  return m;
end;

function control(k: Kind; s: Seq): Message;
var m: Message;
begin
  m.kind := k; m.seq := s; undefine m.payload;
  return m;
end;

startstate "reset"
begin
  written := 0; sent := 0; high := 0; acked := 0;
  undefine ring;
  executed := 0;
  for r : 0..REQUESTS-1 do effects[r] := 0; end;
  delivered := 0; completed := 0;
  to_host.count := 0; undefine to_host.slot;
  to_board.count := 0; undefine to_board.slot;
  losses := 0; copies := 0;
end;

-- Board

rule "write record"
  written < RECORDS & written - acked < RING
==>
begin
  ring[written % RING] := written;
  written := written + 1;
end;

rule "send record"
  sent < written & to_host.count < CAPACITY
==>
begin
  enqueue(to_host, data(sent, ring[sent % RING]));
  sent := sent + 1;
  if sent > high then high := sent; end;
end;

rule "retransmit timeout"
  sent > acked
==>
begin
  sent := acked;
end;

-- Host

rule "host request"
  completed < REQUESTS & to_board.count < CAPACITY
==>
begin
  enqueue(to_board, control(REQUEST, completed));
end;

-- Delivery: board side

ruleset i : Index do
  rule "board receives"
    i < to_board.count
  ==>
  var m: Message;
  begin
    m := to_board.slot[i];
    dequeue(to_board, i);
    switch m.kind
    case ACK:
      if m.seq > high then
        error "acknowledgement beyond the newest record sent";
      end;
      if m.seq > acked then
        acked := m.seq + ACK_EXTRA;
        if acked > RECORDS then acked := RECORDS; end;
        if sent < acked then sent := acked; end;
      end;
    case REQUEST:
      if m.seq = executed then
        effects[m.seq] := effects[m.seq] + 1;
        executed := executed + 1;
        if to_host.count < CAPACITY then
          enqueue(to_host, control(REPLY, m.seq));
        end;
      elsif m.seq + 1 = executed then
        if to_host.count < CAPACITY then
          enqueue(to_host, control(REPLY, m.seq));
        end;
      elsif m.seq + 1 < executed then
        -- a late copy of an older request
      else
        error "request from the future";
      end;
    else
      error "unexpected datagram at the board";
    end;
  end;
end;

-- Delivery: host side

ruleset i : Index do
  rule "host receives"
    i < to_host.count
  ==>
  var m: Message;
  begin
    m := to_host.slot[i];
    dequeue(to_host, i);
    switch m.kind
    case DATA:
      if m.seq >= high then
        error "record number never sent";
      end;
      if m.seq = delivered then
        assert m.payload = m.seq "record overwritten before acknowledgement";
        delivered := delivered + 1;
      end;
      if to_board.count < CAPACITY then
        enqueue(to_board, control(ACK, delivered));
      end;
    case REPLY:
      if m.seq = completed then
        completed := completed + 1;
      elsif m.seq > completed then
        error "reply to a request not sent";
      end;
    else
      error "unexpected datagram at the host";
    end;
  end;
end;

-- Network faults

ruleset i : Index do
  rule "lose to host"
    i < to_host.count & losses < LOSSES
  ==>
  begin
    dequeue(to_host, i);
    losses := losses + 1;
  end;

  rule "lose to board"
    i < to_board.count & losses < LOSSES
  ==>
  begin
    dequeue(to_board, i);
    losses := losses + 1;
  end;

  rule "duplicate to host"
    i < to_host.count & to_host.count < CAPACITY & copies < DUPLICATES
  ==>
  begin
    enqueue(to_host, to_host.slot[i]);
    copies := copies + 1;
  end;

  rule "duplicate to board"
    i < to_board.count & to_board.count < CAPACITY & copies < DUPLICATES
  ==>
  begin
    enqueue(to_board, to_board.slot[i]);
    copies := copies + 1;
  end;
end;

rule "finished"
  acked = RECORDS & completed = REQUESTS & to_host.count = 0 & to_board.count = 0
==>
begin
end;

-- Properties

invariant "pointers ordered"
  acked <= sent & sent <= written & sent <= high & high <= written & written <= acked + RING;

invariant "in order and once"
  delivered <= high;

invariant "unacknowledged records kept"
  forall s : 0..RECORDS-1 do
    (s >= delivered & s < written) -> ring[s % RING] = s
  end;

invariant "acknowledged only what was delivered"
  acked <= delivered;

invariant "requests executed once"
  forall r : 0..REQUESTS-1 do
    effects[r] <= 1 & (r < executed -> effects[r] = 1) & (r >= executed -> effects[r] = 0)
  end;

invariant "replies only for executed requests"
  completed <= executed;

liveness "everything delivered and acknowledged"
  delivered = RECORDS & acked = RECORDS & completed = REQUESTS;

cover "ring full" written - acked = RING;
cover "rewound with records in flight" sent < high & to_host.count > 0;
cover "acknowledgement ahead of the sender"
  exists i : Index do i < to_board.count & to_board.slot[i].kind = ACK & to_board.slot[i].seq > sent end;
cover "duplicate record on its way to the host"
  exists i : Index do i < to_host.count & to_host.slot[i].kind = DATA & to_host.slot[i].seq < delivered end;
cover "late copy of an older request"
  exists i : Index do i < to_board.count & to_board.slot[i].kind = REQUEST & to_board.slot[i].seq + 1 < executed end;
cover "repeated request answered from the stored reply"
  exists i : Index do i < to_board.count & to_board.slot[i].kind = REQUEST & to_board.slot[i].seq + 1 = executed end;
