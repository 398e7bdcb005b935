Event buffer and readout protocol
=================================

Accepted events are stored as records in a ring in the external SRAM and sent
to the host over UDP. The host acknowledges what it has received, and only
acknowledged space is reused, so an event is lost only when the ring is full
and never because a datagram was lost. The same link carries register requests,
which are executed exactly once however often the host repeats them.

Ring and pointers
-----------------

The ring is the whole SRAM, 2^19 words of 36 bits. Records have a variable
length in words and are written back to back, wrapping at the end of the
ring. Each pointer is a word address with one extra wrap bit (20 bits), so a
full ring and an empty ring differ and every comparison is a subtraction
modulo 2^20. A smaller ring can be set with ``RING_SIZE`` (see SRAM
controller), and 2^RING_SIZE then takes the place of 2^19 and
2^(RING_SIZE + 1) that of 2^20.

.. list-table:: Ring pointers
   :header-rows: 1

   * - Pointer
     - Meaning
     - Moved by
   * - ``write``
     - next word the writer will write
     - writer, one word per write command
   * - ``written``
     - end of the last complete record in the SRAM
     - writer, once the last write of a record has reached the SRAM
   * - ``read``
     - next word the sender will read
     - sender, one word per read command
   * - ``sent``
     - end of the last record handed complete to the MAC
     - sender, at the end of each record
   * - ``high``
     - highest ``sent`` since reset (the ring end of the newest datagram)
     - sender
   * - ``acked``
     - end of the last record the host has acknowledged
     - an acknowledgement

They stay in the order ``acked <= sent <= read <= written <= write <= acked +
2^19``, with ``acked <= high <= written``, each distance taken modulo 2^20.
The one exception is a pending rewind after an acknowledgement that passed
``sent`` (see below). Until the rewind takes effect ``sent`` and ``read``
lag behind ``acked``. Words from ``acked`` to ``write`` belong to the board and are
never overwritten. Words from ``written`` to ``write`` are being written and
are never read.

Writer
~~~~~~

The event builder hands the writer complete records through its record
buffer, so the length of a record is known at its header. At the header the writer compares
the length with the free space ``acked + 2^19 - write``:

- If the record fits, it is written in full.
- Otherwise, if one header fits, a header-only record is written with the
  truncated and header-only flags set, and ``HEADER_ONLY`` is incremented.
- Otherwise the event is dropped and ``EVENTS_DROPPED`` is incremented.

The writer compares against the ``acked`` register, so an acknowledgement
accepted in the same cycle is seen one cycle later. A record that has already
been reduced stays reduced.

SRAM pipeline
~~~~~~~~~~~~~

The SRAM is a pipelined no-bus-latency part. A command (read or write) is
issued on one cycle, and its data is on the bus two cycles later. One command
is issued per cycle, and a waiting write goes before a waiting read. We do not
rely on the SRAM's own forwarding of a read that follows a write to the same
address. Instead the writer moves ``written`` to the end of a record only
once the data of the record's last write has been on the bus. ``written`` is
loaded at the end of that data-phase cycle, two cycles after the write was
issued. A read command is issued only for a word below ``written``.

Sender
~~~~~~

The sender reads a record word by word from ``read``, collects it in the
transmit buffer, and when the last word has returned hands the record to the
MAC as one datagram and moves ``sent`` to its end.

A rewind is requested by a timeout or by an acknowledgement that passes
``sent``. While it is pending the sender issues no read and discards any read
data that returns. The rewind takes effect in the first cycle that starts with
no read in flight, at most two cycles after the request (ten in the
controller, whose fabric stages lengthen the pipeline). It then drops the
partly collected record and sets ``read`` and ``sent`` to ``acked``,
including an acknowledgement accepted in that same cycle. That is the only
bypass in the ring. The stalls are the write priority on the SRAM bus and the
read stall during a pending rewind.

Datagrams
---------

Every datagram is one UDP payload that starts with its type. Sequence numbers
count records (32 bits) and register requests (16 bits). A 32-bit record
sequence number does not wrap within a run, so an old duplicate can never be
taken for a new record.

