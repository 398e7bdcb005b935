Interface
=========

This chapter lists what can be seen at the board's ports and registers, and
what happens where two requests meet on one address or resource. Word formats
are in *Data formats and arithmetic*, the datagrams in *Specification*,
section Datagrams, and balls and banks in *Pinout*.

Ports
-----

The hit, track and output links run at 480 Mb/s (2.083 ns a bit), most
significant bit first except for 8b/10b code groups. LVDS inputs use the
on-die 100 ohm termination.

.. list-table:: Top-level ports
   :header-rows: 1
   :widths: 16 8 11 17 48

   * - Port
     - Dir
     - Standard
     - Clock
     - Meaning
   * - ``bx_clk``
     - in
     - LVDS
     - 40 MHz
     - crossing clock, rising edge at the start of each crossing, reference of
       the lower-left PLL
   * - ``ttc_data``
     - in
     - LVDS
     - match, both edges (DELAYF of 125 taps, IDDRX1F)
     - timing line, four bits per crossing, markers and accepts
   * - ``hitl_clk``
     - in
     - LVDS
     - 240 MHz
     - forwarded clock of the left concentrator
   * - ``hitl_data[7:0]``
     - in
     - LVDS
     - hitl_eclk, both edges (IDDRX2F)
     - left hit lanes 0 to 7 (regions 0 to 7), 8b/10b
   * - ``hitr_clk``
     - in
     - LVDS
     - 240 MHz
     - forwarded clock of the right concentrator
   * - ``hitr_data[7:0]``
     - in
     - LVDS
     - hitr_eclk, both edges (IDDRX2F)
     - right hit lanes 0 to 7 (regions 8 to 15), 8b/10b
   * - ``trk_clk``
     - in
     - LVDS
     - 240 MHz
     - forwarded clock of the track link
   * - ``trk_data[2:0]``
     - in
     - LVDS
     - trk_eclk, both edges (IDDRX2F)
     - track lanes 0 to 2, one 40-bit word per slot of 10/3 crossings
   * - ``out_data[4:0]``
     - out
     - LVDS
     - out_eclk, both edges (ODDRX2F)
     - output lanes 0 to 4, one 60-bit frame per crossing, a primitive, a
       timed-out primitive or an idle frame
   * - ``sram_clk``
     - out
     - LVCMOS33
     - sram (ODDRX1F)
     - SRAM clock, 120 MHz
   * - ``sram_addr[18:0]``
     - out
     - LVCMOS33
     - sram
     - SRAM word address
   * - ``sram_dq[35:0]``
     - inout
     - LVCMOS33
     - sram
     - SRAM data, bits 35 to 32 byte parity
   * - ``sram_ce_n``
     - out
     - LVCMOS33
     - sram
     - SRAM chip enable, low active, pulled up on the board
   * - ``sram_we_n``
     - out
     - LVCMOS33
     - sram
     - SRAM write enable, low active
   * - ``sram_adv_ld``
     - out
     - LVCMOS33
     - sram
     - SRAM advance (high) or load address (low)
   * - ``sram_bw_n[3:0]``
     - out
     - LVCMOS33
     - sram
     - SRAM byte writes, low active
   * - ``eth_clk25``
     - in
     - LVCMOS25
     - 25 MHz
     - PHY clock, reference of the upper-left PLL
   * - ``eth_txc``
     - out
     - LVCMOS25
     - eth (ODDRX1F)
     - RGMII transmit clock, 125 MHz
   * - ``eth_txd[3:0]``
     - out
     - LVCMOS25
     - eth, both edges (ODDRX1F)
     - RGMII transmit data
   * - ``eth_tx_ctl``
     - out
     - LVCMOS25
     - eth, both edges (ODDRX1F)
     - RGMII transmit enable and error
   * - ``eth_rxc``
     - in
     - LVCMOS25
     - 125 MHz
     - RGMII receive clock, clock of the eth_rx domain
   * - ``eth_rxd[3:0]``
     - in
     - LVCMOS25
     - eth_rx, both edges (IDDRX1F)
     - RGMII receive data
   * - ``eth_rx_ctl``
     - in
     - LVCMOS25
     - eth_rx, both edges (IDDRX1F)
     - RGMII receive valid and error
   * - ``eth_mdc``
     - out
     - LVCMOS25
     - eth
     - PHY management clock, at most 2.5 MHz
   * - ``eth_mdio``
     - inout
     - LVCMOS25
     - eth
     - PHY management data, pulled up on the board
   * - ``eth_rst_n``
     - out
     - LVCMOS25
     - none
     - PHY reset, low active
   * - ``eth_int_n``
     - in
     - LVCMOS25
     - none
     - PHY interrupt, low active, not used

The SRAM pins are driven by the SRAM controller. While the sram domain is
in reset, ``sram_clk`` runs, ``sram_ce_n``, ``sram_we_n`` and ``sram_bw_n``
are high, so the SRAM registers a deselect every cycle, ``sram_adv_ld`` is
low, and ``sram_dq`` is driven only for the data phase of a write that had
reached the pins before the reset. Before configuration completes, the
pull-up on ``sram_ce_n`` keeps the SRAM deselected.

