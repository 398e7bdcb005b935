# Out-of-context timing of out_path

The track receiver, arrival stamp, slot table and output serializer (`out_path`) were placed and routed alone with `make out-ooc OUT_SEEDS="1 2 3 4"`: yosys `synth_ecp5`, then nextpnr-ecp5 0.11 with `--out-of-context --placer static` on the LFE5U-85F, speed grade 7, CABGA554. The track and out clocks run at 120 MHz in the design and were constrained at 160 MHz, the match clock (80 MHz) at 107 MHz, through an SDC file that `mk/out.mk` writes into the build folder. `tb/unit/out/ooc_check.py` reads the JSON reports and fails if any clock misses its target.

## Result

All four seeds meet every target after routing.

| Seed | trk_clk (MHz) | out_clk (MHz) | clk (MHz) |
|---|---|---|---|
| 1 | 181.19 | 161.06 | 222.37 |
| 2 | 177.27 | 160.08 | 258.67 |
| 3 | 177.56 | 167.14 | 253.74 |
| 4 | 169.75 | 162.39 | 256.41 |

Yosys maps the module to 2,016 LUT4, 86 carry cells, 154 distributed RAMs of 16x4 (the three dual-clock FIFOs and the slot table) and 1,989 flip-flops, with no block RAM. nextpnr packs these into 3,190 logic cells.

The out clock has the least margin (0.08 MHz on seed 2). Its worst path is the read of the slot table, from the registered crossing count through the 64-to-1 selection of the reserved and done bits:

```
posedge out_clk -> posedge out_clk   6.25 ns  crossing_next_TRELLIS_FF_Q_1 -> slots.entry_done_TRELLIS_FF_Q
posedge trk_clk -> posedge trk_clk   5.64 ns  g_lane[1].lane.history_TRELLIS_FF_Q_3 -> g_lane[1].lane.syndrome_TRELLIS_FF_Q
```

## How it got there

The first run reached 65.9 MHz on the out clock and 84.6 MHz on the track clock (seed 1). On the out clock the arrival stamp subtracted the buffer level, divided by three and added the crossing count in one cycle, and yosys built the division as a carry-chain divider. On the track clock the deskew decision compared 16-bit sequence numbers with subtractors and fed the result straight into the lane buffer pointers.

We then moved each long path into its own cycle or replaced it by a table, one cause at a time:

- The stamp is prepared two cycles ahead from an older sample of the buffer level, which gives the same result while the buffer is read every cycle, and the division became a table indexed by crossing phase, level and slot-end place.
- Before alignment a deskew decision now takes four cycles (register, compare pairwise, combine, drop). The lane heads are registered, and the cycle after a pop is skipped.
- The lane gearbox realigns each nibble on the way into the shift register, so the CRC syndrome is taken straight from flip-flops along with the candidate word.
- A result is checked one cycle after it arrives and written one cycle later, with the exclusion of slots about to be read worked out at arrival.
- The frame CRC is formed as four partial CRCs per frame kind and combined a cycle later.

| Step (seed 1, routed) | trk_clk (MHz) | out_clk (MHz) |
|---|---|---|
| First run | 84.6 | 65.9 |
| Pipelined stamp, registered lane heads, two-stage result check | 138.5 | 112.9 |
| Realigned gearbox, four-cycle deskew, three-stage result check | 165.9 | 134.2 |
| Partial frame CRCs | 167.5 | 149.4 |
| Stamp table, precomputed read exclusion | 177.4 | 167.6 |
| Final, after trimming the receive and result latency | 181.2 | 161.1 |

The last step moved the lane buffer write one track cycle earlier and the slot-table read one out cycle later, which shortens the job and result paths by one cycle each and costs about 6 MHz of out-clock margin.

## Not checked

nextpnr-ecp5 reports no hold analysis, so hold is unchecked. The clock-domain crossings (gray pointers of the three FIFOs and the half-cycle phase samplers) are reported but not constrained, and their routed delays here are 0.9 to 1.7 ns into the first synchronizer flop. The input and output cells are not part of this run, so the IDDRX2F and ODDRX2F paths into and out of the fabric are timed only in the full design.

## Slot flags in two steps

The out clock's worst path alone was the next crossing through the slot
table's 64-way select of the reserved and done flags into the entry flags
(156.2 MHz of 160 on seed 2 in the release runs up to d6901fe). The row of
eight flags is now taken in the crossing's first cycle, with the accept and
reserve that land at its end, and the slot picked from it in the second; a
testbench assertion compares the entry flags with the table. `make out-ooc`
in the thirty-first run (751a07e): out clock 173.3 and 172.4 MHz, track
clock 164.6 and 160.1 MHz of 160, match clock 270.2 and 269.3 of 107.

## Track lane hunt

A lane that hunts for its word position now checks a candidate in every
track cycle, and a slip feeds its gearbox register five bits instead of
four, so each of the register's upper 35 bits chooses between two
neighbours. We first took a single bit where the offset wraps from 0 to 3,
which made that choice one of three (3,680 logic cells). On seed 1 the
track clock then reached 155.7 MHz of 160, on the assembler's take,
alignment and overflow path, which the change does not touch. A hold of one
cycle followed by five bits from the previous nibble brought the lanes
back to a choice of two. The idle marker check came last. `make out-ooc`
with eight seeds, before (d141b21) and after (4d42689):

| Seed | trk before | trk after | out before | out after |
|---|---|---|---|---|
| 1 | 177.49 | 168.12 | 171.12 | 180.67 |
| 2 | 162.36 | 178.83 | 169.66 | 184.03 |
| 3 | 173.04 | 166.92 | 167.53 | 181.13 |
| 4 | 176.15 | 160.85 | 180.41 | 167.25 |
| 5 | 169.46 | 174.03 | 167.87 | 176.03 |
| 6 | 173.94 | 173.79 | 166.56 | 177.78 |
| 7 | 169.23 | 177.53 | 170.04 | 173.46 |
| 8 | 181.39 | 177.40 | 174.67 | 178.38 |

Every clock passes on every seed, the match clock at 219.9 MHz or more of
107. nextpnr packs 3,695 logic cells and 2,413 flip-flops, against 3,368
and 2,398 before. The new decision path into the slip flags is the track
clock's worst on seed 3 only, and seed 4's worst is a lane's lock flag into
the assembler, a path that was also the worst of seed 7 before:

```
seed 3  posedge trk_clk  5.59 ns  g_lane[0].lane.syndrome -> g_lane[0].lane.wrap
seed 4  posedge trk_clk  6.22 ns  g_lane[2].lane.locked -> assemble.need_idle
```

Between the first form and this one, the two-way form without the marker
check gave the track clock 157.2 MHz on seed 1 and the out clock 159.4 and
159.6 MHz on seeds 5 and 6, on the slot table's select and the read level.
The spread between seeds is as large as the change, so these figures say
little about the whole board, where the track clock reached 136.0 to 157.9
MHz of 120 on the four seeds of the forty-fifth run. The whole board has
not been placed with the change.
