Data formats and arithmetic
===========================

This chapter fixes every word that crosses a pin or a unit boundary, and the
integer arithmetic that turns a track and its hits into a primitive. The
reference model and the RTL both implement exactly what is written here, so a
change to this chapter changes both.

Conventions
-----------

Crossing numbers are 12-bit counts modulo 4096. A crossing begins at the rising
edge of the crossing clock at the board's pins. Comparisons of crossing numbers
are made on the difference modulo 4096, read as a signed 12-bit value.

Times are kept in fine units of 25 ns / 1024 (24.41 ps). The time of arrival
(TOA) of the present hit format has a bin of four fine units (97.66 ps), so the
finer format planned for a later release fits the same stored field.

Every serial word is sent most significant bit first, except 8b/10b code groups,
which are sent bit ``a`` first as usual. The deserializers deliver the earliest
bit of each group of four on ``Q0``.

Every forwarded clock runs at 240 MHz and is centre-aligned with its data, so
one clock edge lies in the middle of every bit. This is an assumption about the
front ends and the track trigger.

Hit lanes
---------

Each hit lane runs at 480 Mb/s with 8b/10b coding. A word is four symbols, and
symbol 0 carries bits 31 to 24 and is sent first. The first symbol tells the
word's kind.

.. list-table:: Hit lane words
   :header-rows: 1

   * - Word
     - Symbol 0
     - Symbol 1
     - Symbol 2
     - Symbol 3
   * - Idle
     - K28.5
     - ``{4'h0, current[11:8]}``
     - ``current[7:0]``
     - CRC-8 of symbols 1 and 2
   * - Start of frame
     - K27.7
     - ``{4'h0, first[11:8]}``
     - ``first[7:0]``
     - format code (``8'h01``)
   * - Hit
     - data
     - data
     - data
     - data
   * - End of frame
     - K29.7
     - ``last[7:0]``
     - ``crc16[15:8]``
     - ``crc16[7:0]``

A hit word holds these fields:

.. list-table:: Hit word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:24
     - ``bx``
     - low 8 bits of the hit's crossing
   * - 23:18
     - ``col``
     - pixel column within the lane's region, 0 to 63
   * - 17:12
     - ``row``
     - pixel row within the lane's region, 0 to 63
   * - 11:4
     - ``toa``
     - time of arrival after the start of the crossing, in TOA bins
   * - 3:0
     - ``tot``
     - time over threshold class

CRC-8 uses the polynomial 0x07 with zero initial value, no reflection and no
final inversion. CRC-16 uses the polynomial 0x1021 with initial value 0xFFFF,
no reflection and no final inversion. The frame CRC runs over the three data
symbols of the start word, the four bytes of every hit word and symbol 1 of the
end word, in the order sent.

Frames and completion
~~~~~~~~~~~~~~~~~~~~~

A lane has a completion point ``complete``: every hit of every crossing up to
and including it has been sent. An idle word with ``current`` moves the
completion point to ``current - 1``. A frame covers crossings ``first`` to
``last``, and a good frame moves the completion point to ``last``. Frames carry
1 to 16 hits, sorted by crossing, and span at most 16 crossings
(``last - first <= 15``). The front end starts each frame within 32 crossings of
its completion point, so ``1 <= first - complete`` and ``last - complete <= 32``.
Because ``last`` travels in the end word, a frame may take in crossings that
end while it is being sent, within these limits.
The completion point never moves backwards, so an idle that would move it
backwards is an error and is ignored. An idle that would move it by more than
32 can only follow a bad frame, after which the front end is ahead of the
receiver. It is counted as an error, marks every crossing from
``complete + 33`` to ``current - 1`` corrupt and moves the completion point to
``current - 1``.

A hit's 12-bit crossing is ``first + ((bx - first[7:0]) mod 256)``. The receiver
writes a hit to its bank as soon as it is decoded, but only when its crossing
lies in ``first .. first + 15`` and in ``complete + 1 .. complete + 32`` and is
not below the previous hit of the frame. Any other hit, a code or disparity
error, an unexpected control symbol, a frame of more than 16 hits or a CRC
failure makes the frame bad. Later hits of a bad frame that pass these checks
are still written. An idle word inside a frame makes the frame bad and is not
used for completion. A start word inside a frame makes it bad and opens the
next one. The end word is not held to these windows, because after a bad
frame the front end is ahead of the receiver. Its ``last`` must only lie past
``complete``, so a good frame may end more than 32 past the completion point.
A bad frame marks every crossing from
``complete + 1`` to ``complete + 32`` corrupt in its bank, using the completion
point from before the frame and no field of the bad frame, and leaves the
completion point where it was.

Lane loss
~~~~~~~~~

A lane is lost after 16 consecutive words with a code error, after four bad
frames in a row, or when no idle or start word has been seen for 64 crossings.
Its forwarded clock is lost when the match domain sees no toggle from the link
domain for 16 crossings. A lost lane marks every crossing after its completion
point incomplete until it is aligned again and an idle word gives it a new
completion point.

Every loss restarts the aligner, which then takes the bit position of the next
K28.5 comma. The lane is up again five crossings after the first bit of the
first idle word with a good CRC that it decodes whole after the restart, and
its bank holds the new completion point about five crossings later. Start
words do not bring a lane back. This is usually the first good idle word, and
a later one in two cases:

* A restart drops the idle word being decoded at that moment, and the next one
  too when its comma has already been taken. The restart of a loss by code
  errors or bad frames falls on an idle word that starts within about one
  crossing of the end of the word that completed the loss. While the lane is
  down, the silence count restarts the aligner again every 193 link cycles
  (64.3 crossings).
* When the lost words left the aligner on a comma at another bit position, the
  first idle word only shows its comma as misplaced, and the second one moves
  the boundary.

With idle words sent back to back, the lane is up at the latest with the
fourth, 15 crossings after the first began. Otherwise every idle word dropped
adds the front end's spacing of idle words, so one idle word dropped before a
frame of seven hits gives 38.3 crossings. A busy lane that sends full frames
of 16 hits with an idle word after each spaces its idle words 190 link cycles
apart, three cycles short of the silence restart. Successive restarts can then
drop five idle words in a row, which brings the lane back 322 crossings after
the first good idle word.

``LANE_WORDS`` counts every word decoded while the aligner holds a bit
position, whether the lane is up or not, and ``LANE_CODE_ERRORS`` counts those
with a code or disparity error. Nothing is decoded from a restart to the next
comma, so the words sent in that time (a frame after a dropped idle word, for
example) are not counted. Words decoded at a misplaced boundary are counted,
mostly as code errors, and so is the idle word that brings the lane back. The
part of a word cut off by a restart counts as one word when the next comma
closes it.

The gap of a realignment (the crossings after the old completion point up to
the new one, at most 256) and the corrupt crossings of an idle jump are kept
as ranges, two of each kind, while the completion point is less than 256
crossings past them. The first completion point after a reset counts as a
realignment over the whole bank, and so does the first after a loss of more
than 1,023 crossings. A range that the new completion point has left by 256
is dropped before the new range is kept. A third range of a kind while the
two before it are still kept takes in the newer of them, so the good crossings between
those two are marked too (incomplete for gaps, corrupt for idle jumps). This
needs three losses, or three idle jumps, of one lane within 256 crossings.

Stored cluster
--------------

Hits are clustered within one lane, one crossing and one frame, from hits that
are consecutive in the frame. A hit joins the open cluster when it has the same
crossing, its column and row each differ by at most one from the previous hit
of the cluster, and the cluster holds fewer than four hits. Otherwise the open
cluster is written and a new one starts. The end of a frame, a bad frame and
any non-hit word also close the open cluster.

The seed of a cluster is its hit with the largest ``tot``, the earliest one on a
tie. The corrected time of a hit is

``t = 4*toa - walk[tot] - 4*offset[col][row]``

as a signed 12-bit value, with the tables below.

.. list-table:: Stored cluster, 36 bits
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 35:27
     - ``u``
     - ``64*(region mod 8) + col`` of the seed
   * - 26:20
     - ``v``
     - ``64*(region div 8) + row`` of the seed
   * - 19:8
     - ``t``
     - corrected time of the seed, signed, fine units
   * - 7:6
     - ``span``
     - largest minus smallest column of the cluster
   * - 5:4
     - ``wclass``
     - ``tot[3:2]`` of the seed
   * - 3:2
     - ``size``
     - number of hits minus one
   * - 1:0
     -
     - zero

Lane ``l`` feeds region ``l``: left lanes 0 to 7 are regions 0 to 7, right
lanes 0 to 7 are regions 8 to 15.

Region bank read port
---------------------

A request names a 12-bit crossing and carries an 8-bit tag that the bank
returns unchanged on every beat. The bank answers with a header beat and then
exactly ``count`` cluster beats, the last beat flagged ``last``. An empty
crossing is one header beat with ``last`` set.

.. list-table:: Header beat data
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 35:32
     - ``count``
     - clusters stored for the crossing, 0 to 8
   * - 31
     - ``incomplete``
     - the crossing is past the lane's completion point, or its lane was lost
   * - 30
     - ``corrupt``
     - a bad frame marked the crossing
   * - 29
     - ``overflow``
     - a ninth cluster of the crossing was dropped
   * - 28
     - ``stale``
     - the crossing's entry already holds a later crossing
   * - 27:12
     -
     - zero
   * - 11:0
     - ``bx``
     - the requested crossing

Track link
----------

The track link has three lanes at 480 Mb/s without 8b/10b. Each lane sends one
40-bit word per slot of 83.33 ns (10/3 crossings).

.. list-table:: Track lane word
   :header-rows: 1

   * - Bits
     - Field
   * - 39:38
     - sync header, ``2'b10`` for data and ``2'b01`` for idle
   * - 37:6
     - payload
   * - 5:0
     - CRC-6 (polynomial x^6 + x + 1, zero initial value) over bits 39 to 6

Lane 0 carries track bits 95 to 64, lane 1 bits 63 to 32 and lane 2 bits 31 to
0. An idle payload is ``{12'hB5C, lane[3:0], sequence[15:0]}``, where the
sequence number counts slots and is equal on the three lanes. A slot whose three
words do not all pass their CRC, or disagree in kind, is dropped and counted.

.. list-table:: Track, 96 bits
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 95:84
     - ``bx``
     - crossing of the collision
   * - 83:76
     - ``id``
     - track number
   * - 75:64
     - ``curv``
     - signed curvature
   * - 63:52
     - ``u0``
     - intercept on the plane in ``u``, eighths of a pixel
   * - 51:42
     - ``v0``
     - intercept in ``v``, eighths of a pixel
   * - 41:32
     - ``alpha``
     - signed local angle in ``u``
   * - 31:22
     - ``lambda``
     - signed dip angle
   * - 21:0
     -
     - zero

A track arrives in the crossing that holds the last bit of its slot at the
board's pins.

Extrapolation
-------------

All tables and constants have the default values listed here until the
register bus loads others. ``|x|`` is the magnitude of a signed field and
``min``, ``max`` and the shifts are on integers (``>>>`` is arithmetic).

.. list-table:: Extrapolator
   :header-rows: 1

   * - Quantity
     - Definition
   * - ``uc``
     - ``clamp((u0 >> 3) + ((curv * KU) >>> 12), 0, 511)``
   * - ``vc``
     - ``v0 >> 3``
   * - ``hwu``
     - ``HWU[min(|curv| >> 7, 15)]``
   * - ``hwv``
     - ``HWV``
   * - ``span_exp``
     - ``SPAN[min(|alpha| >> 5, 15)]``
   * - ``hwa``
     - ``HWA``
   * - ``L``
     - ``PATH[min(|lambda| >> 6, 7)][min(|curv| >> 8, 7)]``
   * - ``t[h]``, h = 0 to 15
     - ``T0 + ((L * INVB[h]) >> 10)``
   * - regions
     - every region ``8*sv + su`` with ``su`` from ``ulo >> 6`` to ``uhi >> 6``
       and ``sv`` from ``vlo >> 6`` to ``vhi >> 6``, where
       ``ulo = max(uc - hwu, 0)``, ``uhi = min(uc + hwu, 511)``,
       ``vlo = max(vc - hwv, 0)`` and ``vhi = min(vc + hwv, 127)``

.. list-table:: Default tables and constants
   :header-rows: 1

   * - Name
     - Default
   * - ``walk[tot]``
     - ``4*(15 - tot)``
   * - ``offset[col][row]``
     - ``(5*col + 3*row) mod 8``
   * - ``KU``
     - 24
   * - ``HWU[i]``
     - ``6 + i``
   * - ``HWV``
     - 6
   * - ``SPAN[j]``
     - ``j >> 2``
   * - ``HWA``
     - 1
   * - ``PATH[a][b]``
     - ``160 + 12*a + a*a + 2*b``
   * - ``T0``
     - 96
   * - ``INVB[h]``
     - ``1024 + 192*h``
   * - ``WGT[w]``
     - 2, 3, 4, 6 for ``wclass`` 0 to 3
   * - ``RCUT``
     - 180
   * - ``VOTE_MIN``
     - 1
   * - ``SLOW_K1``, ``SLOW_K2``
     - 1024, 1463

Matching and vote
-----------------

The engine reads crossings ``bx`` and ``bx + 1`` of every region of the track.
A cluster is in the window when ``|u - uc| <= hwu``, ``|v - vc| <= hwv`` and
``|span - span_exp| <= hwa``. For each cluster in the window

* ``T = 1024*d + t``, where ``d`` is 0 for crossing ``bx`` and 1 for ``bx + 1``,
  as a signed 13-bit value
* ``Tc = clamp(T, 0, 4095)``
* for every hypothesis ``h``, ``r = min(|T - t[h]|, 4095)``, and the cluster
  votes for ``h`` when ``r * WGT[wclass] <= RCUT``
* a vote adds one to ``votes[h]``, saturating at 15, and sets
  ``tmin[h] = min(tmin[h], Tc)``, where ``tmin[h]`` starts at 4095
* ``nwin`` counts clusters in the window, saturating at 15

The winner ``hs`` is the lowest ``h`` whose ``votes[h]`` is largest. With
``D = tmin[hs] - T0``, the track is slow when ``votes[hs] >= VOTE_MIN`` and
``D > 0`` and ``D * SLOW_K1 >= L * SLOW_K2``. ``incomplete`` is the OR of the
``incomplete``, ``corrupt`` and ``stale`` bits of every header read, and
``overflow`` the OR of their ``overflow`` bits. None of these results depends on
the order in which clusters return.

The cut may be evaluated as ``r <= R[wclass]``, where ``R[w]`` is the largest
``r`` from 0 to 4095 with ``r * WGT[w] <= RCUT``, found by multiply-and-compare
from ``WGT`` and ``RCUT``. The votes are the same as with the product.

Output link
-----------

Five lanes at 480 Mb/s carry one 60-bit frame per crossing, 12 bits a lane. Lane
``k`` carries frame bits ``59 - 12k`` down to ``48 - 12k``, most significant bit
first. The first bit of every frame leaves at a fixed delay after the start of
its crossing.

.. list-table:: Output frame
   :header-rows: 1

   * - Bits
     - Primitive
     - Idle
   * - 59:56
     - ``4'hA``
     - ``4'h5``
   * - 55:44
     - track ``bx``
     - crossing of the frame
   * - 43:36
     - track ``id``
     - zero
   * - 35:32
     - winner ``hs``
     - zero
   * - 31:28
     - ``votes[hs]``
     - zero
   * - 27:16
     - ``tmin[hs]``
     - zero
   * - 15
     - ``slow``
     - zero
   * - 14
     - ``timed_out``
     - zero
   * - 13
     - ``incomplete``
     - zero
   * - 12
     - ``overflow``
     - zero
   * - 11:8
     - ``nwin``
     - zero
   * - 7:0
     - CRC-8 of bits 59 to 8
     - CRC-8 of bits 59 to 8

The CRC-8 is the one of the hit lanes, run bit by bit over the 52 bits. A
timed-out primitive carries the track's ``bx`` and ``id``, ``timed_out`` set and
every other result field zero. A primitive leaves in the frame of crossing
``N + 32``, where ``N`` is the track's arrival crossing.

Timing line
-----------

The timing line carries four bits per crossing, bit 3 first, sampled on both
edges of the match clock. Nibble 0 is idle. A message is five nibbles: a start
nibble (``4'hC`` marker, ``4'hA`` accept), the 12-bit crossing number in three
nibbles, most significant first, and a CRC-4 (polynomial x^4 + x + 1, zero
initial value) over the first 16 bits. A marker's crossing number is zero
modulo 4096 and its start nibble is sent in that crossing. An accept names the
accepted crossing and its start nibble is sent at most 240 crossings after it.
A nibble other than idle, ``4'hC`` and ``4'hA`` where a message may start
counts as one error, and the next nibble is read as a start.