The PHY pins are driven by the MAC, and ``eth_rst_n`` by the aux domain's
PHY reset timer. ``eth_rst_n`` is low until 10.5 ms after the upper-left PLL
locks or the aux domain leaves reset. ``eth_txc`` runs at 125 MHz whenever
the upper-left PLL does. While the eth domain is in reset, ``eth_tx_ctl`` and
``eth_txd`` are low (transmit idle), ``eth_mdc`` is low and ``eth_mdio`` is
not driven.

At the output link the first bit of the frame of crossing ``M`` leaves a fixed
serializer delay after the start of crossing ``M`` at the pins, 12.5 ns with
the cell models in simulation. Every frame of a run must have the same delay,
and the testbench measures it on every frame. Before the out domain's phase
check has passed, the output lanes are held low, with one exception after a
crossing clock stop: while that clock is stopped, and until the lower-left PLL
has locked again, each lane keeps the level it had, and when the start
sequence restarts the out edge clock, each lane can send once the four bits it
held when the clock stopped. A requested out-domain reset leaves the lanes
low. The board has no reset pin.
Its start-up is given in *Clock and reset plan*.

Registers
---------

Registers are 32 bits wide at 16-bit word addresses. They are reached through
register requests (see *Event buffer and readout protocol*). Unused bits read
zero and ignore writes. A write to a read-only register gets status 3 and
changes nothing, and an address with no register gets status 1, as does a
request with an address above ``0xFFFF`` or an unknown operation. Counters
saturate at their width and are cleared by a reset of their domain.
Configuration registers and tables are set to their reset values only at
configuration.

The lane counters (``0x0110-0x013F``, ``0x0160-0x017F``), the bank
overflows and ``MARKER_CORRECTIONS`` are kept in block RAMs of their domain. Each event
steps a small prescaler, and a scanner adds the prescalers to the RAM words
one counter a cycle. A read of one of these counters therefore shows every
event up to 64 cycles of its domain before the read reaches the register
(533 ns in a link domain, 800 ns in the match domain), and may miss the
later ones. The same holds for the values in statistics records. After a
domain reset such a counter reads zero at once, because the scanner's first
round rewrites every word and a word it has not reached yet reads zero.

The register bus lives in the eth domain. The request handler takes one
request at a time and applies the sequence rules of *Event buffer and readout
protocol*, section Register requests. An access then goes to the domain of its
address through a bridge, which raises a strobe in that domain and waits up to
16 of its cycles for the owner's answer. Registers of the eth domain itself
are answered without a bridge. The register blocks of the link, track and
aux domains, the event builder's and the SRAM controller's decode an access
where it arrives and answer a cycle later, because the bridges sit by the
register bus, far from most of them. The MAC's registers and the request
handler's own do the same, from a copy of the address that the bus takes a
cycle after the access. The SRAM controller and the MAC register the access
where it arrives and decode it a cycle later, so they answer a cycle later
still, and so does the match domain's block, whose bus copy of the access
is shared with the event builder's registers. The out block takes one cycle more. It registers the
access with its address split into pages, decodes it from those flags a cycle
later and answers in the cycle after that. An access takes about 20 eth
cycles, a read of a counter kept in a RAM 6 to 8 cycles of its domain more,
and a ``TABLE_DATA`` read about 9 more. The reply's data word is the value read, or for a write the request's data word, and
zero when the status is not 0.
The bridge answers status 2 at once while the domain is in reset, and also when
the domain's reset starts while the access is in flight. A register never sees
an access while its domain is in reset. The statistics scanner uses the same
bus, behind the host's requests.

