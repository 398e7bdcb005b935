# Sixth full place and route of trg_top

This run was made at commit 7310921 from a clean export, with
`make -k pnr bitstream PNR_ALLOW_FAIL=1`, so it is exploratory. Against the
fifth run it adds the registered result grant of the matching path (commit
649ea8c) and the declaration fix that followed it.

## Results

Synthesis took 434 s and gave 36,009 LUT4, 7,568 carry cells, 33,523
flip-flops, 112 block RAMs and 24 multipliers; nextpnr packed 58,575 of
83,640 logic cells (70 %). Each seed took 24 to 27 minutes and 2.0 GB, and the
bitstream of seed 1 packs.

| Clock | Target (MHz) | Fifth run, seeds 1-4 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| match | 80 | 74.2-78.0 | 74.0 | 90.2 | 75.7 | 76.5 |
| hitl | 120 | 100.0-108.4 | 114.4 | 116.1 | 118.8 | 108.2 |
| hitr | 120 | 101.7-109.9 | 113.4 | 110.6 | 114.5 | 115.5 |
| trk | 120 | 91.5-106.8 | 94.5 | 93.6 | 94.8 | 96.6 |
| out | 120 | 120.1-128.7 | 130.2 | 137.4 | 132.3 | 138.9 |
| sram | 120 | 306-342 | 262.9 | 256.4 | 266.4 | 258.4 |

The match clock meets 80 MHz on seed 2 only, and the out clock on every seed.
No seed meets every clock. `summary.md` is the table of `pnr/summary.py` and
`seed2_placement.png` shows seed 2.

## Cause

On seeds 1 and 3 the match clock's worst path is the match reset: the
`settle` counter's flip-flop drives the synchronous reset of the whole domain,
1.5 ns of logic and 11.7 to 12.0 ns of routing. The result arbiter no longer
appears. The track clock's worst path also starts at its domain's reset
flip-flop (1.5 ns logic, 9.1 ns routing). Both call for a reset tree, with a
registered copy per lane, bank and engine that yosys must be kept from
merging (`setattr -set keep 1` on the copies' flip-flops did that on a small
design). That is the next change and was not made in this session.

## Not checked

Hold is not analysed by nextpnr-ecp5. The bitstream was not loaded into a
device.
