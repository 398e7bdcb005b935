Design review
=============

The plan was reviewed against the requirements before design work began, and
a second reading settled four more cases (R1 to R4). A later check of the bank
reuse margin added R5, and building, joining and fitting the readout units added R6
to R12. Each row gives the case that fails without the fix, its severity, the
fix or the reason for none, and the tests or runs that exist for it with their
results at commit fbf572d. Plain names are cases of the top-level testbench
(``make tb``). Unit tests are named by their make target (``hit-unit``,
``match-unit``, ``out-unit``, ``evb-unit``, ``sram-unit``) and the test inside
it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 29 7 29 17 13

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - B1
     - The left hit lanes in bank 7 and the track and output links in bank 6
       need three CLKDIVF dividers on the left, which has two. No placement
       exists on that pinout.
     - high
     - The track link moves to bank 2 (PCLKT2_1, ECLKSYNC1, CLKDIV_R1), so
       each side uses its two dividers.
     - two exploratory full place and route runs (``make pnr`` with timing
       failures allowed)
     - the four dividers and edge clock syncs are placed as planned. Timing
       is not met (match clock 63.5 MHz of 80)
   * - B2
     - Three 8b/10b lanes at 480 Mb/s carry 1,152 Mb/s, exactly 96 bits at
       12 M tracks/s. At peak rate no comma passes, and a healthy link is
       declared lost after 64 crossings.
     - high
     - No 8b/10b on the track link. Each lane sends a 40-bit word per slot
       with a sync header and CRC-6.
     - ``b2_short`` (100 back-to-back tracks at 12 M/s), ``b2_backtoback``
       (1,000, run outside CI)
     - pass, 1,100 primitives in the two cases
   * - B3
     - Reading all eight slots of four regions and two crossings takes 64
       reads against about 24 cycles, and finding the last hit slot by slot
       costs a round trip per hit.
     - high
     - One request per (region, crossing), answered with a header (count and
       status) and exactly ``count`` beats. No-timeout load derived in
       *Specification*, section Engine budget and load.
     - ``b3_occupancy`` (full rate, typical occupancy, no timeouts),
       ``match-unit`` envelope (jobs up to 19 beats finish, 20 is the
       smallest seen to time out)
     - pass
   * - B4
     - Stamping at the FIFO exit varies by two to three match cycles, so one
       wire arrival gives 32 or 33 crossings, and a realignment moves every
       stamp.
     - medium
     - The out domain stamps from a buffer read at fixed occupancy (see R1),
       and a change after realignment is flagged and counted.
     - ``b4_phase_p1``, ``p2``, ``p3`` (track link at 2.3, 12.5 and
       22.7 ns), ``out-unit`` realign (a realignment counted in
       ``phase_changes``)
     - pass
   * - O1
     - Holding a 19-word frame for its CRC delays its first hit by 63
       crossings. A track 40 crossings after its hits reads empty banks and
       sends an unflagged negative.
     - high
     - Hits go on as decoded, a bad frame marks its crossings corrupt, and
       idle words carry the completion point. The timing contract allows a hit
       latency of at most 50 and a track latency of at least 56 crossings.
     - ``o1_min_latency``, ``o1_crc_error``
     - pass
   * - O2
     - The receive chain adds about six match cycles, so with an internal
       stamp every primitive leaves 35 or more crossings after the track's
       last bit.
     - high
     - Arrival is the crossing of the last bit at the pins, found by taking
       the constant receive delay off the read cycle. The 64 cycles are
       re-split in *Specification*, section Latency.
     - latency of every primitive at the pins, checked in every top-level
       case
     - exactly 32 crossings in the ten cases that pass
   * - O3
     - An accept message of about 13 bits spans several crossings, so an
       accept sent at 240 fails the "last 240" check and uses up the reuse
       margin.
     - high
     - Four bits per crossing, lag counted at the first bit, reads start at
       the first bit, and a record whose check fails is dropped.
     - ``r_o3_bad_check`` (a failed check field while its window is read, a
       lag of 241, two duplicates), ``evb-unit`` full (lag 240 at full
       occupancy) and badcheck
     - pass. The failed accept's record is dropped and counted, and the
       full window at lag 240 loses its last two crossings, flagged reused
       (the margin of *Specification*, section Bank reuse and accepts, holds
       a full window up to lag 233)
   * - O4
     - An accept soon after its crossing was read before late hits and late
       tracks' primitives of its window had arrived.
     - medium
     - A record is assembled only when its lanes are complete through the
       window and every track of the window is past its output crossing.
     - ``r_o4_early`` (lags 1 to 3, tracks arriving up to 117 crossings
       later), ``evb-unit`` early, and a planted early assembly that
       ``evb-unit`` must catch
     - pass, every record equal to the model's
   * - O5
     - With an orbit of 3,564 crossings, bank indices 0 to 235 are reused
       after only 236 crossings.
     - high
     - Crossing numbers are 12-bit counts modulo 4096 with a marker at each
       wrap (an assumption about the timing system).
     - marker wrap in the traffic of ``b2_short`` (``smoke`` wraps in its
       lead-in), accepts at 240 across the wrap
     - ``b2_short`` and ``smoke`` pass. ``r_o5_wrap`` (lag 240 across the
       wrap, a duplicate, a lag of 241) and ``evb-unit`` wrap pass
   * - L1
     - After a dead concentrator returns, tracks up to 120 crossings late
       read crossings of the dead period, find empty banks and report
       unflagged negatives. A single CRC error and a ninth hit were counted
       but never flagged.
     - high
     - Each bank keeps a status per crossing set by its writer. Engines and
       the builder take flags from the crossings they read.
     - ``l1_dead_left``, ``o1_crc_error``, overflow in ``l4_abort``,
       ``hit-unit`` banks (overflow, stale, lazy clear, ranges)
     - pass
   * - L2
     - Reading 40 slots a bank took 20 crossings, so an accept at 240 read
       crossing ``x + 2`` after reuse, and builder priority stalled engines
       for up to 40 cycles.
     - high
     - The builder reads oldest first, skips empty crossings, takes a capped
       share of each bank, checks each read's age and flags a truncated
       record. Margin derived in *Specification*, section Bank reuse and
       accepts.
     - ``r_l2_burst`` (a full window at lag 240, a burst of six accepts, the
       timed-out count under that load), ``evb-unit`` burst (pairs at the
       accept rules while engines load the banks, the builder's share checked
       on every request) and burst_tight (beyond the rules)
     - pass. ``r_l2_burst`` gives ``TIMED_OUT`` 2 as the model does, and
       burst loses no crossing. Beside the builder the longest engine job
       took 40 cycles of its 44 in ``evb-unit`` (25 without), which no test
       shows on the whole matching path
   * - L3
     - With the match domain reset alone at peak track rate, stored tracks
       left late, two competed for one slot, or a refused track vanished with
       no timed-out primitive.
     - high
     - The out domain stamps, reserves slot ``arrival + 32`` and sends a
       timed-out primitive for any reserved slot without a result.
     - ``out-unit`` match_reset (out path alone, match side reset in
       mid-traffic, a result taken in the first cycle after it), and
       ``top-unit`` domain_resets (the match domain of the whole board reset
       by force with a track in every slot)
     - pass. Every track arriving in the reset got a timed-out primitive at
       exactly 32 crossings
   * - L4
     - Returns of an aborted job arrived during the next job and were counted
       against the wrong windows.
     - high
     - Requests carry a tag with the engine and a job generation, the bank
       echoes it, stale returns are dropped, and an aborted job's queued
       requests are cancelled.
     - ``l4_abort``, ``match-unit`` abort (stale returns of aborted jobs,
       then a job on the same regions)
     - pass, 12 exact primitives and 12 timed out where allowed. The first
       crossbar dropped stale beats only at the engine, which slowed the
       banks for about 30 cycles after an abort and timed the followers out
       too. Stale beats are now dropped as they enter the bank's slice, and
       the ``match-unit`` heavy-abort test fails without that
   * - L5
     - A reset of the out domain alone restarted its crossing counter, and
       every later primitive left late until the next loss of lock.
     - medium
     - A master counter reset only with the PLL. Copies load at a crossing
       boundary when their reset ends and are compared with the master, and
       no deadline uses them (see R4).
     - ``out-unit`` match_reset, trk_reset and out_reset, ``top-unit``
       domain_resets (match, out, hitl, hitr, sram and trk reset alone in
       mid-traffic). No register access yet
     - pass
   * - R1
     - Track slots last 10/3 crossings, so back-to-back tracks end in out
       cycles 0, 1 and 2 in turn. With one read per crossing, the third of
       three is read a crossing late and its primitive leaves at ``N + 33``.
     - high
     - The elastic buffer is read every out cycle at fixed occupancy, and the
       arrival is the crossing of the read cycle less the constant receive
       delay. This assumes the track link is frequency-locked and its slot
       ends lie at least 2 ns from out clock edges.
     - ``out-unit`` phases (slot ends at the three crossing phases and a
       1 ns sweep) and drift (2000 ppm), ``b4_phase_p1``, ``p2``, ``p3``,
       ``b2_backtoback``
     - pass
   * - R2
     - After an out reset the CLKDIVF may start on the other edge clock
       cycle. Frames then leave 4.17 ns (two bits) off, and a phase counter
       set from an asynchronous strobe is off by an out cycle.
     - high
     - The crossing strobe reaches the out domain over timed paths from the
       match and sram clocks of the same VCO. The phase is checked after
       every out reset, and the start sequence is repeated until it is
       right.
     - ``top-unit`` out_phase_retry: after two restarts the divider is held
       one extra edge-clock cycle, the other phase a real divider can start
       on
     - pass. The check repeated the out reset twice and frames kept their
       offset. The wrong start is made by the testbench, not by the divider
       model
   * - R3
     - A frame covers 1000 to 1010. D12.7 received as D12.6 turns ``bx``
       ``0xEC`` into ``0xCC``. Extended with the current upper bits, the hit
       lands in crossing 972, which stays marked good, while the CRC failure
       marks only 1000 to 1010.
     - high
     - The crossing is ``first + ((bx - first[7:0]) mod 256)`` = 1228, outside
       ``complete + 1 .. complete + 32``, so the hit is rejected and the
       frame is bad. A bad frame marks the whole range that a frame can
       write.
     - ``r3_corrupt_bx``
     - pass
   * - R4
     - The crossing clock loses a cycle. The next marker corrects the master,
       but the copies are never corrected, so the out domain times every
       primitive a crossing off and match-copy deadlines abort the wrong
       jobs until the next loss of lock.
     - high
     - Deadlines are local budgets, slots follow the out domain's own count,
       and copies reload after a correction confirmed by two agreeing
       markers.
     - ``top-unit`` marker_correction: one disagreeing marker, then a
       restarted count confirmed by two markers, with tracks in every slot
       around it
     - pass. Every copy reloaded, and every primitive left at exactly 32
       crossings
   * - R5
     - A lane at completion point 999 sends a bad frame. Its corrupt mark of
       1000 to 1031 takes over the entries of crossings 744 to 775. An accept
       for crossing 775 with lag 240 then finds crossings 773 to 775 stale.
     - low
     - None. It needs a bad frame, the record is flagged
       truncated and counted, and engines, which read at most 144 crossings
       back, are not affected.
     - ``evb-unit`` normal: a window with an entry the bank reports stale
     - pass, the record flagged reused and truncated. No top-level case
       sends the bad frame itself
   * - R6
     - Two accepts at lag 240 five crossings apart: the builder's reads of
       the first take the banks while the second's oldest crossing reaches
       its reuse horizon, and the second record loses crossings.
     - medium
     - The accept rules (assumption A8) add that an accept fewer than ten
       crossings after the one before comes at most 234 crossings after its
       crossing. A record that still loses a crossing is flagged and counted.
     - ``evb-unit`` burst and burst_tight
     - pass. burst_tight, beyond the rule, flags 8 of 16 records
   * - R7
     - The SRAM model at the pins, without pad and board delays, returned
       read data a third of a cycle earlier than the board would, and the
       controller, which samples where the SRAM interface timing budget puts
       the data, read the gap between two words. No record reached the host.
     - high (for the test), none on the board
     - The testbench's SRAM moves its output times by the round trip of the
       budget's assumed buffer and board delays (3.8 ns). The read-data hold
       margin of 0.33 ns on the board stays open (see *Specification*,
       section SRAM interface timing).
     - every readout case
     - pass
   * - R8
     - Yosys merged the registers of the SRAM's write enable and four byte
       writes into one flip-flop, and the 36 data output enables into
       another, so none could go into its I/O cell and nextpnr stopped at
       packing.
     - high
     - Each pin has a register of its own, and synthesis keeps every
       ``syn_useioff`` register apart.
     - ``make pack`` of the whole design
     - pass
   * - R9
     - A lane lost for 2,300 crossings: its completion point is so old that
       a crossing after it reads, modulo 4096, as one before it, and every
       block of a record over that lane came out flagged stale, so the
       record was flagged reused.
     - medium
     - After 1,023 crossings of loss a bank's reads are incomplete and never
       stale.
     - the full-ring run (records every 160 crossings with the lanes lost),
       and a 24-record cut of it
     - the cut passes its records after the fix
   * - R10
     - The same run with the model's sender timer: every 128th record held a
       cluster more than the model's. After the long loss a window crossing
       fell 4,096 crossings after one the lane had written before it was
       lost, the entry's tag matched, and the bank returned the old cluster.
     - medium
     - After 1,023 crossings of loss a bank uses no entry until its lane
       aligns again.
     - ``hit-unit`` (the long-loss reads must be empty), the full-ring run
     - both pass (full-ring run at 7892a69)
   * - R11
     - The whole board with the readout units took 106 % of the device's
       logic cells, and no seed could place it.
     - high
     - The builder, crossbar, hit lanes, register blocks, SRAM controller and
       timing block were rebuilt for area with their function unchanged,
       counters moved into RAMs, and the carry chains' ends are built so
       that nextpnr adds no cells to them.
     - ``make pnr`` of the whole board
     - the tenth run places at 81 % and does not route; after a second area
       round, the floorplan and per-engine copies of the crossbar's buffer
       heads the eleventh places at 75 % and routes every seed, with every
       clock but the track clock missed (see its record). The runs up to the
       thirty-fourth place at 78-79 % and route every seed. With the
       flip-flop repair before routing, the committed seed meets every
       clock in the thirty-third run (17c5619) and no other seed does; in
       the release run (4575770, thirty-fourth) seed 4 meets every clock
       and the committed seed misses three by 0.002 to 0.07 ns; in the
       release run at 5f6e906 (thirty-sixth) seeds 1 and 2 each miss only
       the track clock (0.35 and 0.13 ns) and seeds 3 and 4 miss match; in
       the thirty-seventh (49ce9a4) seed 4 and in the fortieth (e3138b6)
       seed 3 meet every clock while the committed seed misses; in the
       release run at 63838f7 (forty-first) no seed does, with out, hitl,
       hitr and trk met on all four; in the forty-fourth (4c665d6) seed 3
       and in the release run at a70cd1c (forty-fifth) the committed seed
       meet every clock, no other seed of that run does; in the release run
       at a76b4ff (forty-eighth) the committed seed and seed 2 meet every
       clock with no hold violation, which meets the release rule (see
       their records)
   * - R12
     - A marked range leaves a bank only when its age reaches 256 to 2,047
       crossings. An idle jump or a realignment that moves the completion
       point 2,048 or more past a live range's end in one step (a range 100
       crossings behind, then a jump of 2,000) leaves the range held, and
       about 4,096 crossings later it marks the same crossing numbers again,
       where the model reads them clean.
     - low
     - None yet. A bit per range that says it still applies, apart from the
       bit that joining uses, would drop it. The model also keeps marks on
       backward realignments, for which the bank makes no range, so the
       rule must first be settled in the model.
     - none
     - open, found by reading the bank during its second area round