.. list-table:: Board, timing and accepts
   :header-rows: 1
   :widths: 10 8 8 12 62

   * - Address
     - Domain
     - Access
     - Reset
     - Meaning
   * - ``0x0000``
     - match
     - RO
     - ``0x00010000``
     - ``VERSION``, register map version 1.0
   * - ``0x0001``
     - match
     - RO
     - ``0``
     - ``STATUS``: bit 0 lower-left PLL locked, 1 upper-left PLL locked,
       2 crossing clock running, 3 master counter loaded from a marker, 4 out
       phase right, 5 out copy loaded, 6 sram copy loaded, bits 14:8 domain in
       reset (out, sram, hitl, hitr, trk, eth, eth_rx)
   * - ``0x0002``
     - aux
     - WO
     - ``0``
     - ``RESET_REQUEST``: a one in bit 0 to 8 resets match, out, sram, hitl,
       hitr, trk, eth, eth_rx or aux alone. The reset starts 1,024 aux cycles
       (41 us) after the write, so that the reply has left, and ends 2,047
       aux cycles after the latest request for that domain. Reads return
       zero
   * - ``0x0003``
     - aux
     - RO
     - ``0``
     - ``RESET_COUNT_0``: resets of match, out, sram, hitl in bytes 0 to 3,
       from any source, 8-bit saturating. A domain already in reset when the
       aux domain leaves reset is not counted
   * - ``0x0004``
     - aux
     - RO
     - ``0``
     - ``RESET_COUNT_1``: resets of hitr, trk, eth, eth_rx in bytes 0 to 3
   * - ``0x0005``
     - aux
     - RO
     - ``0``
     - ``LOCK_LOSSES``: losses of the lower-left PLL's lock seen in the aux
       domain, 16-bit saturating
   * - ``0x0010``
     - match
     - RO
     - ``0``
     - ``MASTER_BX``: bits 11:0 master crossing count, bits 31:16 turns
       (wraps of the count from 4095 to 0) since the count was first loaded,
       cleared only with the count
   * - ``0x0011``
     - match
     - RO
     - ``0``
     - ``MARKERS_BAD``: markers that disagreed with the count, the second
       one of a correction included, cleared only by the PLL-level reset
   * - ``0x0012``
     - match
     - RO
     - ``0``
     - ``MARKER_CORRECTIONS``: confirmed corrections of the master
   * - ``0x0013``
     - match
     - RO
     - ``0``
     - ``COPY_MISMATCHES``: bytes 0 to 2 count crossings at which the match, out
       or sram copy differed from the master, 8-bit saturating
   * - ``0x0014``
     - match
     - RO
     - ``0``
     - ``TIMING_ERRORS``: messages with a bad CRC-4, and nibbles other than
       idle and a start nibble where a message may start, cleared only by
       the PLL-level reset
   * - ``0x0018``
     - match
     - RW
     - ``0x000012F0``
     - ``ACCEPT_RULES``: bits 7:0 largest accept lag (240), bits 11:8
       window half-width ``h`` (2, values above 7 act as 7), bit 12
       duplicate check. The timing block applies the largest lag and the
       duplicate check, and the event builder the half-width
   * - ``0x0019``
     - match
     - RO
     - ``0``
     - ``ACCEPTS``: accepts that passed every rule
   * - ``0x001A``
     - match
     - RO
     - ``0``
     - ``ACCEPTS_BAD_CHECK``: accepts with a bad check field
   * - ``0x001B``
     - match
     - RO
     - ``0``
     - ``ACCEPTS_LATE``: accepts whose lag exceeded the largest lag
   * - ``0x001C``
     - match
     - RO
     - ``0``
     - ``ACCEPTS_DUPLICATE``: duplicate accepts

.. list-table:: Links and banks
   :header-rows: 1
   :widths: 14 10 8 10 58

   * - Address
     - Domain
     - Access
     - Reset
     - Meaning
   * - ``0x0100``
     - match
     - RW
     - ``0``
     - ``LINK_MASK``: bits 15:0 lanes masked by the host, bit 16 track link
       masked. A masked lane is treated as lost from the next crossing
       boundary, so its later crossings read as incomplete. When the bit is
       cleared, the lane takes a new completion point at its next idle word
       or at the end of its next good frame, as in a realignment. Bit 16 is held
       but not applied yet. It is meant to make the track link drop its
       tracks and count them.
   * - ``0x0101``
     - match
     - RO
     - ``0``
     - ``LINK_STATUS``: bits 15:0 lane up (aligned, not lost, not masked),
       bit 16 left clock alive, 17 right clock alive, 18 track clock alive,
       19 track link aligned
   * - ``0x0102``
     - match
     - WO
     - ``0``
     - ``LINK_REALIGN``: a one in bit 0, 1 or 2 holds the left, right or track
       link domain in reset and realigns it, as after a returning clock. A
       link that waits for its clock ignores the request. Reads return zero
   * - ``0x0103``
     - match
     - RO
     - ``0``
     - ``CLOCK_LOSSES``: bytes 0 to 2 count losses of the left, right and
       track forwarded clocks, 8-bit saturating
   * - ``0x0104-0x0106``
     - match
     - RO
     - ``0``
     - ``REALIGNS[link]``: releases of the left, right and track link
       domain at the end of their start sequence, the first one after
       power-up included, 16-bit saturating. Like ``MARKERS_BAD`` they clear
       only with the PLL-level reset
   * - ``0x0110-0x011F``
     - hitl, hitr
     - RO
     - ``0``
     - ``LANE_CODE_ERRORS[lane]``: words with a code or disparity error
   * - ``0x0120-0x012F``
     - hitl, hitr
     - RO
     - ``0``
     - ``LANE_BAD_FRAMES[lane]``: bad frames
   * - ``0x0130-0x013F``
     - hitl, hitr
     - RO
     - ``0``
     - ``LANE_LOSSES[lane]``: lane losses, including entries dropped on a full
       lane FIFO
   * - ``0x0140-0x014F``
     - match
     - RO
     - ``0``
     - ``BANK_OVERFLOWS[region]``: clusters dropped because their crossing
       already held eight
   * - ``0x0150-0x015F``
     - match
     - RO
     - ``0``
     - ``LANE_ERRORS[lane]``: frame and word errors the lane's receiver
       flagged, as seen in the match domain, plus the lane's bank overflows
   * - ``0x0160-0x016F``
     - hitl, hitr
     - RO
     - ``0``
     - ``LANE_WORDS[lane]``: 32-bit words the lane's receiver decoded while
       aligned, whether the lane was up or not, idle words and words with
       errors included
   * - ``0x0170-0x017F``
     - hitl, hitr
     - RO
     - ``0``
     - ``LANE_FRAMES[lane]``: good frames, those whose end word closed them
       with a right CRC

