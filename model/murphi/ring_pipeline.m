-- SRAM ring pointer pipeline, one rule firing per SRAM clock cycle

const
  WORDS     : 4;   -- ring size in words
  RECORDS   : 4;   -- events offered in one run
  FULL      : 2;   -- words of the longest record
  ACK_EXTRA : 0;   -- words freed beyond the acknowledgement (seeded bug when 1)

type
  Ptr    : 0..2*WORDS-1;      -- word address with wrap bit
  Addr   : 0..WORDS-1;
  Seq    : 0..RECORDS;
  Length : 1..FULL;
  Op     : enum { NOP, RD, WR };

  Word : record
    rec : 0..RECORDS-1;
    idx : 0..FULL-1;
    len : Length;
  end;

  Command : record
    op      : Op;
    addr    : Addr;
    data    : Word;     -- write data, or the word a read sampled
    last    : boolean;  -- last write of a record
    end_ptr : Ptr;
  end;

var
  -- SRAM and its command pipeline
  mem  : array [Addr] of Word;
  pipe : array [0..1] of Command;

  -- writer
  write_ptr : Ptr;
  written   : Ptr;
  busy      : boolean;
  left      : 0..FULL;
  length    : Length;
  record_no : 0..RECORDS-1;
  events    : Seq;
  next_seq  : Seq;
  reduced   : Seq;
  dropped   : Seq;

  -- sender
  read_ptr  : Ptr;
  sent      : Ptr;
  send_seq  : Seq;
  high      : Ptr;
  high_seq  : Seq;
  acked     : Ptr;
  ack_seq   : Seq;
  rewind    : boolean;
  collected : 0..FULL;
  expected  : Length;

  -- ring end of each record, as the host echoes it in an acknowledgement
  record_end : array [0..RECORDS-1] of Ptr;

function distance(a: Ptr; b: Ptr): Ptr;
begin
  return (b + 2*WORDS - a) % (2*WORDS);
end;

function advance(a: Ptr; n: 0..FULL): Ptr;
begin
  return (a + n) % (2*WORDS);
end;

procedure idle(var c: Command);
begin
  c.op := NOP;
  undefine c.addr; undefine c.data; undefine c.last; undefine c.end_ptr;
end;

startstate "reset"
begin
  undefine mem;
  idle(pipe[0]); idle(pipe[1]);
  write_ptr := 0; written := 0; busy := false;
  undefine left; undefine length; undefine record_no;
  events := 0; next_seq := 0; reduced := 0; dropped := 0;
  read_ptr := 0; sent := 0; send_seq := 0; high := 0; high_seq := 0;
  acked := 0; ack_seq := 0; rewind := false;
  collected := 0; undefine expected;
  undefine record_end;
end;

ruleset event : 0..FULL; ack : Seq; timeout : boolean do
rule "cycle"
  (event = 0 | (!busy & events < RECORDS)) &
  (ack = 0 | ack <= high_seq) &
  (!timeout | (send_seq > ack_seq & !rewind))
==>
var
  written_now : Ptr;
  acked_now   : Ptr;
  rewind_now  : boolean;
  reads       : boolean;
  command     : Command;
  free        : 0..2*WORDS;
  size        : 0..FULL;
begin
  written_now := written;
  acked_now := acked;
  rewind_now := rewind;
  reads := pipe[0].op = RD | pipe[1].op = RD;
  idle(command);

  -- data phase of the command issued two cycles ago
  switch pipe[1].op
  case WR:
    mem[pipe[1].addr] := pipe[1].data;
    if pipe[1].last then
      written := pipe[1].end_ptr;
    end;
  case RD:
    if !rewind_now then
      assert !isundefined(pipe[1].data.rec) "read of an unwritten word";
      assert pipe[1].data.rec = send_seq & pipe[1].data.idx = collected
        "read returned a word of another record";
      if collected = 0 then
        expected := pipe[1].data.len;
      end;
      collected := collected + 1;
      if collected = expected then
        sent := advance(sent, expected);
        send_seq := send_seq + 1;
        collected := 0;
        undefine expected;
        if send_seq > high_seq then
          high := sent;
          high_seq := send_seq;
        end;
      end;
    end;
  else
  end;

  -- acknowledgement and timeout
  if ack > ack_seq then
    acked := advance(record_end[ack - 1], ACK_EXTRA);
    ack_seq := ack;
    if ack > send_seq then
      rewind := true;
    end;
  end;
  if timeout then
    rewind := true;
  end;

  -- one SRAM command, writes first
  if busy then
    command.op := WR;
    command.addr := write_ptr % WORDS;
    command.data.rec := record_no;
    command.data.idx := length - left;
    command.data.len := length;
    left := left - 1;
  elsif event > 0 then
    events := events + 1;
    free := WORDS - distance(acked_now, write_ptr);
    if free >= event then
      size := event;
    elsif free >= 1 then
      size := 1;
      reduced := reduced + 1;
    else
      size := 0;
      dropped := dropped + 1;
    end;
    if size > 0 then
      busy := true;
      record_no := next_seq;
      next_seq := next_seq + 1;
      length := size;
      record_end[record_no] := advance(write_ptr, size);
      command.op := WR;
      command.addr := write_ptr % WORDS;
      command.data.rec := record_no;
      command.data.idx := 0;
      command.data.len := size;
      left := size - 1;
    end;
  elsif !rewind_now & !rewind & distance(read_ptr, written_now) > 0 then
    command.op := RD;
    command.addr := read_ptr % WORDS;
    command.data := mem[read_ptr % WORDS];
    read_ptr := advance(read_ptr, 1);
  end;

  if command.op = WR then
    if !isundefined(mem[command.addr].rec) then
      assert mem[command.addr].rec < ack_seq "overwrite of an unacknowledged record";
    end;
    write_ptr := advance(write_ptr, 1);
    if left = 0 then
      busy := false;
      command.last := true;
      command.end_ptr := write_ptr;
      undefine left; undefine length; undefine record_no;
    else
      command.last := false;
    end;
  end;

  -- rewind once no read is in flight, taking this cycle's acknowledgement
  if rewind_now & !reads then
    read_ptr := acked;
    sent := acked;
    send_seq := ack_seq;
    collected := 0;
    undefine expected;
    rewind := false;
  end;

  pipe[1] := pipe[0];
  pipe[0] := command;
end;
end;

invariant "pointers ordered"
  distance(acked, written) + distance(written, write_ptr) = distance(acked, write_ptr) &
  distance(acked, write_ptr) <= WORDS &
  distance(acked, high) <= distance(acked, written) &
  (rewind | distance(acked, sent) + distance(sent, read_ptr) + distance(read_ptr, written)
            = distance(acked, written));

invariant "sequence numbers ordered"
  ack_seq <= high_seq & high_seq <= next_seq & (rewind | (ack_seq <= send_seq & send_seq <= high_seq));

invariant "every event accounted"
  events = next_seq + dropped & reduced <= next_seq;

liveness "every event written and acknowledged"
  events = RECORDS & !busy & ack_seq = next_seq;

cover "header-only record" reduced > 0;
cover "event dropped" dropped > 0;
cover "rewind waiting for reads" rewind & (pipe[0].op = RD | pipe[1].op = RD);
cover "acknowledgement passed the sender" rewind & ack_seq > send_seq;
cover "ring full" distance(acked, write_ptr) = WORDS;
cover "record wraps the ring" busy & write_ptr % WORDS = 0 & left > 0;
