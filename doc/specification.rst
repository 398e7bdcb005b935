Specification
=============

The board serves one sector of the central trigger. It receives time-stamped
hits from the timing layer on sixteen hit lanes and tracks from the track
trigger on a three-lane track link. Hits are corrected, clustered and written
by crossing number into sixteen region banks as they arrive. Each track is
extrapolated to windows on the timing plane, matched by one of eight engines
against the clusters of its regions, and voted over sixteen velocity
hypotheses. The result, a primitive, leaves on the five-lane output link in the
frame of the 32nd crossing after the track's arrival, flagged as timed out if
the engine did not finish. On a validated accept the crossings around the
accepted one are copied from the banks into an external SRAM, which Gigabit
Ethernet drains. Ethernet also carries the register bus and the statistics.

The words on every link, the stored cluster, the bank's read port and the
matching arithmetic are fixed in the data formats chapter (*Data formats and
arithmetic*) and are not repeated here. Ports and registers are listed in the
interface chapter (*Interface*), the clocks and reset sequence in the clock and
reset plan (*Clock and reset plan*), and pins in *Pinout*.

Units
-----

.. list-table:: Units
   :header-rows: 1
   :widths: 28 14 58

   * - Unit
     - Clock
     - Function
   * - Hit lane receiver (16)
     - hitl, hitr
     - DELAYF, IDDRX2F, 4-to-10 gearbox locked to K28.5, 8b/10b decoder in
       one DP16KD, frame, range and CRC checks, completion point, loss
       detection
   * - Lane FIFO (16)
     - hitl, hitr to match
     - one EBR each, gray pointers
   * - Time-walk correction and clustering (8, two lanes each)
     - match
     - corrected time from the walk and offset tables, clusters within one
       lane, crossing and frame
   * - Region bank (16)
     - match
     - four DP16KD blocks for clusters and two PDPW16KD for the status per
       crossing, one writer, one read port
   * - Track receiver
     - trk
     - three 40-bit lanes with sync-header alignment, CRC-6, lane deskew
   * - Arrival stamp and slot table
     - out
     - elastic buffer read every out cycle, arrival crossing, slot
       reservation, one primitive or idle frame per crossing
   * - Extrapolator, dispatcher, crossbar, engines (8)
     - match
     - windows, regions, path length and expected times, bank reads, vote,
       slow decision, job budget
   * - Output link
     - out
     - five ODDRX2F lanes, 60-bit frame per crossing
   * - Timing block
     - match
     - crossing phase, master crossing counter, marker check, accept decoding
       and validation
   * - Clocks and resets
     - aux, match
     - two PLLs, crossing strobe, crossing-clock monitor, start sequencers of
       the out and link domains, PHY reset timer
   * - Event builder
     - match
     - accept queue, bank reads of each accepted window, primitive log,
       record assembly, dual-clock record buffer into the sram domain
   * - SRAM controller
     - sram
     - record ring in the SRAM with the trailer's CRC-16, header-only and
       dropped records on a full ring, sender with its transmit buffer,
       acknowledgements, retransmit timer and rewind
   * - Ethernet MAC, ARP and UDP
     - eth, eth_rx
     - RGMII, FCS check, receive filter, ARP replies, register requests and
       replies, acknowledgements, event datagrams at line rate, MDIO
   * - Register bus
     - eth, bridges into every domain
     - register requests, register map of the interface chapter, register
       blocks of the units above, per-domain reset requests
   * - Statistics buffers
     - eth
     - scanner of the counter registers, record buffer drained by the host

Every table and constant starts at the default of the data formats chapter
and can be changed through the register bus. The PHY leaves reset 10.5 ms
after the upper-left PLL locks or the aux domain leaves reset. Its 25 MHz
must keep running while it is held in reset (assumption A9), because the aux
and eth clocks come from it.

The board has no reset pin. It starts from configuration and the running
clocks, in the order given in the clock and reset plan.

The hit path uses 32 PDPW16KD blocks for the status in the banks and 112
DP16KD blocks: 64 for the clusters in the banks and 16 each for the lane
FIFOs, the offset tables and the 8b/10b decoders. The
readout units were synthesized alone for their out-of-context runs, and yosys
gave the figures below. The full place and route runs on record were made
before they were wired in.

.. list-table:: Readout units synthesized alone
   :header-rows: 1
   :widths: 28 10 10 12 22 18

   * - Unit
     - LUT4
     - Carry cells
     - Flip-flops
     - Memories
     - Run record
   * - Event builder (``evb_core``)
     - 8,114
     - 1,522
     - 7,487
     - 21 DP16KD, 15 distributed RAMs of 16x4
     - *Out-of-context timing of the event builder*
   * - SRAM controller (``sram_ctrl``)
     - 2,219
     - 701
     - 2,018
     - 1 DP16KD, 38 distributed RAMs of 16x4
     - *Out-of-context timing of sram_ctrl*
   * - Ethernet MAC (``eth_core``)
     - 2,208
     - 342
     - 2,610
     - 47 distributed RAMs of 16x4, no block RAM
     - *Out-of-context timing of eth_core*
   * - Register bus, eth side (``reg_master``)
     - 1,466
     - 124
     - 2,377
     - 4 DP16KD
     - *Out-of-context timing of the register bus*
   * - Match register block (``reg_match_block``)
     - 1,083
     - 237
     - 665
     - not stated
     - *Out-of-context timing of the register bus*

Together that is about 15,100 LUT4 and 26 block RAMs. The plan gave 6,100
LUTs and 18 block RAMs to these units and the output link together.

Clocks
------

The timing system's 40 MHz crossing clock feeds the lower-left PLL. Its VCO
runs at 480 MHz (40 MHz times 12) and gives the match clock (80 MHz, two cycles
per crossing), the 240 MHz edge clock of the output link, the 120 MHz SRAM
clock, and a 40 MHz reference from which the match domain takes the crossing
phase. The three input links each bring a 240 MHz forwarded clock, which drives
an ECLKSYNCB and a CLKDIVF for 4:1 gearing at 120 MHz. The upper-left PLL takes
the PHY's 25 MHz and gives the 125 MHz Ethernet clock and the 25 MHz auxiliary
clock. The PHY's receive clock drives a domain of its own.

Each side of the die has two CLKDIVF dividers. On the left, CLKDIV_L0 serves
the left hit lanes (ECLKSYNC0 of bank 7) and CLKDIV_L1 the output link
(ECLKSYNC1 of bank 6). On the right, CLKDIV_R0 serves the right hit lanes
(ECLKSYNC0 of bank 2) and CLKDIV_R1 the track link (ECLKSYNC1 of bank 2). The
four gearboxes therefore fit, and a restart of one divider never touches a
link on the other divider of the same side.

.. list-table:: Clock domains
   :header-rows: 1

   * - Domain
     - Frequency
     - Period
     - Source
   * - match
     - 80 MHz
     - 12.5 ns
     - lower-left PLL, VCO / 6
   * - out (out_eclk)
     - 120 MHz (240 MHz)
     - 8.33 ns
     - lower-left PLL, VCO / 2, ECLKSYNC1 bank 6, CLKDIV_L1
   * - sram
     - 120 MHz
     - 8.33 ns
     - lower-left PLL, VCO / 4
   * - hitl, hitr, trk
     - 120 MHz (240 MHz)
     - 8.33 ns
     - forwarded clocks, ECLKSYNCB and CLKDIVF as above
   * - eth
     - 125 MHz
     - 8 ns
     - upper-left PLL
   * - eth_rx
     - 125 MHz
     - 8 ns
     - PHY receive clock
   * - aux
     - 25 MHz
     - 40 ns
     - upper-left PLL

Crossing numbers
----------------

Crossing numbers are 12-bit counts modulo 4096, and the timing system sends a
marker at crossing 0 of every turn of the count. The crossing phase of the
match clock comes from a fourth output of the lower-left PLL at 40 MHz (VCO /
12). The match clock samples its toggle. The edge at the start of a crossing
still sees the old value (a hold path between two outputs of one PLL), and the
edge half a crossing later sees the new one, so the crossing strobe has a fixed
phase. The timing line's nibbles are aligned to it. The master counter runs in
the match domain and is reset only with the lower-left PLL. The first marker
after the PLL locks loads it.

A marker that agrees with the master count changes nothing. Every marker that
disagrees is counted. A single one is ignored. When two consecutive markers
agree with each other and disagree with the count, the master is corrected at the second
one and the correction is counted. The match, out and sram domains keep copies
of the count. A copy loads from the master at a crossing boundary when its own
domain leaves reset, and all copies reload after every confirmed correction.
Copies are compared with the master at every crossing, and mismatches are
counted.

No deadline and no output slot uses a copy. An engine's deadline is a budget
of match cycles counted from the cycle the engine accepts the job, and the out
domain times its slots with a free-running crossing count of its own (a phase
counter of three out cycles per crossing, reset only with the out domain). A
correction of the master therefore never moves a primitive in flight. The out
copy is used only as the crossing number of idle frames.

Track path
----------

The track receiver aligns each lane to its sync header, checks the CRC-6 and
deskews the three lanes. A slot whose three words do not all pass, or
disagree in kind, is dropped and counted. Track words cross into the out
domain through an elastic buffer (see Track arrival).

A lane that hunts for its word position checks a candidate word in every
track cycle. A candidate is good if its sync header and CRC-6 are, and an
idle header must also carry the idle marker ``12'hB5C``. Without the marker
the window one bit before the word would pass about a quarter of the time
with a track in every slot, since it then always reads as an idle word. The
ten candidates of one bit position take a sweep of twelve track cycles, and
a sweep without a good candidate moves the position one bit, so the 40
positions are covered in four sweeps. A good candidate sets the word phase,
and eight good words in a row there lock the lane. When the gearbox is
already full as the track domain leaves reset, as it is after the start
sequence, the lane is therefore locked within 128 track cycles (about 13
slots). About one candidate in 256 is good by chance, and each such false
candidate delays the lock by about a word.

Deskew works with or without idle slots. Each lane's words queue with the
track cycle of their arrival, and the heads of the three queues are compared.
Idle heads are compared by sequence number, and any other heads by arrival
time less each lane's lag. Heads more than four track cycles (half a slot is
five) behind another are dropped, and once the three agree the agreeing heads
are dropped too and the next slot is the first one passed on. Agreement on
idle heads also records each lane's lag behind lane 0 in track cycles, and
the lags are kept through a reset of the track domain, because the skew
between the lanes belongs to the link. A realignment under a track in every
slot therefore takes the lags of the last idle agreement. Before any idle
agreement the lags are zero, so the lanes must then be skewed by less than
half a slot (20 bit times). An idle slot whose sequence numbers differ after
alignment drops the alignment, and the lanes then align only on idle heads
again.