.. list-table:: Datagram fields used by the protocol
   :header-rows: 1

   * - Type
     - Direction
     - Fields
   * - event data
     - board to host
     - record sequence number, ring end pointer of the record, the record
   * - acknowledgement
     - host to board
     - next record sequence number expected, ring end pointer of the last
       record received
   * - register request
     - host to board
     - request sequence number, read, write or statistics drain, address,
       data
   * - register reply
     - board to host
     - request sequence number, status, address, data, statistics records
       of a drain

One record goes in one datagram. A record must therefore fit in 1,472 bytes of
UDP payload less the header (about 1,440 bytes, against about 200 bytes for a
typical record). The event builder truncates a longer record and flags it.

Acknowledgement
~~~~~~~~~~~~~~~

The host delivers records strictly in order and keeps no out-of-order
records. A datagram with the next expected sequence number is delivered. Any
other event datagram (a duplicate or one after a gap) is dropped. The host
sends an acknowledgement after every event datagram it receives, delivered or
not, carrying its current next expected number and the ring end pointer of the
last record it delivered.

The board judges an acknowledgement by its sequence number, never by its ring
pointer, because a stale acknowledgement can be delayed in the network long
enough for its 20-bit pointer to alias. It is accepted when its number lies
after that of ``acked`` and not after that of ``high``, and ``acked`` then
takes its ring pointer. An acknowledgement at or before ``acked`` is stale and
is ignored. One after ``high`` cannot come from a correct host. It is dropped
and counted in ``PROTOCOL_ERRORS``.

Timeout and rewind
~~~~~~~~~~~~~~~~~~

While ``sent`` is after ``acked`` a retransmit timer runs. It restarts on every
acknowledgement that moves ``acked``. When it expires the sender rewinds to
``acked`` and sends every record from there again. An acknowledgement that
passes ``sent`` (which can happen after a rewind, when acknowledgements of the
first pass are still on their way) also moves ``sent`` and ``read`` to the new
``acked``, through the same rewind.

Register requests
~~~~~~~~~~~~~~~~~

The host keeps one register request outstanding and repeats it until the reply
comes. The board keeps the sequence number of the last request it executed
and the reply it sent.

.. list-table:: Register request handling
   :header-rows: 1

   * - Request sequence number
     - Action
   * - last executed + 1
     - execute, store the reply, send it
   * - last executed
     - send the stored reply again, do not execute
   * - older than last executed
     - drop silently (a late copy of a repeated request)
   * - after last executed + 1
     - drop and count as a protocol error (``REQUEST_ERRORS``)

Numbers are compared modulo 2^16. A number 1 to 32,767 ahead of the last
executed one lies after it, and one 32,768 to 65,535 ahead is older. After an
eth reset the board holds no last number and executes the next request
whatever its number.

Late copies of older requests are normal. The host repeats a request on a
timeout, so one copy can still be in the network after the next request has
been executed, and counting it as an error would make the protocol error
counter useless. The host drops a reply whose sequence number is not that of
its outstanding request. The 16-bit request number assumes that no copy stays
in the network for 65,536 requests.

Model check
-----------

The protocol and the ring pipeline are checked with two small Murphi models
in ``model/murphi`` (``make model``, run outside CI). Both are sized at the
smallest point where requests collide, and every property below was checked
over the whole reachable state space.

.. list-table:: Models
   :header-rows: 1

   * - Model
     - Size
     - Checks
   * - messages (``readout_msgs.m``)
     - ring of 2 records, 4 records and 2 register requests per run, 2
       datagrams in flight per direction, at most 2 losses and 1 duplicate
     - records delivered once, in order and intact (a record overwritten
       before its acknowledgement is delivered with the wrong contents),
       pointer order, each register request executed exactly once, no
       unexpected datagram, and from every state a path to all records
       delivered and acknowledged and all requests completed
   * - ring pipeline (``ring_pipeline.m``)
     - ring of 4 words, records of 1 or 2 words, 4 events per run, the
       two-cycle SRAM pipeline
     - pointer and sequence order, no write over an unacknowledged record,
       no read of an unwritten word or of a word of another record, every
       event written, reduced or dropped, and from every state a path to
       every record acknowledged

