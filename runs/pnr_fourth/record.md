# Fourth full place and route of trg_top

This run was made at commit 178be53 from a clean export of that commit, with
`make -k pnr bitstream PNR_ALLOW_FAIL=1`. It was exploratory: `--timing-allow-fail`
was on so that every seed reported in full, so it cannot release anything. It
is the first run with the banks' status in block RAM and the window-compare
residual cut, and the first in which the whole main path passes every
top-level case bit for bit.

## Results

Synthesis took 419 s and gave 35,656 LUT4, 7,486 carry cells and 208 LUT RAMs
(about 51,000 LUT equivalents), 33,188 flip-flops, 112 block RAMs and 24
multipliers. nextpnr packed 57,970 of 83,640 logic cells (69 %, against 92 % in
the second run). Each seed took 25 to 30 minutes and 1.9 GB, and ecppack
packed seed 1 into a 1.4 MB bitstream. `summary.md` is the table of
`pnr/summary.py`, and `seed1_placement.png` shows seed 1.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | 78.8 | 73.1 | 78.3 | 75.8 |
| hitl | 120 | 96.9 | 102.7 | 96.1 | 95.9 |
| hitr | 120 | 102.3 | 110.0 | 90.0 | 107.6 |
| trk | 120 | 84.7 | 77.4 | 78.6 | 88.2 |
| out | 120 | 106.8 | 106.4 | 104.2 | 129.5 |
| sram | 120 | 306.6 | 314.3 | 353.7 | 340.9 |
| aux | 25 | 273.1 | 289.1 | 272.8 | 248.3 |
| crossing reference | 40 | 644.3 | 618.0 | 644.3 | 642.7 |

No clock but sram, aux and the reference meets its target on any seed.

## Causes

The worst link, track and out paths all ended in a lane FIFO, the track
buffer or the job FIFO. The FIFO's full flag had been registered in the run
before this one, but from the next write pointer, so the writer's enable and
reset reached the flag through the pointer adder and gray code:

```
trk  10.86 ns (run 3)  output_path.assemble.rst -> elastic.wr_side_rst -> wbin_next (carry) -> wgray -> full
out   9.40 ns seed 2   out_copy.bx_valid -> out_rst -> job_fifo.wr_en -> wbin_next -> wgray -> full
hitl  9.73 ns seed 2   hits.g_lane[7].fifo.sync_rd_rst -> receiver -> fifo.wbin_next (carry) -> ...
```

The match clock had two causes. On seed 2 the path ran from an engine's state
through the round-robin result arbiter's carry chain to its pointer, 13.7 ns
with 10.7 ns of routing, because the eight engines are spread over the die.
On seed 1 it was the match reset, one flip-flop driving the synchronous reset
of the whole domain across the die (1.6 ns logic, 11.1 ns routing).

## Fixes that followed

| Commit | Change |
|---|---|
| 4709c9b | the FIFO compares both candidates for its next full flag from registered pointers, and the write only selects one |
| 649ea8c | engines ask for the result arbiter a cycle early from registers only, and the grant is registered; a result still leaves in the same cycle |

The match reset's fanout was not changed: a registered copy per unit was
merged back into one flip-flop by yosys, and there was no time to find an
attribute that keeps them apart.

## Clock crossings

nextpnr lists the routed delay of every path between clocks (seed 1). The
crossings between outputs of the lower-left PLL that the crossing-phase logic
times as synchronous were 0.90 to 1.45 ns (match to sram, sram to match, out to
sram, sram falling edge to out), against budgets of 4.17 ns and more. The
longest paths between unrelated clocks were match to hitr 11.96 ns, match to
out 11.39 ns and track to out 8.13 ns. They enter gray-code FIFOs, synchronizers
and asynchronously asserted resets, whose correctness does not depend on the
delay, except the FIFOs' data, which is read at least two destination cycles
after it is written. These were compared by hand, not by a script.

## Not checked

Hold is not analysed by nextpnr-ecp5. The bitstream was not loaded into a
device.
