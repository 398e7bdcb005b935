Test case files
===============

The reference model writes every top-level test case as a folder under
``tests/cases/``. The testbench plays the folder at the board's pins and checks
the output link against it. All numbers are decimal unless written in hex.
Lines that begin with ``#`` are comments, and each generated file begins with
one that names its generator.

Time base
---------

Testbench time zero is the start of crossing ``first_crossing``. The crossing
clock has its rising edge at the start of each crossing, and crossing ``c``
starts at ``(c - first_crossing) * 25 ns`` for the whole case. The line bit time
of every serial link is 25 ns / 12 (2.083 ns).

The board has no reset pin. After the crossing clock starts it must lock its
PLL and run the start sequences of the clock and reset plan before it sends
frames, so the testbench runs 500 crossings before time zero. In that time the
crossing clock and the forwarded clocks run, the track link sends idle slots
(slot numbers below zero, sequence numbers modulo 65536), the timing line is
idle and the hit data lines are low.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``case.json``
     - ``name``, ``seed``, ``first_crossing``, ``crossings`` (length of the run),
       ``hit_phase_ns`` (``[left, right]``), ``track_phase_ns``,
       ``drift_ppm`` (``{"left", "right", "track"}``, and ``"eth"`` for the
       PHY's 25 MHz where it is not zero), ``dead`` (list of
       ``{"side", "from_word", "to_word"}``), ``timing`` (list of
       ``{"crossing", "nibbles"}``), ``accepts`` in cases with accepts, and
       ``description``
   * - ``lane_NN.txt``
     - hit lane ``NN`` (00 to 15, left lanes first): one word a line in send
       order, ``<kmask> <word>`` with a one-digit hex mask of the control
       symbols (bit 3 for symbol 0) and the eight-digit hex word. Word ``k`` starts
       at ``k * 83.333 ns + hit_phase_ns`` of its side
   * - ``tracks.txt``
     - one line per slot that holds a track, ``<slot> <payload>``, the slot
       number in decimal and the 96-bit track in 24 hex digits. Slot ``s``
       starts at ``s * 83.333 ns + track_phase_ns``. Every other slot carries an
       idle word with sequence number ``s mod 65536``
   * - ``expected.txt``
     - one line per track in arrival order,
       ``<id> <arrival> <frame> <allow>``: the track number in hex, the arrival
       crossing (decimal, modulo 4096), the expected 60-bit frame in 15 hex
       digits, and ``T`` where a timed-out primitive may stand in for it,
       ``L`` where the track may be lost (a realignment of the track link),
       or ``-`` where neither

The files below belong to cases with accepts or register traffic.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``case.json`` ``accepts``
     - one entry per accept message, ``{"crossing", "bx", "good", "tag"}``:
       the case crossing index ``j`` of its start nibble, the accepted
       crossing, whether it passes every accept rule, and a note. It repeats
       what the ``timing`` list sends and is for information
   * - ``host.txt``
     - the host's script, one action a line, ``<j> <action> [args]`` with the
       case crossing index ``j``: ``arp``, ``read <addr>``, ``write <addr>
       <data>``, ``drain``, ``ack_stop``, ``ack_resume``, ``drop_to_host <n>``,
       ``corrupt_to_host <n>``, ``drop_to_board <n>``, ``corrupt_to_board <n>``,
       ``repeat_request``, ``reset <domain>``, ``delivered <n>``,
       ``stop_clock <side> <ns>``, ``start_clock <side>`` and ``reply_within
       <us>``, addresses and data in hex
   * - ``records.txt``
     - the records the host must receive, in ring order, one a line:
       ``<event> <word0> <word1> ...``, the event number in decimal and every
       word in eight hex digits, trailer included. An ``L`` after the event
       number marks a record that a match reset may lose whole
   * - ``registers.txt``
     - ``<addr> <value>`` in hex: what the host's reads of that address in
       ``host.txt`` must return, the last such read where there are several
   * - ``expected_replies.txt``
     - ``<seq> <status> <addr> <data>``: the reply to request ``seq``
       (numbered from 1 in script order), with the statuses it may have in
       decimal separated by commas, the address in hex and the data in hex,
       or ``-`` where any value will do

The host takes its actions in order. A register request waits for the reply
to the one before, so an action may start later than its crossing, and the
run ends no sooner than ``crossings``. A ``delivered`` line is a deadline
(at least ``n`` records must have reached the host by its crossing), which
the model places 40 crossings after the latest time at which its slow
Ethernet side delivers record ``n``. The host acknowledges every event
datagram it receives, delivered or not, except between ``ack_stop`` and
``ack_resume``. At ``ack_resume`` it sends one acknowledgement at once with
its current state. The model gives every register request 60 crossings
(1.5 us) and puts the final reads after the last record should have reached
the host. A reply can wait behind an event datagram, so every readout case
runs on after its last host action and after its last record for the wire
time of its longest record plus two request budgets (a record of 356 words
takes about 11.5 us).

In the ``timing`` list ``crossing`` is the 12-bit crossing number of the
first nibble in a case of at most 4,096 crossings. A longer case gives
``first_crossing + j`` instead. Either way ``j`` is ``crossing -
first_crossing``, taken modulo 4,096 in a short case.
Accepts are five-nibble messages with the start nibble ``4'hA``, the
accepted crossing and the CRC-4 of the data formats chapter. An accept with a
wrong check field has its CRC-4 nibble's lowest bit inverted.

A record may hold a timed-out primitive in place of the model's primitive
where ``expected.txt`` allows one for that track. Its trailer then carries
the CRC-16 of the record as sent, so a comparison that accepts the
substitute must recompute the trailer.

