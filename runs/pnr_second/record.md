# Second full place and route of trg_top

This run was the first through the make flow itself (`make -k pnr bitstream PNR_ALLOW_FAIL=1`), on the RTL as it stood at 08:20 UTC. It was exploratory like the first (`--timing-allow-fail` on) and had two aims: to see the units' first timing fixes in the full design, and to check that the bitstream packs now that the SRAM address and ADV/LD pins on bank 8 no longer use output registers. The DCCA on the 40 MHz reference came later and is not in this run.

## Results

Synthesis took 451 s and gave 64,450 LUT equivalents (45,029 LUT4, 7,965 carry cells, 1,744 LUT RAMs), 32,829 flip-flops, 80 block RAMs and 24 multipliers. nextpnr packed 76,969 of 83,640 logic cells (92 %).

Seed 2 finished first, after 3,304 s and 2.5 GB, and seed 1 after 3,984 s. ecppack packed the seed 2 configuration into a 1.54 MB bitstream, so the bank 8 fix works on the full design. Seeds 3 and 4 were still routing when this record was written, and the `bitstream` target waits for all four.

| Clock | Target (MHz) | First run, seed 1 | First run, seed 2 | This run, seed 1 | This run, seed 2 |
|---|---|---|---|---|---|
| match | 80 | 57.7 | 60.3 | 63.1 | 63.5 |
| hitl | 120 | 76.8 | 76.5 | 100.5 | 107.0 |
| hitr | 120 | 78.2 | 78.4 | 95.1 | 101.5 |
| trk | 120 | 114.0 | 110.5 | 137.5 | 122.7 |
| out | 120 | 98.8 | 103.6 | 120.05 | 112.4 |
| sram | 120 | 281.2 | 286.3 | 312.5 | 335.4 |
| aux | 25 | 194.9 | 203.0 | 208.1 | 196.2 |
| crossing reference | 40 | 658.3 | 654.0 | 644.8 | 608.3 |

The worst paths of seed 2:

```
match  15.75 ns  matching.now -> matching.credits
hitr    9.85 ns  hits.g_lane[9].fifo.sync_rgray.stage -> hits.g_lane[9].receiver.complete
hitl    9.34 ns  hits.g_lane[1].fifo.sync_rgray.stage -> hits.g_lane[1].receiver.code_streak
out     8.90 ns  output_path.slots.entry_prim -> output_path.slots.crc_prim
trk     8.15 ns  output_path.assemble.rst -> output_path.elastic.wbin
```

The match clock is still 21 % short and the logic still fills 92 % of the device, so the causes of the first run stand. `seed1_report.json` and `seed2_report.json` are nextpnr's reports, and `seed2_placement.png` shows the placement of seed 2.

## Not checked

Seeds 3 and 4 had not finished, so the release rule (the first seed and one other) was not judged, and the `bitstream` target had not run. Hold is not analysed by nextpnr-ecp5.