.. list-table:: Track link and output link
   :header-rows: 1
   :widths: 10 8 8 10 64

   * - Address
     - Domain
     - Access
     - Reset
     - Meaning
   * - ``0x0200``
     - trk
     - RO
     - ``0``
     - ``TRK_STATUS``: bits 2:0 lane locked, bit 4 lanes deskewed, bits 11:8
       read phase (out cycle of the slot writes modulo ten), bits 20:16
       elastic buffer level
   * - ``0x0202``
     - out
     - RO
     - ``0``
     - ``TRK_PHASE_CHANGES``: slots whose read phase differed from the one
       before
   * - ``0x0203``
     - out
     - RO
     - ``0``
     - ``TRK_SLOTS_DROPPED``: slots dropped for a CRC-6 failure or a kind
       mismatch between lanes
   * - ``0x0204``
     - out
     - RO
     - ``0``
     - ``TRACKS``: tracks stamped
   * - ``0x0400``
     - out
     - RO
     - ``0``
     - ``OUT_STATUS``: bit 0 phase right, bits 31:16 restarts of the out
       start sequence
   * - ``0x0401``
     - out
     - RO
     - ``0``
     - ``OUT_BX``: out copy of the crossing number
   * - ``0x0402``
     - out
     - RO
     - ``0``
     - ``PRIMITIVES``: primitives sent with a result
   * - ``0x0403``
     - out
     - RO
     - ``0``
     - ``TIMED_OUT``: timed-out primitives sent
   * - ``0x0404``
     - out
     - RO
     - ``0``
     - ``RESULTS_LATE``: results dropped because their slot had been read
       for sending or was not reserved for their track (``bx`` and ``id``)

.. list-table:: Extrapolator and engines
   :header-rows: 1
   :widths: 10 8 8 10 64

   * - Address
     - Domain
     - Access
     - Reset
     - Meaning
   * - ``0x0300``
     - match
     - RW
     - ``24``
     - ``KU``, signed, bits 9:0
   * - ``0x0301``
     - match
     - RW
     - ``6``
     - ``HWV``, bits 4:0
   * - ``0x0302``
     - match
     - RW
     - ``1``
     - ``HWA``, bits 1:0
   * - ``0x0303``
     - match
     - RW
     - ``96``
     - ``T0``, bits 11:0
   * - ``0x0304``
     - match
     - RW
     - ``180``
     - ``RCUT``, bits 11:0
   * - ``0x0305``
     - match
     - RW
     - ``1``
     - ``VOTE_MIN``, bits 3:0
   * - ``0x0306``
     - match
     - RW
     - ``1024``
     - ``SLOW_K1``, bits 15:0
   * - ``0x0307``
     - match
     - RW
     - ``1463``
     - ``SLOW_K2``, bits 15:0
   * - ``0x0308``
     - match
     - RW
     - ``44``
     - ``ENGINE_BUDGET``: match cycles from the match domain's acceptance of
       a job (before the extrapolator) to its result, bits 6:0, 1 to 127
   * - ``0x0309``
     - match
     - RW
     - ``3``
     - ``BUILDER_GAP``: cycles after a builder request during which a bank
       serves only engines, while engine requests wait, bits 3:0
   * - ``0x030A``
     - match
     - RO
     - ``0``
     - ``JOBS``: jobs accepted by engines
   * - ``0x030B``
     - match
     - RO
     - ``0``
     - ``JOBS_ABORTED``: jobs aborted at the end of their budget
   * - ``0x0310``
     - match
     - RW
     - ``0``
     - ``TABLE_SELECT``: 0 ``walk`` (16 x 8 bits, one copy in every lane),
       1 ``offset`` (65,536 x 4 bits at ``{region, col, row}``), 2 ``HWU``
       (16 x 5), 3 ``SPAN`` (16 x 2), 4 ``PATH`` (64 x 11 at ``{a, b}``),
       5 ``INVB`` (16 x 13), 6 ``WGT`` (4 x 3), bits 2:0
   * - ``0x0311``
     - match
     - RW
     - ``0``
     - ``TABLE_ADDRESS``, bits 15:0
   * - ``0x0312``
     - match
     - RW
     - table default
     - ``TABLE_DATA``: a write stores the entry at ``TABLE_ADDRESS``, a read
       returns it, and either adds one to ``TABLE_ADDRESS``. An address past
       the end of the table reads zero and ignores writes. A ``WGT`` entry
       or ``RCUT`` sets the residual windows of the engines, which are found
       again from them (24 match cycles a class)