Any datagram that a state does not expect is an error in the messages
model. A loss, duplicate, reordering, timeout or acknowledgement can happen
at any point, and the timer may expire early. Cover properties make sure that
the models reach a full ring, a rewind with data in flight, an
acknowledgement that passes the sender, a header-only record, a record that
wraps the ring and the late copy of a request. A cover that is never reached
fails the run.

While writing the models we had to decide the following. Each decision has a
counterexample from a model run without it, and a test case in
``tests/cases/readout`` describes that trace and the expected behaviour for
the testbench.

- The host acknowledges duplicates too. Otherwise a lost last acknowledgement
  leaves the board retransmitting forever.
- An acknowledgement that passes ``sent`` moves ``sent`` and ``read`` with it.
  Otherwise ``acked`` overtakes ``sent``.
- A late copy of an older register request is dropped silently and is not
  an error.
- ``written`` moves only after the data phase of a record's last write.
  Otherwise the sender can read a word before its data reaches the SRAM.
- A rewind never takes effect while a read is in flight. Otherwise the old
  word returns into the new pass.

The models leave out the following. Sequence numbers and pointers never wrap
in the messages model (they count up to the end of a run), so aliasing of old
datagrams is argued above, not checked. The network holds at most two
datagrams per direction, and a datagram sent into a full direction is lost.
Records are units in the messages model and the data of a record is its
number. The pipeline model has no network. Its host acknowledges any record
that was sent at least once, possibly stale. It uses one clock, whereas in
the design the acknowledgements cross from the Ethernet domain. Resets of
either end, ARP, statistics records, several hosts and the timer's real
value are not modelled. A wider run of each model (a ring of 3 records with
5 records per run, and a ring of 5 words with records of up to 3 words and 6
events) also passed.

SRAM controller
---------------

``sram_ctrl`` in ``rtl/sram`` builds the ring and the sender in the sram domain
(120 MHz). The writer takes records from the event builder's stream, the
sender reads committed records back into a transmit buffer that the MAC drains
in the eth domain, and acknowledgements cross from the eth domain through a
small dual-clock FIFO. One SRAM command is issued per cycle, and a waiting
write goes before a waiting read. A write and a read never follow each other
directly. One cycle without a command separates them, so the data bus turns
around without contention in either direction (see *Specification*, section
SRAM interface timing).

.. list-table:: Ports of ``sram_ctrl``
   :header-rows: 1
   :widths: 34 12 54

   * - Ports
     - Domain
     - Use
   * - ``clk_sram``, ``sram_rst``, ``clk_eth``, ``eth_rst``
     - 
     - clocks and the two domain resets (synchronous, active high)
   * - ``rec_valid``, ``rec_data``, ``rec_first``, ``rec_last``,
       ``rec_ready``
     - sram
     - record stream from the event builder, trailer CRC zero
   * - ``rec_rst``
     - sram
     - reset of the record port, for the record buffer's sram side
   * - ``rec_flush``
     - sram
     - the record buffer's sram side held by the match reset
   * - ``evt_valid``, ``evt_data``, ``evt_last``, ``evt_ready``
     - eth
     - event datagrams to the MAC: sequence number, end pointer, record
   * - ``ack_valid``, ``ack_seq``, ``ack_ptr``
     - eth
     - acknowledgements from the UDP receive side
   * - ``reg_stb``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_status``, ``reg_rdata``
     - sram
     - register slave for ``0x0600-0x06FF``
   * - ``sram_clk``, ``sram_addr``, ``sram_dq``, ``sram_ce_n``,
       ``sram_we_n``, ``sram_adv_ld``, ``sram_bw_n``
     - sram
     - SRAM pins, connected straight to the top-level ports

Every command passes the same register stages, so its timing is fixed. The
table counts sram cycles from the edge that loads the controller's issue
register.

