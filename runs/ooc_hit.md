# Out-of-context timing of the hit path

One region bank (`hit_bank`, with its writer, reader and six block RAMs) and
one lane receiver (`hit_lane_rx`, gearbox to FIFO entry) were timed alone, each
against a clock about a third faster than its own: 107 MHz for the bank (match
clock 80 MHz) and 160 MHz for the receiver (link clock 120 MHz). The runs are
`make hit-ooc`, which does:

```
python3 syn/cells_stub.py sim/cells/files.f build/hit_ooc/cells_stub.sv
yosys -p "read_slang build/hit_ooc/cells_stub.sv rtl/pkg/trg_pkg.sv rtl/hit/hit_pkg.sv \
  rtl/hit/hit_ebr512x36.sv rtl/hit/hit_ebr2048x36.sv rtl/hit/hit_bank.sv --top hit_bank; \
  synth_ecp5 -nowidelut -top hit_bank -json bank.json"
yosys -p "read_slang build/hit_ooc/cells_stub.sv rtl/pkg/trg_pkg.sv rtl/hit/hit_pkg.sv \
  rtl/hit/hit_rom1024x18.sv rtl/hit/hit_lane_rx.sv --top hit_lane_rx; synth_ecp5 -nowidelut -top hit_lane_rx -json lane.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed 3 --freq 107 --json bank.json
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed 1 --freq 160 --json lane.json
```

Tools: yosys 0.69, nextpnr-ecp5 0.11.

## Result

The figures below are for the bank with its status RAM in block RAM and the
range marks described under "Marks kept as ranges".

| Block | Target | Fmax (routed) | Seed | LUT4 (yosys) | nextpnr COMB | FF | Distributed RAM | EBR |
|---|---|---|---|---|---|---|---|---|
| Region bank | 107 MHz | 112.15 MHz | 3 | 507 + 124 CCU2C | 857 | 422 | 0 | 6 PDPW16KD |
| Lane receiver | 160 MHz | 163.35 MHz | 1 | 580 + 70 CCU2C | 818 | 364 | 0 | 0 |

```
bank: Info: Max frequency for clock 'clk': 112.15 MHz (PASS at 107.00 MHz)
lane: Info: Max frequency for clock 'clk': 163.35 MHz (PASS at 160.00 MHz)
```

The same bank netlist gave 111.99 MHz with seed 1 and 106.18 MHz with seed 2,
which misses the 107 MHz target by 1 %, so the margin is thin. The worst path starts at the reader's
status block: 5.05 ns of block clock-to-output, then the tag compare and the
header select into the header beat register, four LUT levels in all
(8.92 ns). The receiver's worst path now runs from the registered comma
flags through the realign decision to the enable of the symbol register
(6.12 ns). The gearbox was not changed, and the idle checks that the idle
jump touched are not on the worst path.

## Status RAM in block RAM

The first place and route of the whole board filled 92 % of the logic cells.
In each bank the status RAM (256 entries of tag, count and flags, with a read
port for the writer and one for the reader) was 96 DPR16X4 cells plus the
16-to-1 read selects in LUT4s. It now lives in two PDPW16KD blocks per bank,
used as 512x36 with one write port and one read port each. Both are written
with every status update. The writer's copy is read for the read-modify-write
and the reader's copy when a request is taken. PDPW16KD was used rather than
DP16KD because each copy needs exactly one write and one read port, DP16KD
has no 36-bit mode, and sim/cells has a model of PDPW16KD only.

| Bank | LUT4 (yosys) | CCU2C | FF | DPR16X4 | EBR | nextpnr COMB | RAMW | Fmax, seed 3 |
|---|---|---|---|---|---|---|---|---|
| As committed before these changes | 695 | 50 | 322 | 96 | 4 | 1409 | 96 | 136.00 MHz |
| Range marks, status in distributed RAM | 799 | 124 | 401 | 96 | 4 | not placed | | placer looped |
| Range marks, status in block RAM | 507 | 124 | 422 | 0 | 6 | 857 | 0 | 112.15 MHz |