In the top-level case ``t1_track_realign`` the track clock stops for 30 slots
with a track in every slot, and the link carries a track in every slot again
from the moment it returns. The case allows the tracks from three slots
before the stop to 30 slots after the return to be lost (clock watch, start
sequence, word lock and deskew). The board loses 21 of them, and every other
track leaves exactly 32 crossings after its arrival. Where the word boundary
lies after the return depends on where the divider comes out of reset, which
moves with the slot phase of the return. In ``t1_realign_hunt`` the link runs
at 12.5 ns, and the boundary after the return lies 38 bit positions from the
gearbox's position at reset. The same 30 slots apply. For each track passed
on, the out domain computes the arrival crossing ``N``, reserves slot
``(N + 32) mod 64`` of its slot table with the track's ``bx`` and ``id``, and
writes a job (slot and track) into the job FIFO towards the match domain.

The extrapolator turns the job into regions, windows, path length and the
sixteen expected times. The dispatcher hands it to the lowest idle engine,
which reads crossings ``bx`` and ``bx + 1`` of each region through the
crossbar, votes, and offers its result. The result crosses back through the
result FIFO and is written into its slot if the slot's ``bx`` and ``id``
match. At every crossing the out domain sends the due slot's primitive, a
timed-out primitive for a reserved slot without a result, or an idle frame
with the out copy of the crossing number.

Region banks
------------

Each bank has one writer, its lane's clustering, and one read port shared by
the engines and the event builder. Four DP16KD blocks of 2048x9 side by side
hold the clusters, slot ``k`` of crossing ``c`` at address ``{c[7:0], k}``,
nine bits of the cluster word in each block, so a slot is read without a
select between blocks. Two PDPW16KD blocks hold the status of each of the
256 entries: a tag (the upper four bits of the crossing it belongs to), a
2-bit generation, the count and the bits ``corrupt`` and ``overflow``. The two status blocks hold the same contents and
both are written with every update. The writer reads its own copy for the
read-modify-write of an update, and the reader reads the other copy when it
takes a request. The bank also keeps its lane's completion point and two
marked ranges in registers. The status moved into block RAM from distributed
RAM, which filled too much of the logic, as described in the out-of-context
run record of the hit path.

Entries are cleared lazily. The first write to a crossing whose tag or
generation differs, be it a cluster, a completion sweep or a corrupt mark,
resets count and status and sets the tag. When an idle word moves the
completion point by up to 32 crossings, or a good frame by up to 64, the
writer sweeps every newly completed crossing with one write, so crossings
without hits also get a fresh entry, and the completion point seen by the read
port advances with the sweep. A ninth cluster of a crossing is dropped, sets
``overflow`` and is counted.

The ``incomplete`` bit is not stored. The reader forms the header from the
entry, the completion point and the marked ranges, all taken in the cycle the
request is accepted.

.. list-table:: Header of a bank answer for crossing ``c``
   :header-rows: 1

   * - Field
     - Set when
   * - ``count``, ``overflow``
     - the entry's tag matches ``c``, its generation is the bank's, and
       ``c`` is after the completion point
       or at most 255 crossings before it, and the lane has not been lost for
       more than 1,023 crossings since it last aligned, otherwise zero (after
       such a loss every request is for a crossing far past the completion
       point, and an entry with the right tag holds one 4,096 crossings
       older)
   * - ``corrupt``
     - as ``count``, or ``c`` lies in the corrupt range of an idle jump
   * - ``incomplete``
     - ``c`` is after the completion point, ``c`` lies in the incomplete
       range of a realignment, or the lane has not aligned since the last
       match-domain reset or was lost for more than 1,023 crossings
   * - ``stale``
     - the entry does not hold ``c``, ``c`` is not after the completion
       point, ``c`` lies in no marked range, and the lane is not forced
       incomplete (after 1,023 crossings of loss the completion point is too
       old to place ``c``, and a crossing more than 2,048 after it would
       otherwise read as before it)

A bad frame marks ``complete + 1`` to ``complete + 32`` corrupt, one write per
crossing. A lost lane keeps its completion point and writes nothing while it is
lost, because every read of a crossing after that point reports ``incomplete``
anyway. A lane masked by the host is treated as lost.

Two events can cover up to 256 crossings, and writing them one by one would
hold the writer for 128 crossings while the lane goes on sending. The bank
keeps them as ranges instead, and writes only the new completion point:

* A realignment (the first idle word after the lane was lost) keeps the
  crossings from the old completion point to the new one as the incomplete
  range, at most 256.
* An idle jump (an idle word that moves the completion point by more than
  32) sweeps the next 32 crossings and keeps the rest, at most 256, as the
  corrupt range. A good frame that moves it by more than 64, which the
  front end's rules exclude, is taken the same way.

The reader applies a range to every crossing in it that is at most 255
crossings before the completion point, and a range is dropped once the
completion point has left it by 256. The bank keeps two ranges of each kind,
so two realignments (or two idle jumps) within 256 crossings stay apart and
the good crossings between them read clean, as the data formats chapter asks.
The case ``l1_realign_twice`` checks this at the top level. A range that
the new completion point has left by 256 is dropped before the new range is
kept. A third range while both are still held is joined to the newer one
and flags the good crossings between those two as well, as the data formats chapter describes
and the case ``l1_realign_thrice`` checks.
Joining keeps the registers at two ranges and never reports a crossing clean
that is not.

After configuration or a match-domain reset each lane starts as lost, so its
first idle word sets an incomplete range over the whole bank. So does the
first realignment after a loss of more than 1,023 crossings, because the
distance from the old completion point is then known only modulo 4,096. The
status blocks are not cleared by a reset, and the range keeps an entry left from
before the reset from reading as a clean crossing. For crossings before the
new completion point the bank then reports ``incomplete`` where the reference
model reports ``stale``. Both set the primitive's ``incomplete`` bit, so the
primitive is the same.

The generation guards the sweep. A realignment does not write the crossings
of its gap, so an entry it skipped may hold a crossing exactly 4,096 earlier,
with a matching tag. The generation moves on at the first realignment after
a reset or after a loss of more than 1,023 crossings, and at every
realignment across more than 256 crossings. The writer treats an entry of
another generation as foreign, and the reader compares the generation along
with the tag, so such an entry is never read back. The generation
register is not reset, so that entries from before a reset are told apart,
and it comes round again after four such realignments.

Event builder
-------------

The event builder turns each validated accept into an event record. It runs
in the match domain and has five parts: an accept queue, a reader that asks
the banks for the window's crossings, one return FIFO per bank, the record
assembly, and a log of the primitives the out domain has sent. Whole records
leave through a dual-clock record buffer into the sram domain.

The timing block announces an accept (``acc_start``) in the cycle after the
last nibble of its crossing number arrives, and judges it two cycles later,
when the check nibble has arrived (``acc_end`` with ``acc_ok``). The queue
registers the accept and its window ends at ``acc_start`` and writes them into
one of 16 slots in the next cycle, which is still before ``acc_end``. A slot
waits until its window is ready:

- every track of the window is past its output crossing, that is, the
  board's crossing is at least ``x + h + 155`` (a track arrives at most 120
  crossings after its crossing (A7), its primitive leaves 32 crossings after
  that, and three crossings cover the tap's synchronizer and log), and
- every live lane is complete through ``x + h`` (the banks export their
  completion points, and a lane that is down or has none since its reset is
  left out, because its crossings read as incomplete anyway).

A window whose oldest crossing is 224 crossings old is read whatever its lanes
say, to leave time for the reads. Of the ready slots, the one whose oldest
crossing ``x - h`` is closest to reuse goes first, through a pipelined
comparison tree of three cycles. An accept that is ready as it arrives, while
no other slot is, is offered to the reader three cycles after its
``acc_start``. Accepts later than about 155 crossings are ready on arrival, so
the largest lags take this path.

The reader works on one accept at a time. For each of the sixteen banks it
requests the crossings ``x - h`` to ``x + h`` in turn through the crossbar's
builder port, and the banks run independently of each other. A request goes
out only while the bank's return FIFO (512 beats in one block RAM) has room
for every answer still on its way, at most five requests of nine beats, so
the builder never holds up a bank's return path. Each header is checked as it
arrives: a header that comes back 260 or more crossings after its crossing is
late (see Bank reuse and accepts). When the reader takes an accept it also
looks up the window's send range in the primitive log.

The assembly builds one record at a time, in the order the reads were
issued. It drains the FIFOs crossing by crossing and, within a crossing,
region by region, a word a cycle. Empty headers (no clusters, no status bit)
that were at the front of the regions ahead in the cycle before are skipped
together in one cycle, and an empty header that reaches the front later is
taken like any other header. A block is written
with its clusters while the block, its clusters and the trailer still fit
in 360 words. The first block that does not fit cuts the record, and nothing
after it is written. The primitives follow, two words each and under the same
rule, then the trailer with a zero CRC field, and last the four header words
at the start of the record. The record is committed when its accept has
passed validation. A record whose accept failed is dropped and counted in
``EVENTS_ABANDONED``. A record is also dropped, and counted, when the record
buffer does not have 360 free words as its assembly starts.

The header fields are filled as follows:

.. list-table:: Record header as built
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Source
   * - event number
     - validated accepts before this one since the match domain's reset, so
       the first record after a reset is event 0. A record dropped on a full
       buffer keeps its number, and the host sees the gap.
   * - flags
     - incomplete and overflow from every header of the window, reused when
       a header had ``stale`` set or arrived late, or when the window's send
       range was no longer in the primitive log, too long when the record was
       cut, truncated when reused or too long is set
   * - lag
     - ``acc_lag`` of the timing block, the board's crossing at the start
       nibble less ``x``, 255 at most
   * - regions masked
     - lanes down at ``acc_start``
   * - regions flagged
     - regions with a status bit in any header of the window

The flags describe every read of the window, also those after a cut. Records
may leave in another order than their accepts, because a later accept can be
ready first, so the host orders them by event number.

Primitive log
~~~~~~~~~~~~~

The out domain gives a pulse with the 60-bit frame for every primitive or
timed-out primitive it sends. The frames cross into the match domain through
a four-entry dual-clock FIFO and are logged in order, 256 entries in one block
RAM, with a twelve-bit count of frames logged. A second table keeps, for each
of the last 256 crossings, the count at the start of that crossing. The send
range of a window is every frame logged from crossing ``x - h + 32`` (no track
arrives before its crossing) up to the start of crossing ``x + h + 155``, or
up to the newest frame if that crossing has not come. The assembly reads that
range an entry a cycle and keeps the frames whose track ``bx`` lies in the
window. A track arrives at most every 3.33 crossings, so a range holds about
40 frames at most. A range whose first entry has been overwritten or whose
first crossing has left the table is lost: the record gets the reused flag
and ``PRIM_LOG_OVERFLOWS`` counts it.