.. list-table:: SRAM command pipeline
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - command, address and write data in the issue register
   * - 3
     - command and address at the pins, from the I/O registers (the bank 8
       address bits from a fabric register). The SRAM takes them on the
       rising edge of ``sram_clk`` in the middle of this cycle.
   * - 5
     - write data at the pins, taken by the SRAM two SRAM cycles after the
       command
   * - 6
     - ``written`` moves past a record whose trailer was written at cycle 0,
       and read data is captured in the input registers
   * - 7
     - the read word in a fabric register beside the pins
   * - 8
     - the read word and its parity check reach the sender

The two-cycle pipeline of the model is the part from cycle 3 to cycle 5 at
the pins. The fabric stages before and after it only delay both directions
alike, so the rules keep their meaning. Up to nine reads can be in flight.
The read word passes two fabric registers after the input register, because
the pins are far from the sender, which decodes the length of a header in
the cycle it arrives. Both registers are inside the FPGA, so the interface
timing in *Specification* does not change.

Writer
~~~~~~

Each word of the stream first enters an input register, with a skid
register behind it so that ``rec_ready`` comes from a flip-flop. As a header
enters the input register, the writer compares its length with the free space
``acked + 2^RING_SIZE - write``, where ``write`` counts every write issued
so far and ``acked`` is the register of two cycles before. An older
``acked`` can only make the space too small, never too large. A full record is written as it comes. A header-only record gets
flags ``| 0x09`` and length 5 in header 0, then headers 1 to 3, and the
trailer is written when the stream's trailer arrives, while the words in
between are taken and discarded. A dropped record is taken and discarded
whole. The writer computes the CRC-16 over the words it writes and puts it in
the low half of the trailer. The trailer enters the issue register with that
half zero, and the CRC register, which has folded the last word by the next
cycle, fills it in on the way to the pin stages. The record's end pointer then waits six cycles
in a delay line, the data phase of the trailer, before it is loaded into
``written``.

Sender
~~~~~~

The sender issues a read for ``read`` whenever ``read`` is below
``written``, no rewind is pending, the transmit buffer has room for every
read in flight, and a descriptor slot is free. Header 0 of each record gives
its length and its end pointer. When the trailer has returned, the datagram
is committed with its sequence number and end pointer, and ``sent`` and
``high`` move.

A rewind request (a timeout, an acknowledgement that passes ``sent``, or an
eth reset) stops new reads. Words still returning are discarded, and the
rewind takes effect in the first cycle that starts with no read in flight,
at most ten cycles after the request. A read issued in the cycle of the
request returns nine cycles later, and the rewind follows in the next cycle. It then drops the uncommitted datagram
and sets ``read`` and ``sent`` to ``acked``, including an acknowledgement
applied in that same cycle.

An acknowledgement is taken from the FIFO into a holding register. Its ring
offset from ``acked`` is formed in the next cycle, it is compared with
``acked`` and ``high`` in the cycle after that, and applied in the one after.
No acknowledgement is compared in an apply cycle or the cycle after it, so
``acked`` cannot move between the offset and the apply. Besides the sequence
number rules, an accepted acknowledgement must carry a ring pointer between
``acked`` and ``high``. Any other pointer cannot come from a correct host and
is counted with the protocol errors. The retransmit timer counts whole
microseconds (120 cycles) while ``sent`` differs from ``acked``. It restarts
on every acknowledgement that moves ``acked`` and after every timeout, and a
timeout is seen at most one cycle late.

The transmit buffer holds 512 words in a block RAM and 16 datagram
descriptors (length, sequence number and end pointer) in LUT RAM. The MAC
sees a datagram only once its trailer is in, so a datagram is never cut
short by the SRAM side. On the eth side a fetch engine copies the words of
each committed datagram into a four-word queue, and the stream is served from
the descriptor and that queue, so no output comes straight from the block
RAM. The block's own output register holds the word in the cycle after it is
read, so the fabric takes it from a register instead of the slow output of
the array.