The first row is the committed record of the earlier run, not rerun. For
sixteen banks the block RAM saves about 8,900 logic cells and all 1,536 RAMW
and costs 32 EBRs. The range marks cost back 74 CCU2C and about 90 flip-flops
per bank, mostly the 12-bit distances of the range and age checks.

The whole `hit_path` was synthesized with yosys only, as before:

| `hit_path` | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | PDPW16KD |
|---|---|---|---|---|---|---|
| As committed | 22,756 | 2,747 | 14,780 | 1,536 | 16 | 64 |
| Now | 19,807 | 3,741 | 16,396 | 0 | 16 | 96 |

A block RAM read takes effect a cycle after its address, and a read and a
write of one entry in the same cycle give no defined value. The writer
therefore reads an entry as the operation enters the op stage, a cycle early,
and forwards both the write of that cycle and the write of the next one. The
reader keeps the value written in the cycle it takes a request. The header
and cluster consistency rule is unchanged: the writer still holds any update
of an entry that is waiting or being answered.

The reader's block output starts the critical path. These steps were tried,
all with seed 3:

| Step | Fmax | Change |
|---|---|---|
| 1 | 109.53 MHz | Header formed from the block output and the forwarded value, as with the distributed RAM |
| 2 | 107.39 MHz | Tag compare on the block output kept apart from the forwarded value |
| 3 | 94.78 MHz | A separate fill flag for the active and last registers |
| 4 | 89.49 MHz | The crossing's place against the completion point and the ranges registered at acceptance |
| 5 | 110.18 MHz | The response stays active while slots remain (a slot counter), and the last flag of a header beat is formed from the registered header, so the block output feeds only registers |
| 6 | 99.47 MHz | A 2-bit generation in every entry (see "Marks kept as ranges"), compared by the writer and the reader |
| 7 | 112.15 MHz | The generation compared by the writer only |

Steps 3 and 4 lengthened the path because ABC chained the new terms behind
the tag compare. Step 5 keeps step 4, which also takes the header's flags from
the same instant as the entry.

## Marks kept as ranges

The top-level testbench showed incomplete primitives for about 430 crossings
after the lanes first aligned, and again after the left side came back in
l1_dead_left. The cause was the writer: a realignment marked up to 256
crossings incomplete with one write each, which held the writer for 128
crossings while the lane went on sending. The writer then gained only about
one cycle per idle word (a command cycle, a decode cycle and three or four
sweeps in the 6.7 cycles of a word), so the bank's completion point stayed
behind the lane for hundreds of crossings and every read past it was
incomplete.

A realignment now keeps its incomplete range (up to 256 crossings ending at
the new completion point) in a register, and an idle jump (a step past 32,
which was not implemented before) keeps its corrupt range the same way. The
reader applies a range to every crossing in it that is at most 255 behind
the completion point. Only the new completion point is written. A control
entry without a cluster is decoded in the cycle it is taken, which removes
one cycle per idle word. A second range within one bank length of the first
is joined to it, so the crossings between two such events are flagged as
well. This is stricter than the data formats chapter, which marks only the
gaps.

Writing every crossing of the gap had a second use: it gave every entry a tag
from the current bank window, so that a later sweep could not find an entry
from exactly 4096 crossings earlier with a matching tag and keep its
clusters. Without those writes, each status entry now carries a 2-bit
generation, which moves on at the first realignment after a reset and at any
realignment across more than 256 crossings. The writer treats an entry of
another generation as foreign, so the sweep never keeps one. The reader does
not compare generations (step 6 of the steps above cost 13 MHz), so it can return
such an entry's clusters, but only for a crossing past the completion point
or inside the realignment's range, and both read as incomplete. The
generation register has no reset, so that entries from before a reset are
told apart, and four such realignments bring a generation round again.

## Earlier steps

