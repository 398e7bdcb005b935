# Fifth full place and route of trg_top

This run was made at commit 4709c9b from a clean export, with
`make -k pnr bitstream PNR_ALLOW_FAIL=1`, so it is exploratory like the runs
before it. It differs from the fourth only in the FIFO's full flag, which now
compares both candidates from registered pointers instead of passing the
write enable through the pointer adder.

## Results

| Clock | Target (MHz) | Fourth run, seeds 1-4 | This run, seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| match | 80 | 73.1-78.8 | 78.0 | 75.7 | 74.4 | 74.2 |
| hitl | 120 | 95.9-102.7 | 103.3 | 107.8 | 100.0 | 108.4 |
| hitr | 120 | 90.0-110.0 | 106.3 | 104.7 | 101.7 | 109.9 |
| trk | 120 | 77.4-88.2 | 98.6 | 91.5 | 100.0 | 106.8 |
| out | 120 | 104.2-129.5 | 120.1 | 120.6 | 128.7 | 124.8 |
| sram | 120 | 306-354 | 306.8 | 317.1 | 330.4 | 342.4 |

Each seed took 26 to 27 minutes and 1.9 GB. The out clock now meets 120 MHz
on every seed, and the track clock gained 12 to 19 MHz. The bitstream of seed 1
packs. `summary.md` is the table of `pnr/summary.py` and `seed1_placement.png`
shows seed 1.

## Causes that remain

The link and track clocks' worst paths now start at their domains' reset
flip-flops (`hitr_rst`, the track assembler's reset), which drive synchronous
resets across many lanes with 7.8 to 9.4 ns of routing and 1.5 to 1.7 ns of
logic. The match clock's worst path starts at an engine's state register and
has 9.5 to 9.9 ns of routing. The net names along these paths are the ones
yosys kept after merging logic, so several of them name other units and
cannot be read as the path's real hierarchy. The next fixes are a reset tree
with a registered copy per lane and per engine (which needs an attribute or
structure that keeps yosys from merging the copies) and a look at the match
path's cells by location.

## Not checked

Hold is not analysed by nextpnr-ecp5. The registered result grant of commit
649ea8c is not in this run.