.. list-table:: Event builder
   :header-rows: 1
   :widths: 10 8 8 14 60

   * - Address
     - Domain
     - Access
     - Reset
     - Meaning
   * - ``0x0500``
     - match
     - RO
     - ``0``
     - ``EVENTS``: records committed to the record buffer
   * - ``0x0501``
     - match
     - RO
     - ``0``
     - ``EVENTS_REUSED``: committed records with the reused flag (a header
       with ``stale``, a read after the reuse horizon, or primitives lost
       from the log)
   * - ``0x0502``
     - match
     - RO
     - ``0``
     - ``EVENTS_ABANDONED``: accepts dropped after their check failed
       (check field, lag or duplicate), counted at ``acc_end``
   * - ``0x0503``
     - match
     - RO
     - ``0``
     - ``EVENTS_TRUNCATED``: committed records with the truncated flag
   * - ``0x0504``
     - match
     - RO
     - ``0``
     - ``EVENTS_TOO_LONG``: committed records cut at 360 words
   * - ``0x0505``
     - match
     - RO
     - ``0``
     - ``BUFFER_FULL_DROPS``: records of validated accepts dropped because
       the record buffer did not have 360 free words
   * - ``0x0506``
     - match
     - RO
     - ``0``
     - ``QUEUE_HIGH_WATER``: most accept slots in use at once, 0 to 16
   * - ``0x0507``
     - match
     - RO
     - ``0``
     - ``PRIM_LOG_OVERFLOWS``: records whose primitives had left the log
   * - ``0x0508``
     - match
     - RO
     - ``0``
     - ``QUEUE_FULL_DROPS``: accepts dropped because all 16 slots were in use

The event builder answers only these nine addresses, and the rest of
``0x0500-0x05FF`` gets status 1. A write gets status 3.
Its counters are 32 bits wide.

.. list-table:: SRAM controller
   :header-rows: 1
   :widths: 10 8 8 14 60

   * - Address
     - Domain
     - Access
     - Reset
     - Meaning
   * - ``0x0600-0x0604``
     - sram
     - RO
     - ``0``
     - ring pointers ``write``, ``written``, ``read``, ``sent``, ``acked``
       (20 bits, word address with the wrap bit). A reset of the sram
       domain moves ``write`` back to ``written`` and ``read`` and ``sent``
       to ``acked``, and the others keep their values, unless a new
       ``RING_SIZE`` empties the ring.
   * - ``0x0605``
     - sram
     - RO
     - ``0``
     - ``HEADER_ONLY``: records reduced to their header on a full ring
   * - ``0x0606``
     - sram
     - RO
     - ``0``
     - ``EVENTS_DROPPED``: events dropped on a full ring
   * - ``0x0607``
     - sram
     - RO
     - ``0``
     - ``PROTOCOL_ERRORS`` of acknowledgements: number after ``high``, or
       ring pointer outside ``acked`` to ``high``
   * - ``0x0608``
     - sram
     - RW
     - ``1000``
     - ``RETRANSMIT_TIMEOUT`` in microseconds (0 acts as 1)
   * - ``0x0609``
     - sram
     - RW
     - ``19``
     - ``RING_SIZE``: the ring uses the first 2^RING_SIZE words, 10 to 19.
       Other values are ignored. A new value takes effect at the next reset
       of the sram domain and empties the ring.
   * - ``0x060A``
     - sram
     - RO
     - ``0``
     - ``REWINDS``: rewinds taken (timeouts, acknowledgements that passed
       ``sent``, eth resets). An eth reset that ends after the sram domain
       has left reset, as at power-up when the upper-left PLL locks last,
       counts as one
   * - ``0x060B``
     - sram
     - RO
     - ``0``
     - ``RECORDS_WRITTEN``: records committed to the ring
   * - ``0x060C``
     - sram
     - RO
     - ``0``
     - ``RECORDS_SENT``: datagrams committed to the transmit buffer,
       repeats included
   * - ``0x060D``
     - sram
     - RO
     - ``0``
     - ``WORDS_WRITTEN``: SRAM write commands
   * - ``0x060E``
     - sram
     - RO
     - ``0``
     - ``WORDS_READ``: SRAM read commands
   * - ``0x060F``
     - sram
     - RO
     - ``0``
     - ``OCCUPANCY``: ``write - acked`` in words, a cycle late
   * - ``0x0610``
     - sram
     - RO
     - ``0``
     - ``OCCUPANCY_MAX``: highest ``OCCUPANCY`` since the reset
   * - ``0x0611``
     - sram
     - RO
     - ``0``
     - ``CYCLES_DATA``: cycles with an SRAM command, one word each
   * - ``0x0612``
     - sram
     - RO
     - ``0``
     - ``CYCLES_BUSY``: cycles in which a write or a read waited for the bus.
       ``CYCLES_DATA / CYCLES_BUSY`` is the controller's efficiency.
   * - ``0x0613``
     - sram
     - RO
     - ``0``
     - ``PARITY_ERRORS``: read words whose parity bits disagree with their
       bytes. The word is sent as read, and the host sees its CRC fail.
   * - ``0x0614``
     - sram
     - RO
     - ``0``
     - ring pointer ``high``
   * - ``0x0615``
     - sram
     - RO
     - ``0``
     - sequence number of the next record after ``written``
   * - ``0x0616``
     - sram
     - RO
     - ``0``
     - sequence number at ``acked`` (the next record the host expects, as
       far as the board knows)
   * - ``0x0617``
     - sram
     - RO
     - ``0``
     - ``ACKS_STALE``: acknowledgements at or before ``acked``, ignored