| Step | Block | Fmax | Cause of the worst path, and the fix that followed |
|---|---|---|---|
| 1 | bank | 99.66 MHz | Status read, tag compare and write back in one cycle. The writer was split into a read stage and a write stage with forwarding, and the reader reads the entry when it takes the request. |
| 2 | bank | 126.65 MHz | Seed 1. The last netlist (an equivalent rewrite of the status update) looped in the placer with seed 1, see below. |
| 3 | bank | 136.00 MHz | Seed 3, final netlist. |
| 1 | lane | 100.57 MHz | Word parser: two carry chains (crossing offset, then window position) ahead of the state update. The word checks were registered a cycle ahead of the parser. |
| 2 | lane | 127.06 MHz | Offset then window add in the checks. Replaced by one adder per check and a 4-bit carry for the last crossing. |
| 3 | lane | 130.07 MHz | Comma search on the raw nibbles feeding the boundary decision. The comma flags are registered a cycle ahead. |
| 4 | lane | 140.23 MHz | 8b/10b decode in one cycle. Split into a lookup independent of the disparity, registered, and the disparity check. |
| 5 | lane | 155.45 MHz | Start-code compares on the decoded byte in the word assembler. Precomputed with the decode. |
| 6 | lane | 157.13 MHz | Loss limits compared after the streak adders. Compared on the old counts instead. |
| 7 | lane | 149.57 MHz | Window compare chains after the offset subtraction (placement varied between runs 7 and 8). The window became a 16-bit offset mask, registered one cycle after the start word. |
| 8 | lane | 167.48 MHz | (after step 7) |

Runs of step 6 gave 160.64 MHz with the default seed and 158.63 MHz with seed 1,
so the seed is now fixed in the make target.

## What failed or was not checked

With the status in distributed RAM the static placer looped on the bank with
some seeds, its RAM overlap staying at 25 % for tens of thousands of
iterations. Before the status moved, seed 1 once looped until the 20-minute
bound, seeds 2 and 4 were stopped after seven minutes, and seed 3 finished.
The netlist with range marks and distributed RAM looped the same way with
seed 3 and was stopped after about six minutes, so it has no routed figure.
The block RAM netlist finished placement and routing on seeds 1, 2 and 3 in a
few minutes each. The make target still fixes seed 3 for the bank and seed 1
for the receiver and bounds each run with `timeout 900`, so a loop shows as a
failed target, not a pass.

The bank misses 107 MHz with seed 2 (106.18 MHz) and meets it with seeds 1
and 3 by about 5 %. Hold was not examined. In the
full design the offset table and walk table of each lane have their write
ports tied off, so synthesis of `hit_path` folds them into constants and the
sixteen offset EBRs do not appear until the register bus drives those ports.
The lane FIFOs map to one DP16KD each (16 in the `hit_path` synthesis).

## Two ranges of each kind

The bank now keeps two realignment ranges and two idle-jump ranges, so that
two realignments within 256 crossings stay apart (see *Specification*,
section Region banks). We synthesized the bank again with the same commands
and placed and routed it on seeds 1, 2 and 3 at 107 MHz.

| Bank | LUT4 | CCU2C | Flip-flops | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| one range of each kind | 507 | 124 | 422 | 111.99 MHz | 106.18 MHz | 112.15 MHz |
| two ranges of each kind | 534 | 156 | 464 | 111.45 MHz | 106.55 MHz | 109.54 MHz |

The first row repeats the figures above (seed 3 was run again and gave the
same 112.15 MHz). Over sixteen banks the second range costs about 430 LUT4,
510 carry cells and 670 flip-flops. The longest path is still the status
block's read port into the header beat (seed 2):

```
Info:   clk-to-q  5.05  5.05 Source reader_copy.ram.DOB7
Info:      setup  0.00  9.39 Source beat_head_data_TRELLIS_FF_Q_11.M
```

Seed 2 still misses 107 MHz, by 0.4 %, as it did before the change.