Record buffer
~~~~~~~~~~~~~

The record buffer holds 1,024 words of 32 bits with first and last marks in
two block RAMs. The builder writes a record above the committed pointer and
then commits its end. The committed pointer jumps by a whole record, so it
crosses into the sram domain by a toggle handshake and is held until the sram
side has taken it. The sram side's read pointer comes back in gray code. The
sram side shows words only below the committed pointer it has taken, so a
record is visible only once it is whole. The buffer is held in reset while
either side is, and a reset of either side empties it. A record being built
while the sram side is in reset is dropped and counted in
``BUFFER_FULL_DROPS``, because its base is gone. A match reset that empties
the buffer while the SRAM writer is taking a record cuts that record off, so
the writer drops it as well and writes its next record where the cut one
began.

Resources
~~~~~~~~~

The builder is the largest of the readout units (see Units). Its 21 block
RAMs are the sixteen return FIFOs, two for the record buffer, two for the
primitive log and one for its crossing marks. Fields that only one part
reads at a time live in 102 distributed RAMs of 16 by 4 bits, read at a
registered index: the accept's crossing, lag and masked regions and its
event number, which the assembly reads, the window that the offer and the
readiness checks read, the send range that the reader looks up, the
primitives queued for their two words, the order of the records and the
counters.

The queue does not judge every slot in every cycle. Four checkers visit four
slots a cycle and leave each slot the number of crossings it still has to
wait, from 0 to 3, which counts down with the crossing count between visits.
A slot is therefore ready in the cycle its ages say, as if it were judged
every cycle, except that a change of the lanes' threshold reaches it at its
next visit. The distance of the slowest lane is found by the same four-phase
scan, and seven crossings are added to it for its age. The tree compares the
slots' oldest crossings modulo 4096, which orders them as their ages do.

The reader packs each beat into 30 bits and the assembly forms the record
word once, after its selection of the bank. In the cycle after a pop a FIFO's
first entry holds the beat that was taken, so the assembly selects the beat
from the sixteen first entries a cycle after the take. The counters are
advanced by a scanner from small pending counts, so a register read is
answered five cycles after its strobe. The out-of-context synthesis and
timing are in the builder's run record.

Resets
~~~~~~

A reset of the match domain clears the queue, the reader, the FIFOs, the log
and the counters, and empties the record buffer, whose other side is held in
reset with it. Accepts announced before the reset are lost, and so are
records not yet read by the sram side. The event number restarts at zero. The
builder takes an accept in the first cycle after the reset ends, but it waits
until the match copy of the crossing count has reloaded (``bx_valid``), at
most one crossing, before judging any window ready. The primitive log starts
empty, so a record whose send range began before the reset lacks those
primitives and is flagged reused. A reset of the out domain stops the tap,
and one of the sram domain empties the buffer as above. The builder's
unit testbench checks an accept in the first cycle after a match-domain reset
that cuts a record in assembly.

Data formats
------------

Hit lane words, the stored cluster, the bank read port, the track link, the
extrapolation and vote arithmetic, the output frame and the timing line are
defined in *Data formats and arithmetic*. The event record, the datagrams
and the statistics record below are those of the readout units.

Event record
~~~~~~~~~~~~

A record is a sequence of 32-bit words. In the SRAM each word takes one 36-bit
location, with bits 35 to 32 holding even parity of bytes 3 to 0. On Ethernet
the words are sent most significant byte first.

.. list-table:: Event record words
   :header-rows: 1
   :widths: 18 12 70

   * - Word
     - Bits
     - Field
   * - header 0
     - 31:24
     - ``8'hE1``
   * -
     - 23:16
     - flags: bit 0 truncated (bit 3, 4 or 5 is set), bit 1 incomplete (a
       block has ``incomplete`` or ``corrupt``), bit 2 overflow, bit 3 header
       only (ring full), bit 4 too long (cut at the length limit), bit 5
       reused (a crossing was reused before it was read), bits 7:6 zero
   * -
     - 15:0
     - length of the record in words, header and trailer included
   * - header 1
     - 31:0
     - event number, counting validated accepts since the builder's reset
   * - header 2
     - 31:28
     - zero
   * -
     - 27:16
     - accepted crossing ``x``
   * -
     - 15:12
     - half-width ``h`` of the window
   * -
     - 11:8
     - zero
   * -
     - 7:0
     - accept lag in crossings at the first bit
   * - header 3
     - 31:16
     - regions masked at the accept
   * -
     - 15:0
     - regions with at least one flagged block
   * - block
     - 31:28
     - ``4'hB``
   * -
     - 27:24
     - region
   * -
     - 23:20
     - ``count``
   * -
     - 19:16
     - ``incomplete``, ``corrupt``, ``overflow``, ``stale`` of the bank header
   * -
     - 15:12
     - zero
   * -
     - 11:0
     - crossing
   * - cluster
     - 31:30
     - zero
   * -
     - 29:24
     - ``col`` of the seed (``u`` mod 64)
   * -
     - 23:18
     - ``row`` of the seed (``v`` mod 64)
   * -
     - 17:0
     - ``t``, ``span``, ``wclass``, ``size`` (stored cluster bits 19:2)
   * - primitive
     - 31:28
     - ``4'hD``
   * -
     - 27:0
     - output frame bits 59:32, followed by a word with frame bits 31:0
   * - trailer
     - 31:16
     - ``16'hEF00``
   * -
     - 15:0
     - CRC-16 of the hit lanes (0x1021, initial 0xFFFF) over every byte
       before the trailer

The four header words come first. Blocks follow for each crossing of the
window ``x - h`` to ``x + h``, oldest first, and within a crossing for each
region in ascending order that holds clusters or has a status bit set. Each
block is followed by its ``count`` cluster words. Then come the primitives of
the tracks whose ``bx`` lies in the window, in the order they were sent, and
the trailer. A record is at most 360 words (1,440 bytes), so it fits one
datagram. A longer record is cut after the last whole block that fits, and the
truncated and too-long flags are set. A header-only record, written when the
ring is full, keeps the four header words with length 5 and the truncated and
header-only flags, followed by a trailer whose CRC covers them.

At the highest hit rate a region holds about 0.3 clusters per crossing. With
``h = 2`` a record then has about 21 blocks, 24 clusters and 1.5 primitives
(three words): 4 + 21 + 24 + 3 + 1 = 53 words, or 212 bytes. This is the "about
200 bytes" of the requirements.

Datagrams
~~~~~~~~~

Every datagram is a UDP payload that begins with a 16-bit type. The board
listens on UDP port 50000 for register requests and on port 50001 for
acknowledgements. A reply goes back to the address and port its request came
from. Event data leaves from port 50001 towards the address and port of the
last acknowledgement, and before the first one towards port 50001 of the
address of the last register request. The rules for sequence numbers,
acknowledgement, timeout, rewind and replay are those of *Event buffer and
readout protocol*. The byte layouts are given here.

.. list-table:: Datagram layouts (byte offsets, big-endian)
   :header-rows: 1
   :widths: 22 14 64

   * - Datagram
     - Type
     - Layout after the type
   * - event data
     - ``16'h0001``
     - 2 zero, 4 record sequence number, 4 ring end pointer of the record
       (20 bits, zero-extended), then the record
   * - acknowledgement
     - ``16'h0002``
     - 2 zero, 4 next record sequence number expected, 4 ring end pointer of
       the last record received
   * - register request
     - ``16'h0003``
     - 2 request sequence number, 1 operation (0 read, 1 write, 2 statistics
       drain), 1 zero, 4 address, 4 data
   * - register reply
     - ``16'h0004``
     - 2 request sequence number, 1 status (0 done, 1 no such register,
       2 domain in reset, 3 read only), 1 zero, 4 address, 4 data, then for a
       statistics drain the records
   * - statistics records
     - (in a reply)
     - each record 8 bytes, the statistics record below

A statistics drain is a register request. It is therefore executed once per
sequence number, and a repeated drain gets the stored reply with the same
records, so no record is lost or doubled when a reply is lost. A drain returns
up to 64 records and sets the register reply's data word to the number of
records still waiting.

.. list-table:: Statistics record
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - domain (0 match, 1 out, 2 sram, 3 hitl, 4 hitr, 5 trk, 6 eth,
       7 eth_rx, 8 aux)
   * - 59:48
     - counter number, the low twelve bits of the counter's address
   * - 47:32
     - turn number, bits 31:16 of ``MASTER_BX`` at the start of the scan
   * - 31:0
     - counter value

At every 256th turn of the master count (26 ms) a scanner in the eth domain
reads the counters listed in the interface chapter through the register bus
and writes a record for each one that changed since its last record. The
buffer holds 512 records. A full buffer drops new records and counts them in
``STAT_DROPPED``.

Register map
~~~~~~~~~~~~

Registers are 32 bits wide at 16-bit word addresses. A fixed table in the
register bus gives the domain of every address, and the bus reaches each
domain but its own through a handshake bridge. Tables are loaded through an
indirect port (select, address, data with automatic increment). The full map
is in the interface chapter.

.. list-table:: Register map outline
   :header-rows: 1
   :widths: 18 14 68

   * - Addresses
     - Domain
     - Contents
   * - ``0x0000-0x00FF``
     - match, aux
     - board status, reset requests and reset counts (aux,
       ``0x0002-0x0004``), master counter, marker and accept checks, accept
       rules
   * - ``0x0100-0x01FF``
     - match, hitl, hitr
     - link masks, link status, lane counters (hitl and hitr,
       ``0x0110-0x013F``), bank counters
   * - ``0x0200-0x02FF``
     - trk, out
     - track link status (trk, ``0x0200``), read-phase changes, dropped
       slots, tracks
   * - ``0x0300-0x03FF``
     - match
     - extrapolator and engine constants, engine budget, table loads
   * - ``0x0400-0x04FF``
     - out
     - out phase, primitive counters, out copy of the crossing number
   * - ``0x0500-0x05FF``
     - match
     - event builder counters
   * - ``0x0600-0x06FF``
     - sram
     - ring pointers and sequence numbers, retransmit timeout, ring size,
       ring and SRAM counters
   * - ``0x0700-0x077F``
     - eth
     - MAC and IP address, PHY management, statistics buffer and request
       errors (register bus, ``0x0710-0x0712``), transmit and request
       counters
   * - ``0x0780-0x07FF``
     - eth_rx
     - receive counters