The counters saturate and clear with the sram domain. The pointers, the
sequence numbers and the two RW registers do not. An access is decoded in
the cycle after it arrives, as in the other register blocks. A counter read
answers six to eight cycles after its access and counts the events up to a
cycle between the one after the access and the third after it. Every other
access answers two cycles after it, and a write to a read-only register
answers status 3.
Addresses in ``0x0600-0x06FF`` not listed here get status 1.

Records for the statistics are kept in the eth domain. A scan starts at every
256th turn of the master count (26 ms). It reads ``MASTER_BX`` for the turn
number and then every counter register of the list below in this order, and
it writes a record for each counter whose value differs from its last record.
The counter number of a record is the low twelve bits of the address. A
counter whose read does not end with status 0, because its domain is in
reset, is skipped. The buffer holds 512 records. Of the counters, only the
SRAM controller's ``0x0614-0x0616`` (the ``high`` pointer and two sequence
numbers) are left to the host.

.. list-table:: Counters read by the statistics scanner
   :header-rows: 1

   * - Addresses
     - Counters
   * - ``0x0011-0x0014``, ``0x0019-0x001C``
     - marker, copy and message errors, accepts
   * - ``0x0103-0x0106``, ``0x0110-0x017F``
     - clock losses, realignments, lane counters, bank overflows, lane
       errors, lane words and frames
   * - ``0x0202-0x0204``, ``0x030A-0x030B``, ``0x0402-0x0404``
     - track link, jobs, out path
   * - ``0x0003-0x0005``
     - reset counts, PLL lock losses
   * - ``0x0500-0x0508``, ``0x0605-0x0607``, ``0x060A-0x0613``, ``0x0617``
     - event builder and its queue, ring counts, rewinds, SRAM traffic,
       occupancy, parity errors and stale acknowledgements
   * - ``0x0720-0x0727``, ``0x0780-0x0787``
     - MAC transmit and receive counters
   * - ``0x0711-0x0712``
     - statistics drops, request errors

.. list-table:: Register bus and statistics
   :header-rows: 1
   :widths: 10 8 8 14 60

   * - Address
     - Domain
     - Access
     - Reset
     - Meaning
   * - ``0x0710``
     - eth
     - RO
     - ``0``
     - ``STAT_WAITING``: statistics records waiting, 16 bits
   * - ``0x0711``
     - eth
     - RO
     - ``0``
     - ``STAT_DROPPED``: statistics records dropped on a full buffer, 16 bits
   * - ``0x0712``
     - eth
     - RO
     - ``0``
     - ``REQUEST_ERRORS``: register requests dropped because their sequence
       number lay after the last executed plus one, 16 bits

The register bus answers these three itself, beside the MAC's registers of
the eth domain, and a write to one of them gets status 3.

The MAC and IP address take effect for the next frame sent and, within a few
cycles of the write, for the receive filter. The receive counters count each
frame once, under the first rule it breaks (see *Specification*, section
Ethernet). ``ARP_REPLIES``, ``REQUESTS_LOST``, ``EVENT_ERRORS``, ``FRAMES_BAD``,
the ``DROPPED`` counters and ``OVERFLOWS`` are 16 bits wide and read zero in
bits 31:16, the other counters 32 bits. A read of a counter of the eth
domain answers five to seven cycles after the access, a read of the eth_rx
domain two cycles after it, and every other read in one. Addresses between ``0x0700`` and ``0x07FF`` that no table lists give
status 1.