The sequence numbers are 32 bits wide, and an acknowledgement is judged
against ``acked``, ``high`` and ``send`` over all 32 bits, because a host can
send any number. Between the board's own numbers the distance is bounded by
the ring, so compares among them need fewer bits. Every record has at least
five words (a header-only record is five), so a ring of 2^19 words holds at
most 104,857 records. ``acked <= send <= high <= written`` always holds, so
``high - send`` is below 2^17, and whether the sender is at ``high`` is
decided from the low 17 bits of the two numbers.

Counters
~~~~~~~~

The twelve counters of the controller, like the eight of the MAC's transmit
side, are kept in a counter bank. Each counter has a 7-bit count of pending
events in flip-flops. Every third cycle a scanner visits one counter, takes
its pending count and adds it to the counter's 32-bit word in LUT RAM,
saturating, through one shared adder. A visit's word is written back before
the next visit starts, so no visit waits for another. A read makes its
counter the next visit, one to three cycles later, and the answer leaves the
register port three cycles after the visit.

A read takes one visit, and reads come no closer than six cycles apart,
because the bus waits for the answer. The scan therefore moves on at least
once in six cycles, so each of the twelve counters is visited within 80
cycles of its last visit and fewer than 128 events pass between two visits. The
testbenches check that in every cycle, and the unit testbench's run with
3-bit pending counts must fail that check.

Resets
~~~~~~

The ring pointers, the sequence numbers, ``RETRANSMIT_TIMEOUT`` and
``RING_SIZE`` have no reset term. A reset of the sram domain moves ``write``
back to ``written`` and rewinds the sender to ``acked``, so the committed
records and the host's view of them survive. A record that the writer had
started is lost, and so is a record whose trailer was still in its data
phase. Counters clear. A datagram already committed to the transmit buffer
still goes to the MAC, and the host drops it as a duplicate if the rewind
sends it again.

``RING_SIZE`` takes effect at the next reset of the sram domain. When it
changes, the ring is emptied: every pointer goes to zero, and the records not
yet acknowledged are lost. The next record then gets the sequence number
after the last acknowledged one, which the host expects or drops as a
duplicate.

The record buffer's sram side runs on a one-stage copy of the sram reset
(``rec_rst``), and the writer's end of the port on a copy of its own, which
also takes the match reset (see below). Both copies assert with the domain
reset and release a cycle after it, so both ends of the port leave an sram
reset in the same cycle. ``rec_ready`` is low and the buffer offers no word
while the copies are set, and a header offered in the first cycle after them
is taken. We use copies here because the domain reset comes from one
flip-flop far from the port, and it would otherwise reach the buffer's read
enables through ``rec_ready``.

A reset of the match domain also empties the buffer's sram side, and the
buffer tells the writer with ``rec_flush``. The writer's port stage, head
and state then stay in reset while ``rec_flush`` is set and for a cycle
after, with ``rec_ready`` low. A record the writer had
begun will never be completed, so it is dropped. From the cycle after the
flush is first seen no write can be taken, and ``write`` goes back to the
end of the last trailer issued, which is where the dropped record began.
A trailer written in the flush's first cycle still commits its record. The
ring pointers, the commit line and the sender are not touched.

A reset of the eth domain clears the transmit buffer and the acknowledgement
FIFO. The sender sees the buffer's reset and rewinds to ``acked``. No
acknowledgement is taken while either domain is in reset.

Unit tests
~~~~~~~~~~

``make sram-unit`` runs ``tb/unit/sram`` in Icarus (four-state, so a
floating or contended bus shows as X). The testbench has its own model of a
pipelined no-bus-latency SRAM written from the timing above, with board
delays. It checks every command for known control levels, the dead cycle at
each turnaround, write data driven and with good parity at its data phase,
no drive by the controller outside a write data phase, and no second driver
while the SRAM drives a word. A read looks the array up before the write data
of the same edge is stored, so nothing is forwarded. A builder stub sends
records whose words follow from their event number, and a host model
delivers in order, acknowledges every datagram, loses datagrams and
acknowledgements, repeats stale acknowledgements and sends acknowledgements
after ``high``. The testbench polls ``written`` through the register port and
checks that every record it has passed is complete in the SRAM model with a
good trailer.