Ethernet
--------

The MAC runs Gigabit Ethernet over RGMII, one byte per 125 MHz cycle. Its
transmit side and the UDP logic live in the eth domain, and its receive side
in the eth_rx domain on the PHY's receive clock. The PHY adds the RGMII clock
delays itself (assumption A9), so ``eth_txc`` leaves edge aligned with the
data from an ODDRX1F of its own, and the receive pins are sampled by IDDRX1F
cells on ``eth_rxc``. The low nibble and RX_DV are taken on the rising edge,
the high nibble and RX_DV xor RX_ER on the falling edge.

Receive
~~~~~~~

A frame starts with one or more ``0x55`` bytes and the SFD ``0xD5`` and ends
when RX_DV falls. The receiver runs the CRC-32 over the frame and its FCS and
compares the register with the residue ``0xDEBB20E3``. A frame is bad if its
FCS is wrong, RX_ER was asserted during it, or it is shorter than 64 bytes
with the FCS. Bad frames are counted in ``FRAMES_BAD`` and go no further.

The receiver does not store frames. Every field it needs lies in the first
56 bytes, so it captures them from a shift register at fixed byte offsets
while the frame arrives and forms the verdict once the FCS has been checked.
A frame passes only if it meets every rule of its kind below, in the order
given, and is otherwise dropped and counted under the first rule it breaks.