A dead interval of a side stops that side's forwarded clock and holds its data
lines low from the start of word ``from_word`` to the start of word ``to_word``.
For the side ``track`` the words are track slots.
The lane files still hold those words so that word numbers stay aligned with
time. The ``timing`` list gives the nibbles of the timing line from the start of
the named crossing, and every other crossing carries nibble 0.

A lane that the host masks through ``LINK_MASK`` is lost in the model from
``MASK_DELAY`` (30) crossings after the masking write until as long after the
write that clears it, and its first idle word after that gives it a new
completion point. A case keeps such a lane idle from 30 crossings before the
first write until 160 after the second, so the longest delay of a register
write (120 crossings) changes nothing that a track reads.

Readout in the model
--------------------

The model builds each record from the bank answers and the primitives sent,
as the specification's Event record section gives them, and follows the
specification's Event builder section (with Primitive log and Bank reuse and
accepts) for when and in which order the builder reads. Where the documents
leave a choice open, the model takes the one below. Each is a named constant
or a single function in ``model/trgmodel`` so that it can be changed in one
place, and the cases are then generated again.

The builder is modelled on a nominal schedule in match cycles, with crossing
``j`` of the case starting at cycle ``2j``. An accept whose start nibble is in
crossing ``j`` gives ``acc_start`` in cycle ``2j + 11`` and ``acc_end`` two
cycles later. Its slot is ready once the board's crossing is at least
``x + h + 155`` and every lane that has a completion point is complete through
``x + h``, or once ``x - h`` is 224 crossings old, and never before two cycles
after ``acc_start``. When the reader is free it takes, of the ready slots, the
one with the oldest ``x - h``. The first header of a bank comes back seven
cycles after the reader takes the accept, or after the last beat the bank
owes an earlier accept, and each crossing takes one beat for its header and
one for each cluster. The reader is free again once its last request has
gone out, with at most five requests waiting for their answers at a bank.
The assembly commits a record a word a cycle after its last beat and after
the record before it.

.. list-table:: Choices of the readout model
   :header-rows: 1
   :widths: 30 70

   * - Question
     - Choice
   * - order of records in the ring
     - the order in which the reader takes their accepts, as the Event builder
       section gives it (``RECORD_ORDER``). In ``r_accepts`` the lag-240 accept
       (event 3) is read before the lag-75 accept (event 2). A case in which
       the reader's choice would change if a slot's ready time or the reader's
       end moved by 40 cycles (500 ns) is refused
   * - accepts that fail
     - every accept outside a match reset takes a slot and is read, the ones
       with a bad check field, a lag over ``ACCEPT_RULES`` or a duplicate
       crossing included, and their records are dropped. They hold the reader
       and the banks like any other
   * - event number
     - validated accepts before this one since the match domain's reset,
       counted in the order of the accepts, so the first record is event 0
   * - blocks and clusters
     - a block for every (crossing, region) with clusters or a status bit,
       the clusters in the bank's slot order, which is their write order
   * - record over 360 words
     - the blocks with their clusters up to the first that does not fit with
       the trailer, nothing after it, then every primitive that still fits,
       then the trailer. Too long is set when a block or a primitive is left
       out (``KEEP_PRIMITIVES_WHEN_CUT``)
   * - header flags and header 3
     - incomplete, overflow, reused and the regions flagged come from every
       header of the window, the ones after a cut included (``FLAGS_FROM``).
       The regions masked are the lanes down at ``acc_start``, which is a
       lane that is lost or has not aligned since the start
   * - late headers
     - a header that arrives in board crossing ``y + 260`` or later sets
       reused and truncated. Its block keeps what the bank read, because the
       entry still holds ``y`` when the bank takes the request. Cases keep
       every arrival at least 2 cycles from that limit
   * - primitives
     - the frames of the send range, logged from crossing ``x - h + 32`` up to
       the start of crossing ``x + h + 155``, whose track ``bx`` lies in the
       window, timed out or not, in sending order. A frame reaches the log up
       to three crossings after the crossing it is sent in, and a case with a
       window's frame that may fall either side of an end is refused. A send
       range that has left the log (256 crossings or 256 frames) sets reused,
       and a case where such a range holds frames of the window is refused,
       because the documents do not say which frames it then gives
   * - duplicates
     - an accept for a crossing that an accept validated at most 240
       crossings earlier
   * - ``ack_resume``
     - the host sends one acknowledgement at once
   * - sram reset
     - the ring pointers and sequence numbers survive, and ``HEADER_ONLY``
       and ``EVENTS_DROPPED`` are cleared
   * - match reset
     - the accept counters, event numbers and duplicate history start again.
       A track arriving inside the reset gets a timed-out primitive, and an
       accept inside it is missed. Where accepts go on up to the reset's
       latest start, their records are placed as if it started then, and
       every one committed less than 40 crossings before its earliest start
       is marked ``L``. The ring pointers then depend on the reset's start
       and are not read

The ring's choices depend on when acknowledgements arrive. The model places
every record twice, with the Ethernet side as fast and as slow as it allows
(acknowledgement 1 to 10 us after a datagram has been sent), and a case is
generated only where both give the same result. It does the same for the bank
answers, which must not change within 500 ns after a read, and for the lanes
that are down at an ``acc_start``. The documents do not say whether a record
that the builder completes while the sram domain is in reset waits or is
dropped, so no case has one.

The schedule leaves out two effects of the board. Engines that wait at a bank
slow the builder's requests to one in four cycles, and a slow assembly fills
the return FIFOs and holds the reader back. A header that the model puts in
time can then come late on the board. The pairs of ``r_l2_burst`` come five
crossings apart at a lag of 240, closer than assumption A8 allows, and are in
time only because no track is matched while they are read. The late headers
of the cases (``r_l2_burst`` and one of the stalled records of ``r_stall``)
are late in the nominal schedule already.