.. list-table:: Directed tests of the model's decisions
   :header-rows: 1
   :widths: 40 60

   * - Decision (test case)
     - Test in ``tb_sram``
   * - ``written`` after the data phase (``commit_before_data``)
     - records committed one by one into an idle sender, with ``written``
       polled every three cycles, and the same check through the whole run
   * - no rewind with a read in flight (``rewind_with_read_in_flight``)
     - acknowledgements slower than the timer, so rewinds are requested
       while reads are in flight (counted, at least one required), every
       record delivered once and intact
   * - an acknowledgement that passes ``sent`` (``ack_passes_sender``)
     - the timer rewinds while the host holds its acknowledgement, then the
       acknowledgement moves ``sent``, ``read`` and ``acked`` together, and
       the record is not read again
   * - duplicates are acknowledged (``duplicate_after_lost_ack``)
     - with acknowledgements lost and slow, duplicates reach the host and are
       acknowledged, and the sender stops once everything is acknowledged
   * - an acknowledgement frees exactly its records (``ack_frees_exactly``)
     - on a full ring the oldest record alone is acknowledged, the
       occupancy drops by its length, and a record one word longer than the
       freed space is reduced to a header
   * - a late copy of a register request (``late_request_copy``)
     - not at this level, because register requests are handled by the
       register-bus unit

The testbench also fills the ring (header-only and dropped records), resets
the sram domain twice and the eth domain once in mid-traffic with a record
header, a register read and an acknowledgement in the first cycle after each
reset (the header in the first cycle after the record port's reset), checks
that the record port is never ready while it is in reset, and checks at the
end that every event was delivered once, dropped and counted, or lost in a
reset. It flushes the record port thirteen times while the writer is inside
a record, once in the cycle that writes a trailer. No record cut by a flush
may reach the host, and the record whose trailer was written must. Three planted faults must each fail it: ``written`` moved at the
command (``SRAM_FAULT_EARLY_COMMIT``), a rewind that does not wait for reads
in flight (``SRAM_FAULT_REWIND_IN_FLIGHT``) and an acknowledgement after
``high`` accepted (``SRAM_FAULT_ACK_AFTER_HIGH``).

Under a steady load of records of 48 to 58 words with a host that is always
ready, the controller moves 0.986 words per busy cycle, where a busy cycle is
one with a write or a read waiting, against the 70 % that the bandwidth
budget in *Specification* assumes. The rest are the dead cycles at the
turnarounds, about two per record.

Full ring at line rate
~~~~~~~~~~~~~~~~~~~~~~

The full-length case ``rate_stall`` fills the whole ring of 2^19 words while
the host is silent and then lets it drain. Its records are 245 words and come
one every 4 us, about twice as fast as the line can carry them. During the
silence the retransmit timer runs out every 1 ms, and each time the sender
goes back to ``acked``, which has not moved since the start. Every pass
therefore gets through the same first 119 records, the host drops the
repeats by their sequence numbers, and the rest of the ring is sent for the
first time only after the host resumes. The model's sender follows the same
rules (timer, rewind, an acknowledgement that passes ``sent``, an
acknowledgement for every datagram received outside the silence), so its
drain time is that of the board up to the delays of the datagrams.

The run length follows from the line rate. We allow a whole pass over a full
ring, one timer period before it and a tenth on top, and read ``acked`` only
at the end of that span.

.. list-table:: Drain of the full ring
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - bytes on the wire for a record of 245 words (record, datagram header
       of 12 bytes, UDP, IPv4, Ethernet header and FCS, preamble, gap)
     - 1,058 (8.464 us)
   * - records in a full ring
     - 2,139 of 245 words and 46 header-only records
   * - one pass over the full ring
     - 18.14 ms
   * - span allowed after the resume, (18.14 + 1) x 1.1
     - 21.06 ms
   * - drain in the model (2,066 records after the first 119)
     - 17.16 ms