## Less logic in the receiver and the bank

The ninth place and route of the whole board did not fit the logic cells,
and the sixteen lanes of the hit path were the largest share. We went through
the receiver, the bank and clustering for logic that a block RAM, a register
or a plainer expression could replace, keeping every FIFO entry, header,
cluster and counter the same at the ports of `hit_path`.

* The receiver decodes 8b/10b from a 1024x18 block RAM (`hit_rom1024x18`),
  filled at elaboration from the decoder tables. Each word holds the byte,
  the control flag, the start-code flags and, for either running disparity
  before the group, the error and the disparity after it. The block is
  addressed with the next symbol as the symbol register takes it, and its
  output register stands where the lookup register was, so the latency is
  the same. The disparity feedback stays in logic.
* The receiver's window of allowed hit offsets is set as a 16-bit mask from
  the start word's offset, by a constant table of low-bit carries. The two
  5-bit limits and 32 comparisons that it replaces had become carry chains.
* The bank keeps its clusters in four 2048x9 blocks side by side, slot `k` of
  crossing `c` at `{c[7:0], k}`, so a slot is read without a 36-bit 4-to-1
  select. The block count is unchanged.
* The bank's command decoder subtracts once and reads its step classes and
  both range spans from the distance less one. The crossing of a cluster is
  formed from its byte and one 8-bit compare, and the reader's recent check
  comes from the same difference as its after check.
* Bits 31:12 of a FIFO entry, zero in every entry but a hit, are registered
  apart from the rest, so that synthesis makes the zero a synchronous reset of
  those flip-flops instead of a gate per bit.
* Clustering tests neighbours with one subtraction, and the lane error count
  holds its upper bits from `FFFE` up instead of comparing against the count.

| Block | LUT4 | CCU2C | LUT eq | FF | EBR | nextpnr COMB |
|---|---|---|---|---|---|---|
| Bank before | 544 | 156 | 856 | 464 | 6 PDPW16KD | 982 |
| Bank after | 445 | 133 | 711 | 461 | 4 DP16KD, 2 PDPW16KD | 817 |
| Receiver before | 563 | 67 | 697 | 367 | 0 | 791 |
| Receiver after | 390 | 30 | 450 | 348 | 1 DP16KD | 480 |
| Clustering before | 100 | 33 | 174 | 178 | 1 DP16KD | |
| Clustering after | 75 | 25 | 133 | 178 | 1 DP16KD | |

LUT eq counts a CCU2C as two LUT4s and a DPR16X4 as two. Clustering keeps its
four DPR16X4 for the walk table.

The receiver's idle-step classes, right behind the step adder, were its
longest path before and after. With the new netlist one seed first missed
160 MHz on it (156.81 MHz, four gates after the adder), so the classes are now
written as two ORs of four bits with at most two gates after them, and the
adder takes a registered `~complete`. Timing on three seeds, the bank at
107 MHz and the receiver at 160 MHz:

| Block | Seed | Before (dfec734) | After |
|---|---|---|---|
| Bank | 1 | 107.84 MHz | 113.48 MHz |
| Bank | 2 | 106.55 MHz (record above) | 116.74 MHz |
| Bank | 3 | 110.62 MHz | 116.01 MHz |
| Receiver | 1 | 160.18 MHz | 173.31 MHz |
| Receiver | 2 | 178.28 MHz | 177.18 MHz |
| Receiver | 3 | 180.38 MHz | 174.83 MHz |

```
bank, seed 2:     Info: Max frequency for clock 'clk': 116.74 MHz (PASS at 107.00 MHz)
receiver, seed 1: Info: Max frequency for clock 'clk': 173.31 MHz (PASS at 160.00 MHz)
```

The bank's longest path still starts at the reader's status block, now
through the kept tag compare and one gate into the header register (8.81 ns,
seed 1). The whole `hit_path`, synthesized alone with the same yosys script:

| `hit_path` | LUT4 | CCU2C | DPR16X4 | LUT eq | FF | DP16KD | PDPW16KD |
|---|---|---|---|---|---|---|---|
| Before (dfec734) | 20,035 | 4,327 | 34 | 28,757 | 17,706 | 32 | 96 |
| After | 15,136 | 3,296 | 34 | 21,796 | 17,354 | 112 | 32 |

That is 6,961 LUT equivalents less, or 24 %. The hit path now uses 144 block
RAMs, 16 more than before, one decoder table per lane.

### What failed or was not checked

Several steps gave no saving and were dropped: CRC-16 and CRC-8 from a table
block (418 LUT4 against 412), one join shared by both range kinds (15 carry
cells less but 22 LUT4 more), a run counter that counts ahead (6 carry cells
less, 27 LUT4 more), and one register for the idle and end values. ABC moves a
netlist by 10 to 30 LUT4 for a change of one line, so small steps were judged
on the LUT4 and carry counts together. The bank's range arithmetic (about 100
carry cells) is left as it was. No cheaper form was found that keeps every
header the same.

The receiver is 0.6 % and 3 % slower than the old netlist with seeds 2 and 3,
on the idle-step path whose function did not change. Its worst seed went from
160.18 MHz to 173.31 MHz. The decoder table's INITVAL layout for the 18-bit
mode follows the yosys mapping of DP16KD. The words that yosys wrote were
compared with those that Verilator computes from the same function, and all
1,024 agreed. The whole board was not placed and routed again.

## Bank writer and compares, second round

The tenth place and route placed but did not route, and the banks were 10,651
of its 63,000 LUT equivalents. This round cut the bank without changing
anything at its ports, cycle for cycle. Every step was compared with the bank
of 3700f3b by `make hit-lockstep` (four seeds of 400,000 cycles of random lane
commands, losses, resets and reads with stalled returns), and by `hit-unit`
and the 24 cases of `make tb`.

Most of the saving came from places that the carry counts did not show.
Yosys builds `a <= b` and `a > b` as a carry chain plus an equality tree of
six LUT4s for eight bits, where `a < b` and `a >= b` take the chain alone. The
four range checks of the reader, the join and the cluster's lap were written
that way. The control decoder was a nested case whose branches each loaded
the run and tail registers, and it now forms one decision per outcome first.
The run counter and the `gen_complete + 1` incrementer went, because a run
now ends when the low bits of its crossing reach the end point, and the
1,023-crossing loss timer is an 11-bit LFSR.

| One bank | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT eq |
|---|---|---|---|---|---|---|
| Out of context, 3700f3b | 436 | 133 | 0 | 462 | 6 | 702 |
| Out of context, runs and LFSR (3579672) | 436 | 116 | 0 | 464 | 6 | 668 |
| Out of context, decoder and compares (a884f40) | 378 | 116 | 0 | 464 | 6 | 610 |
| Whole board, 16 banks, 3700f3b | 6,395 | 2,128 | 0 | 7,104 | 96 | 10,651 |
| Whole board, 16 banks, a884f40 | 5,488 | 1,856 | 0 | 7,136 | 96 | 9,200 |

The whole-board rows are `syn/unit_stat.py` on `make synth`, split by lane.
The board went from 63,000 to 61,456 LUT equivalents. The bank was timed at
107 MHz on four seeds, before and after, with the same worst path, from the
reader's status block through the tag compare into the header register:

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| 3700f3b | 113.24 MHz | 108.08 MHz | 111.67 MHz | 112.17 MHz |
| a884f40 | 108.75 MHz | 108.85 MHz | 117.30 MHz | 112.78 MHz |

```
Info: Max frequency for clock 'clk': 108.75 MHz (PASS at 107.00 MHz)
Info: 5.88 ns logic, 3.32 ns routing
```

### What failed or was not checked