.. list-table:: Ethernet
   :header-rows: 1
   :widths: 10 8 8 14 60

   * - Address
     - Domain
     - Access
     - Reset
     - Meaning
   * - ``0x0700``
     - eth
     - RW
     - ``0x00000200``
     - ``MAC_HIGH``: bits 15:0 first two bytes of the board's MAC
       address
   * - ``0x0701``
     - eth
     - RW
     - ``0x00000001``
     - ``MAC_LOW``: last four bytes of the MAC address
   * - ``0x0702``
     - eth
     - RW
     - ``0x0A000002``
     - ``IP_ADDRESS``, 10.0.0.2
   * - ``0x0708``
     - eth
     - RW
     - ``0``
     - ``MDIO_COMMAND``: bit 26 write (1) or read (0), bits 25:21 PHY
       address, bits 20:16 register address, bits 15:0 data to write. A
       write starts the transaction unless one is busy. An eth reset clears
       it.
   * - ``0x0709``
     - eth
     - RO
     - ``0``
     - ``MDIO_STATUS``: bit 16 busy, bits 15:0 data of the last read
   * - ``0x0720``
     - eth
     - RO
     - ``0``
     - ``FRAMES_SENT``: frames sent, of every kind
   * - ``0x0721``
     - eth
     - RO
     - ``0``
     - ``EVENTS_SENT``: event datagrams sent
   * - ``0x0722``
     - eth
     - RO
     - ``0``
     - ``ARP_REPLIES``: ARP replies sent
   * - ``0x0723``
     - eth
     - RO
     - ``0``
     - ``REGISTER_REPLIES``: register replies sent
   * - ``0x0724``
     - eth
     - RO
     - ``0``
     - ``REQUESTS_RECEIVED``: register requests handed to the request
       handler
   * - ``0x0725``
     - eth
     - RO
     - ``0``
     - ``ACKS_RECEIVED``: acknowledgements passed on
   * - ``0x0726``
     - eth
     - RO
     - ``0``
     - ``REQUESTS_LOST``: register requests that found the handler
       busy and ARP requests that found a reply waiting
   * - ``0x0727``
     - eth
     - RO
     - ``0``
     - ``EVENT_ERRORS``: event datagrams whose stream did not match
       the record length
   * - ``0x0780``
     - eth_rx
     - RO
     - ``0``
     - ``FRAMES_RECEIVED``: frames with a preamble and SFD
   * - ``0x0781``
     - eth_rx
     - RO
     - ``0``
     - ``FRAMES_BAD``: frames with a bad FCS, RX_ER, or under 64 bytes
   * - ``0x0782``
     - eth_rx
     - RO
     - ``0``
     - ``DROPPED_ADDRESS``: good frames for another MAC address
   * - ``0x0783``
     - eth_rx
     - RO
     - ``0``
     - ``DROPPED_TYPE``: good frames with another EtherType
   * - ``0x0784``
     - eth_rx
     - RO
     - ``0``
     - ``DROPPED_ARP``: ARP frames other than a request for the
       board's IP address
   * - ``0x0785``
     - eth_rx
     - RO
     - ``0``
     - ``DROPPED_IP``: IPv4 packets with a header fault, a fragment,
       another protocol or another destination
   * - ``0x0786``
     - eth_rx
     - RO
     - ``0``
     - ``DROPPED_UDP``: UDP datagrams to another port or of another
       type
   * - ``0x0787``
     - eth_rx
     - RO
     - ``0``
     - ``OVERFLOWS``: requests and acknowledgements dropped on a full
       receive FIFO

Where requests meet
-------------------