In ``r3_corrupt_bx`` the extension rule of the data formats chapter maps the
byte ``0xCC`` in a frame that starts at crossing 1000 to crossing 1228, not
972. The range check rejects it and the frame is bad. Tracks of crossings
1000 and 1004 carry the ``incomplete`` flag, a track of 972 sees no false
hit, and a track of 1060 reads the lane complete again.

Runs
----

Top-level cases run with ``make tb``, except ``b2_backtoback``, which is
marked full and runs with ``make tb-full``. Every case is checked bit for bit
against the reference model, with a latency of exactly 32 crossings at the
pins, and ``make tb`` also runs a copy of ``smoke`` with one expected bit
flipped, which fails as it must. Every frame left 12.5 ns after the start of
its crossing, and the first frame 443 crossings after the crossing clock
started.

.. list-table:: Tests and runs at commit fbf572d
   :header-rows: 1
   :widths: 24 52 24

   * - Test or run
     - What it checks
     - Result
   * - ``smoke``
     - about 20 prompt and slow tracks at low occupancy, marker wrap in the
       lead-in
     - pass, 20 primitives
   * - ``b2_short``
     - 100 back-to-back tracks at 12 M/s, marker wrap in the traffic
     - pass, 100 primitives
   * - ``b2_backtoback``
     - 1,000 back-to-back tracks at 12 M/s, no loss of lock, no dropped
       track, latency of every primitive
     - pass, 1,000 primitives
   * - ``b3_occupancy``
     - tracks in every slot at full rate and typical occupancy, no timeouts
     - pass, 300 primitives
   * - ``b4_phase_p1``, ``p2``, ``p3``
     - track link phase at 2.3, 12.5 and 22.7 ns
     - pass, 60 primitives each
   * - ``o1_min_latency``
     - tracks at the earliest slot after everything they read is final
     - pass, 40 primitives
   * - ``o1_crc_error``
     - CRC errors in frames whose crossings tracks read
     - pass, 24 primitives
   * - ``r3_corrupt_bx``
     - the corrupted crossing field of R3
     - pass, 16 primitives
   * - ``l1_dead_left``
     - the left concentrator stops for 100 crossings and returns
     - pass, 36 primitives
   * - ``l4_abort``
     - forced timeouts, then tracks of the same crossing and regions, sent
       after the heavy jobs' budget has run out
     - pass, 12 primitives and 12 allowed timeouts
   * - ``l1_realign_twice``, ``l1_realign_thrice``
     - two and three realignments of the left lanes within 256 crossings
     - pass, 45 and 50 primitives
   * - ``l1_frame_after_bad``
     - a frame with a bad CRC on lane 3, then at once a good frame that ends
       35 crossings past the receiver's completion point, and the lane's
       frame counters read over the register bus
     - passes: the good frame is written, ``LANE_BAD_FRAMES`` and
       ``LANE_FRAMES`` each count one
   * - ``l1_long_loss``
     - the left clock stopped and lane 11 masked through ``LINK_MASK`` for
       a little more than 4,096 crossings, then tracks with the windows of
       tracks of a turn earlier reading the lost time
     - passes: every track reading the lost time is incomplete, with no
       cluster of a turn earlier
   * - ``t1_track_realign``
     - a track in every slot, the track clock dead for 30 slots, then a
       track in every slot again
     - pass, 379 primitives, 21 lost inside the allowed window
   * - ``r_accepts``, ``r_drift``
     - six accepts at lags 20 to 240 (one record cut at 360 words), and the
       same kind of traffic with the PHY clock 100 ppm off
     - pass, every record bit for bit
   * - ``r_stall``
     - a ring of 2^10 words, the host stops acknowledging, header-only and
       dropped records, then the drain
     - pass, counts equal to the model's
   * - ``r_errors``
     - lost and corrupted frames both ways, a repeated register request
     - pass
   * - ``r_tables``
     - every constant and two entries of every table written over the
       register bus, primitives against the model with those settings
     - pass, 26 primitives and 5 records
   * - ``r_resets``
     - eight domains reset one at a time from ``RESET_REQUEST`` in
       mid-traffic, a register access after each
     - pass, 445 primitives and 32 records
   * - ``r_slot_wrap``
     - 34 records one at a time, each of which must reach the host within
       a microsecond of the model's latest delivery
     - passes: every record, the 32nd included, leaves within its time
   * - ``r_reset_mid_record``
     - three match resets while the SRAM writer takes records back to back,
       records lost only whole and the ring still framed
     - passes: records are lost whole and the ring stays framed
   * - ``rate_run`` (full)
     - every hit lane at line rate, a track in every slot, accepts at
       100 kHz
     - pass, nothing lost inside the board (see the rate record)
   * - ``rate_readout`` (full)
     - 40 accepts at 100 kHz, records of 58 words, the host at line rate
     - pass, 40 records
   * - ``evb-unit``, ``sram-unit``, ``eth-unit``, ``regs-unit``
     - the readout units alone, each with a planted fault
     - pass, each fault caught
   * - ``hit-unit``
     - lane receiver with CRC errors, a corrupted crossing byte, disparity
       errors, slips and loss, banks with overflow, stale reads, lazy clear
       and marked ranges
     - pass, each planted fault caught
   * - ``match-unit``
     - engines and crossbar, aborts with stale returns followed by a job on
       the same regions, the envelope of 19 beats
     - pass, 339 and 455 jobs in its two suites
   * - ``out-unit``
     - slot ends at the three crossing phases and a 1 ns sweep, drift of
       2000 ppm, match reset in mid-traffic with a result taken in the first
       cycle after it, track and out domain resets, realignment counted in
       ``phase_changes``
     - pass, 121 runs, and a planted short receive pipeline caught
   * - ``top-unit``
     - out reset repeated until the out phase is right, marker correction,
       each domain reset alone in mid-traffic, loss and return of the left
       forwarded clock
     - pass, and a sequencer released without its phase check caught
   * - ``make model``
     - the readout protocol in two Murphi models, and a seeded bug that must
       fail
     - pass (see the model-check record)
   * - ``make pnr``
     - full place and route on the frozen pinout
     - four exploratory runs with timing failures allowed. In the fourth, at
       commit 178be53, the logic is 69 % full and the match clock reaches
       73.1 to 78.8 MHz of 80 (see the fourth run's record). Timing is not
       met, nextpnr-ecp5 gives no hold analysis, and the bitstream packs