The range arithmetic itself stayed, about 100 carry cells a bank. Marks held
per entry would need up to 256 entries written when a range is made, while
the reader must see the whole range from the next cycle on. Ages taken from
the next completion point with the join reusing them (12 carry cells less,
25 LUT4 more), the reader placing a crossing by the range's age (4 carry
cells less, 33 LUT4 more), header terms formed as the request is taken, and
a join without its compare were all tried and dropped. ABC moves the bank by
10 to 30 LUT4 for a one-line change, and two steps that saved 11 and 8 LUT
equivalents alone added 12 together, so each step was judged by synthesis and
not by its count of operators. The board was not placed and routed again.

## Offset and window check taken with the word

The twenty-second full run missed the hitl clock by up to 2.46 ns on the
receiver's end-word check: the first crossing's register, a 4.3 ns net, the
hit offset's carry chain and the window compare, all in the check stage. The
twenty-third run, with the offset registered at the word's fourth symbol and
the entry data zeroed in the check stage, moved the miss to the window
compare and the order check in front of the new entry data register.

The offset is now taken every cycle from the word's first byte and kept with
its window check at the fourth symbol, and the completion point's load enable
is written flat from flags of the check stage. With `make hit-ooc` (lane
receiver at 160 MHz, seed 1, nextpnr's two figures in the order of its
log; the bank, unchanged, reached 108.0 MHz of 107 at 13eca76):

| Commit | Lane receiver (MHz) |
|---|---|
| f56b225 | 182.1 / 178.7 |
| cb4c564, offset at the fourth symbol | 167.3 / 168.6 |
| 13eca76, window check with the offset | 192.4 / 188.4 |

Two simulation checks compare the offset and window check with the word's
own and the flat load enable with the parser's, and each fired on a planted
wrong line.

The commits named above for runs 23 to 26 and their changes are not in the
repository's history. Their last state, cdf00b4, came back as commit d6901fe,
whose twenty-seventh run reproduced the twenty-sixth run's figures exactly.

## Generation compare in the reader

After a loss of more than 1,023 crossings the bank's reader now compares an
entry's generation as well as its tag, so that an entry written 4,096
crossings earlier never comes back. That compare sits on the bank's longest
path, from the reader's status block into the header register. We ran
`make hit-ooc` (bank at 107 MHz, seed 3) and the same bank netlist with
seeds 1, 2 and 4, for the bank before the change, with tag and generation in
one six-bit compare, and with the generation compared in a LUT of its own
beside the four-bit tag compare, both entering the gate in front of the
header:

| Bank netlist | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 |
|---|---|---|---|---|---|
| d141b21, before | 106.94 MHz | 105.49 MHz | 110.05 MHz | 115.70 MHz | 387 |
| one six-bit compare | 107.15 MHz | 111.69 MHz | 106.73 MHz | 115.53 MHz | 395 |
| two compares, kept | 111.14 MHz | 113.96 MHz | 111.36 MHz | 116.31 MHz | 394 |
| two compares, the reader's own generation | 109.51 MHz | 114.78 MHz | 110.77 MHz | 109.31 MHz | 394 |

The six-bit compare failed the target's seed 3, with the same four logic
levels and 0.5 ns more routing than before, so the bank keeps two compares.
The last row is the bank as committed, whose reader compares with its own
copy of the generation, loaded when a realignment's tail is written (two
flip-flops more, 466). The path of the two-compare netlist on seed 3:

```
Info:   clk-to-q  5.05  5.05 Source reader_copy.ram.DOB9
Info:      logic  0.21  6.84 Source block_match_LUT4_Z.F
Info:      logic  0.21  8.29 Source head_LUT4_Z_6.F
Info: 5.88 ns logic, 3.10 ns routing
Info: Max frequency for clock 'clk': 111.36 MHz (PASS at 107.00 MHz)
```

The lane receiver, whose end word now has a check of its own beside the
hits' window, gave 180.3 / 195.3 MHz of 160 on seed 1 (192.4 / 191.9 before).
The board was not placed and routed again.
