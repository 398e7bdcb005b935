# Out-of-context timing of the hit path

One region bank (`hit_bank`, with its writer, reader and four block RAMs) and
one lane receiver (`hit_lane_rx`, gearbox to FIFO entry) were timed alone, each
against a clock about a third faster than its own: 107 MHz for the bank (match
clock 80 MHz) and 160 MHz for the receiver (link clock 120 MHz). The runs are
`make hit-ooc`, which does:

```
python3 syn/cells_stub.py sim/cells/files.f build/hit_ooc/cells_stub.sv
yosys -p "read_slang build/hit_ooc/cells_stub.sv rtl/pkg/trg_pkg.sv rtl/hit/hit_pkg.sv \
  rtl/hit/hit_ebr512x36.sv rtl/hit/hit_bank.sv --top hit_bank; synth_ecp5 -nowidelut -top hit_bank -json bank.json"
yosys -p "read_slang rtl/pkg/trg_pkg.sv rtl/hit/hit_pkg.sv rtl/hit/hit_dec_lookup.sv \
  rtl/hit/hit_dec_check.sv rtl/hit/hit_lane_rx.sv --top hit_lane_rx; synth_ecp5 -nowidelut -top hit_lane_rx -json lane.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed 3 --freq 107 --json bank.json
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed 1 --freq 160 --json lane.json
```

Tools: yosys 0.69, nextpnr-ecp5 0.11.

## Result

| Block | Target | Fmax (routed) | Seed | LUT4 (yosys) | nextpnr COMB | FF | Distributed RAM | EBR |
|---|---|---|---|---|---|---|---|---|
| Region bank | 107 MHz | 136.00 MHz | 3 | 695 + 50 CCU2C | 1409 | 322 | 96 DPR16X4 (96 RAMW) | 4 PDPW16KD |
| Lane receiver | 160 MHz | 167.48 MHz | 1 | 589 + 66 CCU2C | 811 | 364 | 0 | 0 |

```
bank: Info: Max frequency for clock 'clk': 136.00 MHz (PASS at 107.00 MHz)
lane: Info: Max frequency for clock 'clk': 167.48 MHz (PASS at 160.00 MHz)
```

The bank's worst path runs from the command decoder's completion point through
the distance subtraction to the enable of the sweep counter (7.35 ns). The
receiver's worst path is the 8b/10b lookup (5.97 ns), and its margin is small,
so a change to its word checks should be timed again.

The status RAM is the bulk of the bank: 256 entries of 11 bits with two read
ports (writer and reader) are 96 DPR16X4 cells and about 360 LUT4 of read
multiplexers by our estimate, since `-nowidelut` keeps the 16-to-1 selects in plain LUT4s.
Sixteen banks come to about 11,000 LUT4 and 1,536 DPR16X4, far above the
4,800 LUTs estimated for the banks.

The whole `hit_path` (sixteen lanes) was synthesized once with the same yosys
command and the `-f` file lists: 22,756 LUT4, 2,747 CCU2C, 14,780 FF, 1,536
DPR16X4, 16 DP16KD (the lane FIFOs, one each) and 64 PDPW16KD. It was not
placed.

## How we got there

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

The static placer loops on the bank with some seeds: its block-RAM overlap
stays at 25 % for tens of thousands of iterations. On the step-2 netlist the
first `make hit-ooc` and seed 2 looped and were killed, while seed 1 finished in
a few minutes. On the final netlist seed 1 looped until the 20-minute bound of the make
target, seeds 2 and 4 were still placing after seven minutes and were stopped,
and seed 3 finished in about four minutes. The make target fixes
seed 3 for the bank and seed 1 for the receiver and bounds each run with
`timeout 900`, so a loop shows as a failed target, not a pass. The cause was
not found.

Only one seed was routed for each final figure. Hold was not examined. In the
full design the offset table and walk table of each lane have their write
ports tied off, so synthesis of `hit_path` folds them into constants and the
sixteen offset EBRs do not appear until the register bus drives those ports.
The lane FIFOs map to one DP16KD each (16 in the `hit_path` synthesis).