.. list-table:: Outcome where requests meet
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - engines and the event builder at one bank
     - The bank takes one request a cycle. Engine requests are served
       round-robin over the engines, each engine's crossing ``bx`` before
       ``bx + 1``. A builder request is taken when no engine request waits,
       and otherwise once ``BUILDER_GAP`` cycles have passed since the last
       builder request. Answers leave in the order the requests were
       taken, each a header beat and ``count`` cluster beats.
   * - several banks answering one engine
     - The engine's merge takes one beat a cycle, round-robin over the banks.
       The order is free, because the vote does not depend on it.
   * - a cluster written to a crossing while a bank reads it
     - The writer leaves the entry alone from the answer's header to its last
       beat, so the header's count matches the clusters returned, and the
       cluster is written after the answer. Whether a read sees a cluster
       written just before it is free. Such a crossing is past its lane's
       completion point, so its header carries ``incomplete`` either way.
   * - two register requests, or a request and its repeat, for one register
     - The handler takes one request at a time and ignores requests until the
       reply of the last one has been sent. Only the number after the last
       executed one is carried out, so a repeat or a late copy never writes
       twice. Requests of two hosts at once are not supported, because their
       numbers interleave.
   * - a host request and the statistics scanner
     - The bus carries one access at a time and takes the host's first. The
       scanner only reads, so the order between a scanner read and a host
       write of another register is free, and a scanner read of a counter
       sees it either before or after a host's access.
   * - a register access to a domain in reset (a write during a domain reset)
     - The access completes at once with status 2. A read returns zero and a
       write changes nothing.
   * - a register access in the first cycle after a domain's reset ends
     - It is carried out normally. The bridge sees the reset end one domain
       cycle and three eth cycles after the domain does and may start the
       access in the next cycle. The strobe reaches the register two or three
       cycles of its domain later, with the domain out of reset. Configuration registers
       still hold their values, and counters read zero.
   * - a register access to a domain whose reset starts while it is in flight
     - The bridge answers status 2. A write may or may not have taken effect
       before the reset.
   * - an eth reset while an access is in flight
     - The access in the other domain completes or is cut by that domain's
       own reset, and no reply is sent. The bridge waits until the other
       side has finished, or is in reset, before it takes the next access.
       The stored reply is lost, so the host's repeat is executed again, and
       a write may then be done twice.
   * - a ``WGT`` or ``RCUT`` write while a window search runs
     - The class being searched is searched again afterwards. Jobs may see
       the old or the new window of a class until its search ends.
   * - a drain while the scanner writes records
     - A record written before the drain reads it is drained, a later one
       waits. The reply's data word counts the records waiting when the
       drain ended.
   * - a table write while tracks are matched
     - A job that enters the extrapolator after the write completes uses the
       new entry, and a job already inside may use either. Which clusters get
       a new ``walk`` or ``offset`` entry in the cycle of the write is free.
       Tables should be loaded with the lanes masked.
   * - SRAM read and write of the same record
     - Cannot meet. The sender reads only below ``written``, and ``written``
       passes a record only after its last write has been on the bus (see
       *Event buffer and readout protocol*).
   * - a waiting write and a waiting read at the SRAM
     - The write goes first. A write never follows a read, or a read a
       write, in the next cycle.
   * - an acknowledgement and a rewind in the same cycle
     - The rewind sets ``read`` and ``sent`` to the ``acked`` of that
       acknowledgement.
   * - an acknowledgement and a timeout in the same cycle
     - The acknowledgement restarts the timer, and there is no timeout.
   * - a record's header and an acknowledgement in the same cycle
     - The writer judges the record by the free space of the cycle before,
       without that acknowledgement.
   * - a match-domain reset while the SRAM writer takes a record
     - The record is lost whole, and the next record is written where it
       began. A trailer written in the cycle the reset reaches the writer
       still commits its record.
   * - a register read of a pointer or counter in the cycle it changes
     - A pointer returns the value before the change. A counter may return
       either.
   * - an event and a read of a counter kept in a block RAM
     - The read may miss the events of the last 64 cycles of the counter's
       domain, which it shows on a later read.
   * - an accept for a crossing that already has a record within the last
       240 crossings
     - The second is a duplicate. It is dropped and counted in
       ``ACCEPTS_DUPLICATE``, and no record is built for it.
   * - accepts whose windows overlap
     - Each gets a full record. A shared crossing is read once for each.
   * - accepts whose windows are ready at the same time
     - The one whose oldest crossing is closest to reuse is read first. Its
       record may leave ahead of an earlier accept's, and the host orders
       records by event number.
   * - an accept announced while the event builder reads another window
     - It waits in the queue, and its reads follow the current window's.
   * - an accept in the first cycle after a match-domain reset
     - It is taken. Its window is judged ready only once the match copy of
       the crossing count has reloaded, at most one crossing later.
   * - a record whose accept fails its check while its window is read
     - The reads finish, and the record is dropped when its assembly ends.
   * - an accept and a marker in one crossing
     - Cannot meet. The timing line carries one five-nibble message at a time.
   * - a track whose slot is due while the match domain is in reset
     - The out domain sends a timed-out primitive in the track's slot, at
       crossing ``N + 32`` as usual. Its job was dropped at the job FIFO or
       lost in the engine.
   * - two tracks reaching one slot
     - Cannot happen. Track slots last 10/3 crossings, so the arrival
       crossings of two tracks differ by at least three, and a slot index
       ``(N + 32) mod 64`` comes back only after its frame was sent.
   * - a result reaching the slot table in the cycle its slot is read
     - The result is late. It is dropped and counted in ``RESULTS_LATE``, and
       the timed-out primitive is sent.
   * - a marker correction while primitives are in flight
     - Nothing moves. Slots follow the out domain's own count, and deadlines
       the engines' budgets. Only the copies reload.
   * - a realignment request for a link that is already realigning
     - The realignment starts again from the beginning. A link that waits for
       its clock to return ignores the request.
   * - a reset request for a domain that is already in reset, or whose reset
       is pending
     - The reset goes on, or starts as planned, and ends 2,047 aux cycles
       after the later request.
   * - a reset request for the aux domain
     - The request timers run on the PLL-level reset, so the aux domain is
       reset like any other. Its reset counts and the PHY reset timer start
       again, so the PHY is held in reset for another 10.5 ms.
   * - an ARP reply, a register reply and an event datagram waiting at one
       frame boundary
     - The ARP reply goes first, then the register reply, then the event.
       A frame in progress is never cut.
   * - a register request while the request handler is busy (``rq_busy``)
     - The request is dropped and counted in ``REQUESTS_LOST``, and its
       source address is not latched. The host repeats it.
   * - an ARP request while an ARP reply waits
     - The second request is dropped and counted in ``REQUESTS_LOST``.
   * - a write of ``MDIO_COMMAND`` while a transaction is busy
     - The command is stored and reads back, but it is not run. The
       transaction in progress is not disturbed.
   * - a write of ``MAC_HIGH``, ``MAC_LOW`` or ``IP_ADDRESS`` while a frame
       is received or sent
     - A frame being received is judged against the old or the new address,
       which is free. A frame is sent with the address it started with.