.. list-table:: Receive filter
   :header-rows: 1
   :widths: 22 56 22

   * - Step
     - Rule
     - Counter when broken
   * - Ethernet
     - destination is the board's MAC address or broadcast
     - ``DROPPED_ADDRESS``
   * -
     - EtherType ``0x0806`` (ARP) or ``0x0800`` (IPv4)
     - ``DROPPED_TYPE``
   * - ARP
     - hardware type 1, protocol ``0x0800``, lengths 6 and 4, operation 1
       (request), target protocol address is the board's IP address
     - ``DROPPED_ARP``
   * - IPv4
     - version 4 and IHL 5, MF clear and fragment offset zero, protocol 17,
       header checksum right, destination is the board's IP address, total
       length at least 40 and within the frame, UDP length at least 20 and
       within the IP packet
     - ``DROPPED_IP``
   * - UDP
     - port 50000 with a register request (type ``16'h0003``, UDP length at
       least 22), or port 50001 with an acknowledgement (type ``16'h0002``)
     - ``DROPPED_UDP``

The UDP checksum is not checked, because the FCS already covers the frame on
the wire. Trailing bytes after the datagram are ignored.

A frame that passes becomes one message: its kind, the source MAC and IP
address (the ARP sender's for ARP), the source UDP port and the datagram
fields. The message is written into a four-entry dual-clock FIFO
only after the frame's FCS has passed, so a bad frame never reaches the eth
domain, and a frame is either committed whole or discarded. A message that
finds the FIFO full is dropped and counted in ``OVERFLOWS``. The eth domain
reads one message a cycle, while a minimum frame takes 84 byte times on the
wire, so the FIFO fills only while the eth domain is held in reset.

The MAC and IP address registers live in the eth domain. The receive filter
uses copies in the eth_rx domain, which are taken again after every write to
one of the registers (see Clock-domain crossings). A frame that arrives while
an address is being written is judged against the old or the new address.

Addresses and requests
~~~~~~~~~~~~~~~~~~~~~~

The board answers ARP requests for its IP address and never sends one, so it
keeps no ARP cache. The reply goes to the sender hardware and protocol
address of the request.

For each register request that is handed to the request handler, the eth
domain latches the source MAC address, IP address and UDP port, and the
reply goes there. A request that arrives while ``rq_busy`` is asserted is
dropped and counted in ``REQUESTS_LOST``, and its address is not latched,
because the reply in progress belongs to the earlier request. A second ARP
request that arrives while an ARP reply waits is dropped and counted in the
same counter.

Each acknowledgement is passed on (``ack_valid`` with the next sequence number
and the ring end pointer), and its source address and port are latched. Event
data goes to the address and port of the last acknowledgement. Before the
first one it goes to port 50001 of the address of the last register request,
and before any request the event stream is not read, so events wait in the
SRAM. The learned addresses are kept through a reset of the eth domain, so
event data resumes after such a reset without a new request.

Transmit
~~~~~~~~

Three sources share the transmit side. At every frame boundary an ARP reply
goes first, then a register reply, then an event datagram. The next frame is
picked in the eleventh byte of the gap, and a frame that has started always
runs to its end, so a reply waits at most for one event frame (12.1 us for a
record of 360 words).

The frame builder sends seven ``0x55`` bytes and the SFD, the Ethernet, IPv4
and UDP headers, the payload, zero padding up to 60 bytes, the FCS and a gap
of exactly 12 byte times. An ARP reply is 60 bytes long before its FCS. The
IPv4 header has version 4, IHL 5, type of service 0, the don't-fragment
flag, TTL 64 and protocol 17. Its identification counts the IP frames sent
since the last reset of the eth domain, and its checksum is summed while the
preamble goes out. The UDP checksum is sent as zero (no checksum).

.. list-table:: Frames sent
   :header-rows: 1
   :widths: 20 22 22 36

   * - Frame
     - Destination
     - UDP ports (source, destination)
     - Payload
   * - ARP reply
     - sender of the request
     - none
     - operation 2, the board's MAC and IP address, the requester's
   * - register reply
     - source of the last request taken
     - 50000, the request's port
     - ``rp_len`` bytes read from the reply buffer from ``rp_addr`` 0
   * - event datagram
     - see Addresses and requests
     - 50001, the acknowledgement's port or 50001
     - type ``16'h0001``, two zero bytes, words 0 and 1 of the stream, the
       record

For an event the builder reads the stream's first three words (sequence
number, ring end pointer, header 0) before it picks the frame, which gives
the record length ``L`` in words and the UDP length ``8 + 12 + 4 L``. The rest
of the record is read one word per four bytes as the frame goes out. The
first three words of the next datagram are read while the current frame
finishes, so back-to-back event frames leave with the minimum gap. A typical
record of 53 words makes a frame of 270 bytes with its FCS and takes 290 byte
times on the wire with preamble and gap, 2.32 us.

The sender commits a datagram before it shows it, so the stream never runs
dry inside a datagram. If it still does, the words due during the stall are
sent as zeros with TX_ER asserted, so the host's PHY marks the frame bad, and
the rest of the datagram is read and dropped once the frame has gone. If
``evt_last`` comes before ``L`` words, the missing words are sent the same way.
Words after the ``L``-th up to ``evt_last`` are read and dropped. Each such
datagram counts once in ``EVENT_ERRORS``.

PHY management
~~~~~~~~~~~~~~

PHY registers are reached through MDIO (IEEE 802.3 clause 22) with the
registers ``MDIO_COMMAND`` and ``MDIO_STATUS``. A write of ``MDIO_COMMAND``
starts one read or write, which sends 32 preamble ones, the start and
operation bits, the PHY and register address, the turnaround and 16 data bits
at 1.95 MHz (125 MHz / 64), 32.8 us in all. The board drives MDIO on the
falling edge of MDC and samples read data on the rising edge. It releases
MDIO for the turnaround and the data of a read, and the top level drives the
pin only while ``eth_mdio_oe`` is high. Between transactions MDC is low and
MDIO is not driven. The host polls ``MDIO_STATUS`` until busy clears. A
command written while one is busy is stored but not run.

Resets of the Ethernet domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of the eth domain cuts a frame in progress, which the host sees with
a bad FCS, and clears the transmit counters, the identification count and a
waiting ARP reply. The request handler shares the reset and drops its stored
reply, so no register reply is offered after it. The MAC and IP addresses and
the learned destinations are kept. A reset aborts an MDIO transaction and
releases MDIO. While the eth domain is in reset the message FIFO is held in
reset and counts as full, so requests that complete in the eth_rx domain
meanwhile are dropped and counted in ``OVERFLOWS``. The PHY pins' levels
during the reset are given in the interface chapter.

A reset of the eth_rx domain drops the frame being received without counting
it, clears the receive counters and flushes the message FIFO. A frame whose
preamble reaches the receiver in the first cycle after the reset is received
normally. The host repeats a lost request or acknowledgement.

Latency
-------

A primitive leaves in the frame of crossing ``N + 32``, where ``N`` is the
crossing that holds the track's last bit at the board's pins. The first bit of
a frame leaves 12.5 ns after the start of its crossing at the pins (cell
models in simulation). The last bit lies between 2 ns and 23 ns into crossing
``N`` (assumption A4), so the primitive's first bit follows it by 789.5 ns to
810.5 ns.

The split below takes a last bit at the very end of crossing ``N``, which
leaves 31 crossings (62 match cycles) to the start of crossing ``N + 32``. The
out path figures are latencies of the cell models without routing delay, for
the slowest phase of every clock crossing.

.. list-table:: Split of the 62 match cycles (worst case)
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Match cycles
   * - last bit at the pins to ``job_valid`` in the match domain:
       deserializer, word alignment, CRC-6, lane deskew, elastic buffer read
       10 out cycles later, stamp, job FIFO
     - at most 10.9
   * - job budget (``ENGINE_BUDGET``), from the match domain's acceptance of
       the job to its result
     - 44
   * - result taken to the start of crossing ``N + 32``: result FIFO, slot
       check and write, which must precede the read of the slot in the second
       out cycle of crossing ``N + 31``
     - at least 5.33
   * - margin for the acceptance cycle and routing
     - about 1.8 (22 ns)

The margin has not been checked on a routed design, because the full place
and route does not meet timing yet. The job budget is the register
``ENGINE_BUDGET``, 44 after configuration. A job that has not given its
result by then is aborted and its engine freed. The out domain reads and clears the slot of crossing ``M``
in the second out cycle of crossing ``M - 1`` and feeds the frame to the
serializers in crossing ``M``. It sends the result if one is there and a
timed-out primitive otherwise. A result that arrives later is dropped and
counted. The primitive is therefore never late, whatever the engines do, and
an error in the figures above costs counted late results, not late frames.

Engine budget and load
----------------------

The matching unit testbench measures the engine's fixed part. An empty
one-region job (two header beats) takes 23 match cycles from acceptance to
its result and an empty four-region job (eight header beats) 29. With a
budget of 44, every job of up to 19 beats, header beats and cluster beats
together, finishes. Some jobs of 20 beats finish as well, and 20 beats is the
smallest load seen to time out.

A bank answers a request with a header beat and ``count`` cluster beats, and
the engine takes one beat a cycle. An empty (region, crossing) therefore costs
one cycle and a filled one ``1 + count`` cycles. A track reads two crossings in
each of up to four regions. No primitive times out while

``sum over its (region, crossing) of (1 + count) + W <= 19``

where ``W`` counts the cycles the engine's answers wait behind other engines
and the event builder.

.. list-table:: Load examples
   :header-rows: 1

   * - Track
     - Beats
     - Room for ``W``
   * - one region, both crossings empty
     - 2
     - 17
   * - one region, both crossings full (8 clusters each)
     - 18
     - 1
   * - four regions, all empty
     - 8
     - 11
   * - four regions at the highest hit rate (about 2.4 clusters)
     - about 10.4
     - about 8.6
   * - four regions, 11 clusters
     - 19
     - 0
   * - four regions, all full
     - 72
     - times out

Tracks arrive at most 12 million a second, one per 6.67 match cycles. The
extrapolator takes six of the 44 cycles and the dispatcher one, so an engine
holds a job for at most 37 cycles and at most seven engines are busy at once
(37 cycles at 6.67 cycles per track, with one cycle of synchronizer jitter
either way). A free engine is therefore always found. A bank serves requests
round-robin over the engines. Jobs reach the banks at least five cycles apart,
so a bank with at most three clusters in the two crossings of one job (five
beats) has finished it before the next job's requests arrive, and ``W`` is
zero. The event builder's requests are to be taken whenever no engine request
waits at the bank, and otherwise one in every four cycles (``BUILDER_GAP`` of
3). While the builder reads a job's banks, the job's answers stretch by at
most one cycle in four, so the envelope becomes 14 beats. The builder's
testbench measures more than that (see Bank reuse and accepts).

Note that jobs on different engines share banks. A track whose regions are
being read by other tracks' heavy jobs waits for them, so its ``W`` is not
zero, and it can time out with fewer than 19 beats of its own. The figure of
19 beats assumes no such contention. The abort test case (``l4_abort``)
therefore sends its following tracks only after the heavy jobs' budget has run
out.

Slow-track efficiency
---------------------

The residual cut ``RCUT`` defaults to 180. A cluster votes for a hypothesis
when its weighted residual ``r * WGT`` is at most ``RCUT``, so with weights of
2 to 6 it votes within 30 to 90 fine units of the expected time, while
neighbouring hypotheses lie 30 to 58 units apart. At the earlier default of 24
the window was 4 to 12 units, and only 24 % of slow tracks were found. The
reference model, run with the default tables and a track in every slot, gives
these figures (from the physics run record):

.. list-table:: Model efficiency at ``RCUT`` 180
   :header-rows: 1

   * - Clusters per region and crossing
     - Slow tracks flagged slow
     - Prompt tracks flagged slow
   * - 0.00
     - 98.9 % of 10,000
     - 0 of 10,000
   * - 0.05
     - 99.0 % of 10,000
     - 0 of 10,000
   * - 0.10
     - 96.5 % of 10,000 (5.5 % flagged incomplete)
     - 0 of 10,000
   * - 0.05, left concentrator dead
     - 49.4 % of 10,000
     - 0 of 10,000

The figures are for the model alone. The RTL uses the same arithmetic, and
the top-level cases compare its primitives with the model's bit for bit.

Bank reuse and accepts
----------------------

A bank holds 256 crossings. The entry of crossing ``y`` is taken over by
crossing ``y + 256`` at its first write, which is a cluster, a completion sweep
or a mark. A front end's count may lead the board's by the counter skew ``S``
(one crossing, A5), so the front end's crossing ``y + 256`` begins in board
crossing ``y + 255``. A cluster or a sweep of that crossing comes from a lane
word sent after it began, and a lane word takes at least five crossings from
the pins to the bank (see Timing contract with the front ends). The entry
therefore holds ``y`` through board crossing ``y + 259``. A corrupt mark can
reach up to 32 crossings ahead and take the entry over earlier. The bank
compares the entry's tag when it takes a request, so such a read comes back
``stale`` and never with another crossing's clusters.

The builder checks each header as it arrives. A header that arrives while the
board's crossing is ``y + 260`` or later is late, and the record gets the
reused and truncated flags and is counted in ``EVENTS_REUSED``. The check is
made on arrival, a few cycles after the bank took the request, so it errs on
the safe side.

An accept for crossing ``x`` at lag ``L`` has its start nibble in crossing
``x + L``. Its last crossing nibble is sent in ``x + L + 3`` and decoded in the
first cycle of ``x + L + 5``, and ``acc_start`` follows in the second cycle.
Crossing ``j`` of the window (``y = x - h + j``, ``j = 0`` to ``2h``) must
therefore arrive within

``T(j) = 2 (254 - L - h + j)`` match cycles after ``acc_start``,

``T(j) = 24 + 2j`` for ``L = 240`` and ``h = 2``. The five crossings of decoding
cost ten of the cycles the plan counted from the start nibble. We take the
extra five crossings of the lane's receive delay in return.

A late accept is taken by an idle reader three cycles after its ``acc_start``,
its first request leaves in the next cycle, and a free bank's header reaches
the builder six cycles after that, through the crossbar's grant register and slices (measured with
the crossbar and a bank model that keeps the bank's timing). A free bank then answers
crossing after crossing at ``1 + count`` beats each, and a bank whose engines
wait gives the builder one request in four cycles (``BUILDER_GAP`` of 3). For
one accept at ``L = 240`` and ``h = 2``:

.. list-table:: Arrival of crossing ``j`` after ``acc_start``, one accept at a lag of 240
   :header-rows: 1

   * - Bank
     - Arrival (cycles)
     - Last crossing in time
   * - free, at most one cluster per crossing
     - ``10 + 2j``
     - every one, 14 cycles to spare
   * - engines waiting, one request in four cycles
     - ``10 + 4j``
     - ``j <= 7``, so every one for ``h`` up to 3
   * - free, eight clusters in every crossing
     - ``10 + 9j``
     - ``j <= 2``

A fully occupied window at the largest lag loses its last two crossings. They
are flagged, and the record is cut at 360 words within crossing ``x`` anyway.
By the same arithmetic the full window is read in time up to a lag of 233.

Two accepts close together share the banks. At a bank whose engines wait,
the second accept's reads follow the first's at one in four cycles, so the
first window holds such a bank for about ``4 (2h + 1) = 20`` cycles. The
arithmetic above then puts the second accept's last crossing in time when it
comes at least seven crossings after the first at the largest lag. In the
testbench, with engines loading every bank at the highest track rate, a second
accept at 240 that came five crossings after the first had reads up to five
crossings late, and one that came nine crossings after had one read one
crossing late, whatever the first accept's lag, because the bank's return
path also carries the engines' beats. Ten crossings apart, or a second accept
at a lag of 234 five crossings after the first, gave no late read. We
therefore assume (A8) that the central trigger allows at most two accepts in
any 25 crossings, and that an accept that comes fewer than ten crossings after
the one before it comes at most 234 crossings after its crossing. The
testbench runs bursts at that rule without a late read, and pairs at 240 five
crossings apart, where the late reads are flagged and counted.

The builder's reads stretch the engines' answers. In the same burst the
longest engine job, from its requests to its last beat, took 25 cycles away
from builder reads and 40 beside them (one job, the next took 29). The cap
limits the builder's requests, not their beats, and when no engine waits the
builder may have several requests queued at a bank ahead of a new engine
request. This has not been checked against the engine budget on the full
matching path.

The board applies these accept rules, in this order:

#. The check field must be right. Otherwise the accept is dropped and counted.
#. The crossing must lie within the last 240 crossings at the start nibble
   (``ACCEPT_RULES``, largest lag). Otherwise it is dropped and counted.
#. An accept for a crossing that already has a record within the last 240
   crossings is a duplicate (``ACCEPT_RULES``, duplicate check). It is dropped
   and counted. The timing block keeps a bit per crossing for this and clears
   it 250 crossings behind the count, so duplicates are found up to a lag of
   243.
#. Windows of different accepts may overlap. Each record holds its full
   window, and a shared crossing is read once for each record.

Reads may start before the check nibble has arrived, and a record whose
accept fails is dropped when its assembly ends.

Timing contract with the front ends
-----------------------------------

A track that arrives in crossing ``A`` reads the banks between crossings
``A + 10`` and ``A + 24``. The earliest read follows the fastest path of the
latency split, and the latest comes at the end of the job budget. A hit lane
word takes between 5 and 13.5 crossings from its last bit at the pins to the
bank: 2 crossings to decode in the link domain, up to 2.5 through the lane
FIFO, 1 in clustering and the writer, and up to 8 for the completion sweep.
The sweep writes one crossing a match cycle, from the old completion point to
the new one, so a 16-crossing frame that starts right after the completion
point takes 8 crossings. A realignment or an idle jump writes only its new
completion point (see Region banks) and adds no sweep. A word whose last bit
reaches the pins before crossing ``A - 4`` is therefore seen by every read of
the track, and one after ``A + 19`` by none.

A good frame can end up to 32 crossings past the completion point, and
after a bad frame, when the front end is ahead of the receiver, up to 63
(its first crossing at most 32 past, and its last at most 32 past the front
end's own completion point). Its sweep then takes up to 31.5 crossings, and
the receive delay reaches 37 crossings, beyond the 13.5 that the contract below
is derived from. Such a frame needs a front end that starts a frame well
after its completion point, and the contract does not cover it yet.

The frame rules bound what the front ends can promise. A frame carries at most
16 hits over at most 16 crossings, so it has at most 18 words, and each word
lasts 3.33 crossings (60 crossings for a full frame). A crossing becomes
complete at the board only when the end word of its frame, or a later idle
word, has arrived. At the highest hit rate a lane holds about 0.3 hits per
crossing, so a frame over 16 crossings carries about five hits and lasts seven
words (23 crossings). A crossing then waits for at most one such frame in
progress and goes out in the next: 3 (processing) + 23 + 23 = 49 crossings.

.. list-table:: Timing contract
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Kind
   * - maximum hit latency (the word that completes crossing ``c`` has its
       last bit at the pins by the end of crossing)
     - ``c + 50``
     - assumption about the front ends (derived above at the highest hit
       rate)
   * - minimum track latency after its hits (``A - bx``)
     - 56 crossings
     - assumption about the track trigger, derived from
       ``bx + 1 + 50 + 1 <= A - 4``
   * - maximum track latency after its hits
     - 120 crossings
     - requirements
   * - receive delay of a hit word, pins to bank
     - 5 to 13.5 crossings
     - design, for a frame that starts right after the completion point

A frame at full occupancy (16 hits, 60 crossings) can exceed the hit latency.
A track that reads such a crossing before its completion point has passed
gets the ``incomplete`` flag, so its primitive is flagged and never silently
wrong. Hit lanes may drift against the crossing clock, because their crossing
fields and FIFOs absorb it. The track link may not (see Track arrival).

Bandwidth and buffer depth
--------------------------

.. list-table:: Bandwidth
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Arithmetic
   * - Hit lane
     - 12 M words/s, 0.3 words per crossing. A frame spans at most 16
       crossings and moves the completion point by at most 32, so a lane
       spends a start and an end word on every 16 crossings with hits and
       needs an idle word after a frame of 60 crossings. Hits get at most
       16 of every 19 words (10.1 M/s) with full frames, and about 0.21 hit
       words per crossing (8.3 M/s) with Poisson hits, which the busiest
       lane reaches at 0.13 pile-up clusters per region and crossing (run
       records *Slow-track efficiency and prompt-track pass rate* and *Rate
       run*)
   * - SRAM
     - 36 bits at 120 MHz carry 32 data bits, 480 MB/s raw and 336 MB/s at
       70 % efficiency. Records of 212 bytes at 100 kHz are written and read
       once: 2 x 21.2 = 42.4 MB/s, the "40 MB/s" of the requirements, 13 % of
       336 MB/s.
   * - Ethernet, board to host
     - a record datagram adds 12 bytes of datagram header, 8 UDP, 20 IP,
       18 Ethernet and 20 of preamble and gap: 290 bytes, 29 MB/s at 100 kHz,
       23 % of 125 MB/s
   * - Ethernet, host to board
     - one acknowledgement per record, 84 bytes on the wire, 8.4 MB/s
   * - Event buffer
     - 2^19 words of 32 data bits are 2 MiB (18 Mbit with parity). At 53 words
       a record that is 9,900 events, about 100 ms of accepts at 100 kHz.

SRAM pins
---------

The requirements put the SRAM on the bottom edge at 3.3 V. A 512K x 36
synchronous SRAM needs 63 pins: 19 address, 36 data, clock, chip enable, write
enable, advance/load and four byte writes, with output enable, clock enable and
sleep strapped on the board. The bottom edge of the CABGA554 package has 27
user pins, 14 in bank 4 and 13 configuration pins in bank 8. The package is
the external figure, so we keep it. Six bank 8 pins stay with the
configuration flash. The SRAM takes 14 pins in bank 4, 7 in bank 8 (address
bits 12 to 18) and 42 in bank 3 nearest the bottom-right corner, all at
3.3 V, as listed in *Pinout*. The plan had 48 in bank 3.

The bank 8 address pins sit at the bottom-left corner, far from banks 3 and
4. Their tiles also take no I/O logic, because ecppack cannot encode I/O
logic settings there (found on the first full place and route, see its run
record). The SRAM controller therefore drives every bank 3 and bank 4 output
from an I/O register (``syn_useioff``), the data pins through BB cells with
their output, tristate and input registers in the I/O logic, and address bits
12 to 18 from a chain of three fabric registers. The chain has as many stages
as the I/O-register path, so address and control reach the pins on the same
edge. Its last register carries ``syn_useioff = 0`` and should be placed next
to its pad. ADV/LD is on bank 4 (ball AA25) and is held low, because every
command loads a new address. The SRAM clock comes from an ODDRX1F that
drives the inverse of the sram clock, so the SRAM takes each command and each
write word in the middle of its output register's cycle.

SRAM interface timing
~~~~~~~~~~~~~~~~~~~~~

The budget below is for one SRAM cycle of 8.33 ns at 120 MHz. The SRAM
figures are those of a pipelined no-bus-latency part of the same family
(*K7N801845B/K7N803645B 256Kx36 & 512Kx18 Pipelined NtRAM* data sheet, AC
timing characteristics, -16 bin). The hold times were not in the part of that
data sheet we could read, and the FPGA and board figures are not taken from
data sheets at all. Those are marked as assumed and must be replaced by the
figures of the part that is fitted and of the ECP5 family data sheet.

.. list-table:: Figures used
   :header-rows: 1
   :widths: 46 14 40

   * - Figure
     - Value
     - Source
   * - SRAM clock to data valid ``tCD``
     - 3.5 ns max
     - data sheet
   * - SRAM output hold ``tOH``, clock to low-Z ``tLZC``
     - 1.5 ns min
     - data sheet
   * - SRAM clock to high-Z ``tHZC``
     - 3.0 ns max
     - data sheet
   * - SRAM setup of address, control and data
     - 1.5 ns
     - data sheet
   * - SRAM hold of address, control and data
     - 0.5 ns
     - assumed
   * - skew between two FPGA output pads of one bank type, I/O register or
       ODDRX1F, same standard and drive
     - 0.5 ns
     - assumed
   * - FPGA output buffer, LVCMOS33 8 mA fast (part of clock to pad)
     - 1.5 to 2.5 ns
     - assumed
   * - FPGA input buffer to the input register
     - 0.6 to 1.0 ns
     - assumed
   * - FPGA input register setup and hold, same clock tree as the outputs
     - 0.1 ns each
     - assumed
   * - board flight, each way, lengths matched to 0.1 ns
     - 0.5 ns
     - assumed

An output leaves its register on the rising edge of ``clk_sram``, and the
SRAM clock rises half a cycle later, through the same kind of output path.
The clock insertion delay and most of the output buffer delay therefore
cancel, and what is left is the skew between the pads and the board.

.. list-table:: Timing budget at 120 MHz
   :header-rows: 1
   :widths: 34 42 24

   * - Path
     - Arithmetic
     - Margin
   * - address, control, write data from I/O registers, setup at the SRAM
     - 4.17 half cycle - 0.5 pad skew - 0.1 board - 1.5 setup
     - 2.07 ns
   * - the same, hold at the SRAM
     - 4.17 - 0.5 - 0.1 - 0.5 hold
     - 3.07 ns
   * - address bits 18:12 from the last fabric register
     - the I/O-register setup margin, to be shared by the route from that
       register to its pad beyond an I/O register's own path
     - 2.07 ns for the route
   * - read data, setup at the FPGA input register (captured three cycles
       after the command's output edge)
     - 25.0 - (4.17 + 8.33 + 3.5 tCD) - 2.5 out buffer - 1.0 board - 1.0 in
       buffer - 0.1
     - 4.4 ns
   * - read data, hold at the FPGA input register
     - (4.17 + 16.67 + 1.5 tOH) + 1.5 out buffer + 1.0 board - 25.0 + 0.6 in
       buffer - 0.1
     - 0.33 ns
   * - read then write, with the dead cycle
     - the controller drives 11.0 ns after the SRAM's last data edge, the
       SRAM releases 3.0 ns plus 0.5 ns of flight after it
     - 7.5 ns
   * - write then read, with the dead cycle
     - the SRAM drives 9.83 ns after the write's data edge, the controller
       releases 3.67 ns after it
     - 6.2 ns
   * - read then write, without a dead cycle
     - the controller would drive 2.67 ns after the SRAM's last data edge,
       while the SRAM holds the bus to 3.5 ns
     - -0.83 ns, so a dead cycle
   * - write then read, without a dead cycle
     - the SRAM would drive 1.5 ns after the write's data edge, the
       controller holds the bus to 3.67 ns
     - -2.2 ns, so a dead cycle

The 2.07 ns left for the bank 8 route is the margin that the routed design
must keep. nextpnr does not time paths to pads, so the route from each of the
seven last address registers to its pad has to be read from the routed
design. The read-data hold margin of 0.33 ns rests on assumed buffer delays
and is thin. If the data sheet figures do not confirm it, a fixed input delay
of about 1 ns in the data pins' I/O logic (DELAYG) moves the capture window,
leaving about 3.4 ns of setup and 1.3 ns of hold. The controller does not
use one yet.

Clock-domain crossings
----------------------

Every crossing between clocks goes through one of the structures below. The
bound is the largest routed delay allowed from the source register to the
first destination register. For a gray pointer it also bounds the skew
between the pointer's bits. A FIFO's or buffer's read pointer and the resets
of its two sides cross back to the writer's clock and are held to the same
bound. The out-of-context runs of the out path saw 0.9 to 1.7 ns into the
first synchronizer flop. A timed path between two outputs of the lower-left
PLL is a synchronous path with the edge relation given, and it needs no
synchronizer. Its bound is the time from the launching edge to the edge that must
take the new value, less 0.5 ns of skew between the two PLL
outputs at the flip-flops, clock trees included (an assumed figure).

nextpnr reports the worst routed path of every pair of clocks but checks none
against a bound. ``pnr/cdc_check.py`` (``make cdc-check``) does, with this
table kept in ``pnr/crossings.toml``. It reads the worst path into every
endpoint from every other clock, which the endpoint analysis of each seed
writes (see *Floorplan*, section Endpoint analysis), and each such path must
belong to a listed crossing and stay within its bound. Paths to and from
unclocked cell inputs come from nextpnr's report. Given a report alone, the
check knows only the worst path of each pair, which must then also stay
within the bound of every other crossing of that pair, or those crossings
count as unproven.

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 14 14 26 30 16

   * - From
     - To
     - Data
     - Synchronizer
     - Bound
   * - hitl, hitr
     - match
     - lane words, 16 lanes
     - gray-pointer FIFO in one EBR per lane
     - 8.33 ns
   * - hitl, hitr, trk
     - match
     - clock-alive toggle (a free-running count's top bit)
     - two flops
     - 12.5 ns
   * - hitl, hitr, trk
     - match
     - aligned, lost
     - level, two flops
     - 12.5 ns
   * - hitl, hitr
     - match
     - lane errors
     - toggle, two flops
     - 12.5 ns
   * - match
     - hitl, hitr, trk
     - link domain reset
     - asynchronous assertion, release through three flops
     - 8.33 ns
   * - match
     - ECLKSYNCB, CLKDIVF
     - edge clock stop, divider reset
     - asynchronous cell inputs, changed only while the domain is held
     - none
   * - trk
     - out
     - track words
     - elastic buffer, gray pointers, fixed occupancy
     - 8.33 ns
   * - trk
     - out
     - track clock toggle
     - sampled on both out edges, two flops each
     - 4.17 ns
   * - out
     - match
     - jobs (slot and track)
     - gray-pointer FIFO
     - 8.33 ns
   * - match
     - out
     - results
     - gray-pointer FIFO
     - 8.33 ns
   * - crossing reference
     - match
     - 40 MHz PLL output
     - timed path, same VCO: hold at the shared edge, 12.5 ns setup
     - 12.0 ns (12.5 ns less skew)
   * - match
     - sram
     - crossing strobe
     - timed path, same VCO: the fall is launched 4.17 ns before the sram
       edge that must see it
     - 3.67 ns (4.17 ns less skew)
   * - sram
     - out
     - phase-0 strobe on the falling sram edge
     - timed path, same VCO
     - 3.67 ns (4.17 ns less skew)
   * - out
     - sram
     - out phase mark, sampled on both sram edges
     - timed path, same VCO
     - 3.67 ns (4.17 ns less skew)
   * - sram
     - match
     - out phase check result
     - level, two flops
     - 12.5 ns
   * - match
     - out, sram
     - master crossing count for the copies
     - timed path, taken 8.33 ns after it changes
     - 7.83 ns (8.33 ns less skew)
   * - match
     - out, sram
     - copy reload
     - toggle, two flops
     - 8.33 ns
   * - match
     - sram
     - event records: committed pointer
     - toggle handshake, pointer held until taken
     - 8.33 ns
   * - sram
     - match
     - event records: read pointer
     - gray code, two flops
     - 8.33 ns
   * - match, sram
     - sram, match
     - resets of the record buffer's two sides
     - asynchronous assertion, release through three flops
     - 8.33 ns
   * - out
     - match
     - primitive frames sent, for the event builder's log
     - gray-pointer FIFO, four entries
     - 8.33 ns
   * - sram
     - eth
     - datagrams read from the ring
     - transmit buffer in EBR, gray-coded count of committed datagrams and
       gray word pointer back, descriptors in LUT RAM written before the
       count moves
     - 8 ns
   * - eth
     - sram
     - acknowledgements
     - gray-pointer FIFO of four 52-bit words (async_fifo)
     - 8 ns
   * - eth
     - sram
     - eth reset, which clears the transmit buffer and rewinds the sender
     - reset synchronizer, three flops
     - 8.33 ns
   * - eth_rx
     - eth
     - one message per accepted frame
     - gray-pointer FIFO, four entries in distributed RAM
     - 8 ns
   * - eth
     - eth_rx
     - MAC and IP address for the receive filter
     - toggle through two flops, then the copy is taken from the held
       registers
     - 8 ns
   * - eth
     - match, out, sram, hitl, hitr, trk, eth_rx, aux
     - register accesses and answers
     - four-phase handshake, request and answer held still, two flops each
       way
     - 8 ns
   * - every domain but eth
     - eth
     - domain reset, seen by its register bridge
     - asynchronous assertion, release through three flops
     - 8 ns
   * - match
     - eth
     - statistics tick
     - toggle, two flops
     - 8 ns
   * - out, sram
     - match
     - copy mismatch counts
     - Gray code, two flops
     - 8.33 ns
   * - match
     - out
     - out restarts
     - Gray code, two flops
     - 12.5 ns
   * - aux
     - every domain
     - requested reset
     - asynchronous assertion, release through three flops
     - 8.33 ns
   * - every domain
     - aux
     - domain resets, counted
     - asynchronous assertion, release through two flops
     - none
   * - PLL lock, crossing reference / 16
     - aux, match
     - crossing-clock monitor, lock
     - two or three flops
     - none
   * - every domain
     - match, out
     - status bits of the STATUS and OUT_STATUS registers
     - level, two flops a bit
     - none
   * - match
     - sram, out
     - PLL-level reset of the sram domain, hold of the out reset sequence
     - asynchronous assertion, release through three flops
     - 8.33 ns
   * - out
     - match, trk
     - track link aligned and elastic buffer read phase, for their registers
     - level, two flops a bit, the phase changing only at a realignment
     - none

The timing line is synchronous to the crossing clock by assumption (A2). It
is delayed by a DELAYF before its IDDRX1F, so that its bit centres meet the
match clock edges (see *Clock and reset plan*, section Input sampling).

Track arrival
-------------

A track slot lasts 83.33 ns, which is 10 out cycles or 10/3 crossings. Slots
end at three phases of the crossing, because 10 mod 3 is 1. Back-to-back
tracks end in out cycles 0, 1 and 2 of their crossings in turn.

The plan read the track buffer once per crossing at a fixed phase. That gives
a delay from the pins to the read that depends on where in its crossing the
slot ended. Take a receive delay of nine out cycles, a read in out cycle 2
with one cycle of clearance, and three back-to-back tracks. The first two
words are written in cycles 0 and 1 and are read in cycle 2 of the same
crossing. The third is written in cycle 2, just misses the read, and is read a
crossing later. Its stamp is one crossing late, and its primitive leaves in
crossing ``N + 33``.

We read the buffer every out cycle instead. The track receiver writes one
entry into an elastic buffer every track cycle, with or without a slot in it,
while its lanes are locked and for 15 cycles after one unlocks. The out domain
starts reading once the buffer holds two entries and then reads one entry
every out cycle, so every entry spends the same time in the buffer. When the
writes stop, the out domain reads the buffer empty and stops, and it starts
again at two entries once the lanes lock. A reset of the track domain empties
the buffer the same way, so the buffer is re-centred after every realignment
and a frequency offset can only build up between two realignments.
From the read cycle, the buffer level, the fixed receive pipeline (six track
cycles) and the position of the slot's last bit within its track cycle, the
out domain works out the out cycle that held the last bit at the pins. It
locates the track clock's edges to half an out cycle by sampling a toggle of
the track clock on both out clock edges. The arrival crossing is the crossing
of that out cycle.

This needs two assumptions about the track trigger. Its link is
frequency-locked to the crossing clock (the track trigger runs on the same
timing system). Its slot ends, which are edges of its 120 MHz clock, lie at
least 2 ns from every out clock edge at the board's pins, and so at least 2 ns
from every crossing boundary. In a test case that means ``track_phase_ns`` mod
8.333 lies between 2.0 and 6.33, and the track drift is zero. With these, the
out cycle that holds the last bit is never in doubt. The out cycle of the slot
writes, taken modulo ten, is the read phase. A change of the read phase after a
realignment is flagged and counted (``TRK_PHASE_CHANGES``), because it means
the stamps may have moved by an out cycle.

Two tracks never compete for one slot. Consecutive slot ends are 3.33 crossings
apart, so arrival crossings differ by three or four, and a slot index
``(arrival + 32) mod 64`` is used again only 64 crossings later, after its
frame has been sent.

Output frame phase
------------------

The output link's 120 MHz clock comes from CLKDIV_L1, which divides the
240 MHz edge clock by two. After a reset the divider may start on either edge
clock cycle, so the out clock can sit half an out cycle (4.17 ns) away from
where it sat before. Frames would then leave two bit times late, and the
central trigger, which aligns by fixed latency, would see every frame shifted.
A phase counter set through an asynchronous synchronizer would also be off by
a whole out cycle now and then.

All lower-left PLL outputs come from one 480 MHz VCO and rise together once
per crossing, so the paths between their domains are timed synchronous paths,
not synchronizers. The sram domain samples the match domain's crossing strobe
(high in the first match cycle of a crossing) and sees it at its second edge,
which gives the sram phase. On its falling edge the sram domain drives a
strobe for its phase 0. That strobe changes half way between the edges of a
rightly phased out clock, 4.17 ns from each, and the out domain sets its phase
counter from it.

The out domain sends back a mark of its phase 0, and the sram domain samples
the mark on both of its edges. In the right phase both samples see the mark in
sram phase 1. The falling edge has 4.17 ns on either side, and the rising
edge, which coincides with an out edge, sees the old value because the out
clock, coming through its divider, arrives later. In the wrong phase one of
the samples lands elsewhere. After eight good crossings in a row the phase
counts as right.

A sequencer in the match domain starts the out domain. It holds the out
domain in reset, stops the edge clock, releases the divider while the edge
clock is stopped, restarts the edge clock in the first match cycle of a
crossing, and releases the out domain once the phase has been right for eight
crossings. If the check has not passed within 127 match cycles, it repeats the
whole sequence, and a later loss of the phase starts it again. Restarts are
counted. Frames leave only after the release.

The crossing strobe has less time than a whole sram cycle. It rises at a
match edge and is taken by the sram edge 8.33 ns later, but it falls at the
next match edge (12.5 ns), and the sram edge at 16.67 ns must already see the
fall, or the sram phase mark stays high for two cycles and the out phase check
never passes. So the strobe, like the two paths between the sram and out
domains, has 4.17 ns less the clock skew, and ``make cdc-check`` holds the
routed delays of all three to 3.67 ns on every seed. The rising-edge sample
of the out mark relies on the out clock arriving after the sram clock at its
registers. Neither the other divider phase nor the clock order at the
registers has been checked, because nextpnr-ecp5 does not analyse hold. The
sram domain's own phase never changes, because its clock comes straight from
the PLL.

Corrupted crossing fields
-------------------------

A hit word carries only the low eight bits of its crossing, and the receiver
writes a hit as soon as it is decoded, before the frame's CRC is known. A
symbol error that turns one valid code group into another valid one is found
only by the CRC.

Take a lane whose completion point is 999 and a frame that covers crossings
1000 to 1010 (``first[7:0]`` is ``0xE8``). A hit of crossing 1004 carries
``bx = 0xEC``, which is D12.7 on the line. One flipped bit can turn the code
group into D12.6, and the receiver decodes ``0xCC``. Had the receiver put the
upper four bits of the frame's crossing (``0x3``) in front of the field, the
hit would go to crossing ``0x3CC`` = 972. That crossing was complete long ago
and is marked good. The frame's CRC then fails and marks crossings 1000 to 1010
corrupt, but the false hit stays in crossing 972 with a clean status, and a
track that reads 972 votes on it without any flag.

The rules of the data formats chapter close this. The hit's crossing is
``first + ((0xCC - 0xE8) mod 256) = 1000 + 228 = 1228``. That lies outside
``first .. first + 15`` and outside ``complete + 1 .. complete + 32`` (1000 to
1031), so the hit is rejected and the frame becomes bad at once. A bad frame
marks ``complete + 1 .. complete + 32`` corrupt, using the completion point
from before the frame. Every hit that a frame can write lies in that range, so
whatever a corrupted frame wrote before its error was found is covered by the
mark, and crossing 972 is never touched.

A bad frame's mark reaches up to 31 crossings beyond the front end's current
crossing. Its first write to a crossing there takes over that crossing's entry
from 256 crossings earlier, so on that lane crossings about 225 to 256
crossings old are lost early. Engines read at most 144 crossings back and are
not affected. An event record whose window includes such a crossing at a large
accept lag gets a stale block and the truncated flag. It needs a bad frame, it
is flagged and counted, and we accept it.

Counter corrections
-------------------

In the plan the copies of the crossing count were loaded from the master only
when the PLL locked. Suppose the crossing clock loses one cycle. The next
marker finds the master one crossing off and corrects it, but the copies keep
the old count. The out domain would then time every later primitive by a
count that is one crossing wrong, and an engine deadline taken from the match
copy would abort or keep jobs a crossing off, until the next loss of lock.

We take the copies out of every timing decision (see Crossing numbers). Engine
deadlines are local budgets, and output slots follow the out domain's
free-running count, so a correction of the master moves no primitive in
flight. The copies reload when their domain leaves reset and after every
confirmed correction, and a correction is confirmed only by two consecutive
markers that agree with each other. A single marker with a corrupted crossing
field that still passes its CRC-4 changes nothing.

Resets
------

Every domain has its own reset synchronizer, which asserts asynchronously and
releases through three flops of its own clock. The match, sram and out domains
are held while the lower-left PLL is out of lock or the aux domain finds the
crossing clock stopped. This PLL-level reset alone clears the master counter,
the timing line decoder and the start sequencers. The aux, eth and eth_rx
domains are held while the upper-left PLL is out of lock. Sequencers in the
match domain restart the out domain and each link domain, and the aux domain
times the PHY's reset. Any domain can also be reset alone by a write of
``RESET_REQUEST``. Its timers run in the aux clock and are reset only by the
upper-left PLL's lock, so they also reset the aux domain itself. Configuration
registers and tables are reset only at configuration, so a domain reset keeps
them. Counters of a domain are cleared by its reset, and the aux domain counts
the resets of each domain. ``MARKERS_BAD`` and ``TIMING_ERRORS`` belong to the
decoder and clear only with the PLL-level reset.

No port accepts a transfer while the logic behind it is in reset. A dual-clock
FIFO is held in reset while either of its sides is, and then neither accepts
nor delivers. A bank read port is not ready while the match domain is in reset.
The record port from the builder's record buffer to the SRAM writer is held
at both ends by one copy of the sram reset, which releases a cycle after the
domain reset, so a record word can be offered and taken from the cycle after
that release on. A match reset holds the port too. The writer's end then
releases a cycle after the buffer's, and a word offered in that cycle waits.
A register bridge answers an access to a domain in reset with the status
"domain in reset" and never strobes a register of a domain in reset.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1
   :widths: 10 60 30

   * - Domain
     - During and after the reset
     - Other domains
   * - match
     - Clustering, bank status, extrapolator, engines, dispatcher, the event
       builder and the match copy of the crossing number restart. The master
       counter, the timing line decoder and the start sequencers of the out
       and link domains keep running. Accepts during the reset are neither
       counted nor passed on, and the duplicate history is cleared. Each lane
       starts as lost, so its bank reports every crossing incomplete until
       its next idle word. That word writes one entry and sets an incomplete
       range over the whole bank, which the reader applies. Jobs in flight
       are lost, and so are the builder's queued accepts and the records in
       its record buffer. The event number restarts at zero. The match
       domain's counters other than ``MARKERS_BAD`` and ``TIMING_ERRORS``
       read zero afterwards, while the settings, the masks and every table
       keep their values. The match copy reloads from the master at a
       crossing boundary.
     - The out domain goes on stamping tracks and sends a timed-out primitive
       for every reserved slot without a result. Link domains keep running,
       and their lane FIFOs hold in reset. The SRAM writer sees no records
       while the record buffer is held. A record it had begun is dropped
       whole, and its write pointer goes back to that record's start, so the
       ring stays framed. Register accesses to the match domain get status 2.
   * - out
     - The slot table, elastic buffer read side, job and result FIFOs and the
       output serializers restart. The output lanes send nothing valid until
       the phase check has passed and the out copy has reloaded. Primitives of
       tracks whose slots were reserved before the reset are lost, and tracks
       arriving during the reset get no primitive. The out counters read zero
       afterwards.
     - Engines finish their jobs and their results are dropped at the result
       FIFO. A result never reaches a new reservation, because an out reset
       lasts longer than a job (at most 127 cycles). The slot entry's ``bx``
       and ``id`` must also match the result's. The builder's primitive log
       receives nothing, because nothing is sent.
   * - sram
     - The sram copy of the crossing number restarts and reloads at a
       crossing boundary. SRAM commands stop with the SRAM deselected, and
       the data of a write already at the pins still goes out. The ring
       pointers and sequence numbers are kept. ``write`` goes back to
       ``written``, so a record not completely written (or whose trailer was
       still in its data phase) is lost, and the sender rewinds to
       ``acked``. The acknowledgement FIFO and the datagram being collected
       are flushed. A new ``RING_SIZE`` takes effect and empties the ring
       (see *Event buffer and readout protocol*, section Resets). The sram
       counters read zero afterwards.
     - The record buffer is emptied, so the builder's records not yet taken
       are lost, and a record assembled meanwhile is dropped and counted in
       ``BUFFER_FULL_DROPS``. Datagrams already committed to the transmit
       buffer still reach the MAC, and acknowledgements arriving during the
       reset are dropped.
   * - hitl, hitr
     - The side's lanes realign and their frame state restarts, and the
       side's lane counters read zero afterwards. The match domain marks the
       side's lanes dead for the length of the reset. Their banks report
       crossings after the completion point as incomplete until an idle word
       gives a new completion point, and the crossings in between are then
       kept as an incomplete range.
     - The other side, the track link and the out domain are untouched.
   * - trk
     - The track lanes realign and the elastic buffer restarts at its fixed
       occupancy. Tracks inside the receiver are lost before any slot is
       reserved. A change of the read phase is flagged and counted.
     - The output link goes on with idle frames and reserved slots.
   * - eth
     - The MAC's transmit side, the request handler, the eth sides of the
       bridges and the statistics restart (see Resets of the Ethernet
       domains). A frame in progress is cut. The stored register reply and
       the last sequence number are lost, so the next request is executed
       whatever its number. Waiting statistics records are lost, and
       ``STAT_DROPPED``, ``REQUEST_ERRORS`` and the transmit counters clear.
       The MAC and IP addresses and the learned destinations are kept.
     - The SRAM controller's transmit buffer is cleared and its sender
       rewinds to ``acked``, and the ring keeps its records. Messages from
       the eth_rx domain are dropped and counted in ``OVERFLOWS``. The domain
       side of each bridge finishes the access in flight, and its eth side
       takes no new access until that one has been drained.
   * - eth_rx
     - The frame being received is dropped without being counted, the
       receive counters clear and the message FIFO is flushed. The receive
       filter keeps its copies of the MAC and IP address.
     - Register accesses to ``0x0780-0x07FF`` get status 2. The host repeats
       a lost request or acknowledgement.
   * - aux
     - The crossing-clock monitor restarts and finds a stopped crossing clock
       again within 51 crossings. The PHY reset timer restarts, so the PHY is
       held in reset for another 10.5 ms. The reset counts read zero, and a
       domain that is in reset when the aux domain leaves reset is not
       counted. Pending reset requests run on.
     - The Ethernet link drops while the PHY is in reset. The match, out,
       sram and link domains run on.

Link loss and masking
---------------------

A lane is lost after 16 consecutive words with a code error, after four bad
frames in a row, or when no idle or start word has been seen for 64 crossings.
A forwarded clock is lost when the match domain sees no toggle from its link
domain for 16 crossings. The requirements ask for detection within 64
crossings. A dead concentrator stops its clock and is found in 16 crossings,
and a lane whose data line dies alone is found after 16 words with code errors,
53 crossings. The 64-crossing rule catches a lane that keeps sending valid
words but never an idle or a start word. Masks change only at crossing
boundaries. A lost lane clears its bit in ``LINK_STATUS`` and the lane's
crossings read as incomplete, so engines and the event builder take the flag
from the crossings they read, never from the live mask.

When the forwarded clock returns, the match domain holds that link domain in
reset, its sequencer restarts the ECLKSYNCB and CLKDIVF, the aligners lock, an
idle word gives each lane a new completion point, and the lanes are unmasked.
No other domain is reset. The sequence is in *Clock and reset plan*.

Readout protocol
----------------

The SRAM is a ring of event records with written, sent and acknowledged
pointers. The host acknowledges records cumulatively, space is freed only when
acknowledged, and the sender rewinds to the acknowledged point after a
timeout. A repeated register request gets the stored reply instead of being
executed twice. The rules, the pointer pipeline and what the Murphi models of
the protocol check are in *Event buffer and readout protocol*.

Assumptions
-----------

.. list-table:: Assumed figures about external equipment
   :header-rows: 1
   :widths: 8 62 30

   * - No.
     - Assumption
     - Used in
   * - A1
     - The timing system sends a marker at crossing 0 of every turn of a
       12-bit count, and crossing numbers of hits, tracks and accepts are
       counts modulo 4096.
     - crossing numbers, bank indexing
   * - A2
     - The timing line is synchronous to the crossing clock at the board's
       pins.
     - timing line sampling
   * - A3
     - The track link is frequency-locked to the crossing clock.
     - track arrival
   * - A4
     - The track link's slot ends lie at least 2 ns from every out clock edge
       (and crossing boundary) at the board's pins.
     - track arrival
   * - A5
     - Front ends and the board count crossings within one crossing of each
       other (``S = 1``).
     - bank reuse
   * - A6
     - The word that completes a crossing ``c`` reaches the board by the end
       of crossing ``c + 50``.
     - timing contract
   * - A7
     - The track trigger sends every track at least 56 and at most 120
       crossings after its collision.
     - timing contract
   * - A8
     - The central trigger allows at most two accepts in any 25 crossings, and
       an accept that comes fewer than ten crossings after the one before it
       comes at most 234 crossings after its crossing.
     - bank reuse and accepts
   * - A9
     - The PHY's 25 MHz clock output runs while the PHY is held in reset, and
       the PHY adds the RGMII clock delays itself.
     - aux and eth clocks
   * - A10
     - The host keeps one register request outstanding and acknowledges
       every event datagram.
     - readout protocol
   * - A11
     - Every forwarded clock is centre-aligned with its data (stated in the
       data formats chapter).
     - hit and track lane sampling

One assumption concerns the device rather than external equipment. The
outputs of one EHXPLLL, set to zero phase, have their rising edges aligned
within 0.5 ns at the flip-flops, clock trees included, so the match, sram and
40 MHz reference clocks have a fixed phase to each other and the out clock one
of two phases.
