# Fortieth full place and route of trg_top: make full at e3138b6, seed 3 meets every clock, the committed seed misses out and hitl

`make -k -j5 full` from a clean clone of e3138b6, without
`--timing-allow-fail`, on a machine shared with a CI run. (The
thirty-ninth, `make full` at 15f9df8, was stopped in synthesis to take the
queue change in.) Since the thirty-eighth run: the counter RAM gathers the
visited LFSR in two registered steps, the flip-flop repair pulls a
flip-flop fed straight by a block RAM to that block RAM, and the builder
queue's arrival wait is one carry chain deep after the crossing count.

This record was written when seeds 1, 3 and 4 had finished (3,711-3,974 s
each) and seed 2 was still routing; the run was stopped before seed
2 and the simulation targets of `make full` ended, so their results are not
recorded here.

## Results

No hold violation on seeds 1, 3 and 4.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | **83.2** | not finished | **83.1** | **84.5** |
| out (`dom_clk[1]`) | 120 | 113.6 | | **131.1** | 118.9 |
| sram | 120 | **127.2** | | **128.1** | 112.9 |
| hitl (`dom_clk[3]`) | 120 | 115.5 | | **122.2** | **126.8** |
| hitr (`dom_clk[4]`) | 120 | **133.5** | | **131.0** | **136.0** |
| trk (`dom_clk[5]`) | 120 | **146.5** | | **144.9** | **145.7** |
| eth | 125 | **135.3** | | **137.6** | **128.6** |
| eth_rx | 125 | **133.0** | | **147.9** | **130.8** |

match passes on the three finished seeds (the queue's arrival ages missed
it on three of four seeds of the thirty-eighth run). Seed 3 meets every
clock; the committed seed does not, so the release rule is not met.

The misses (from `endpoints.md` of each seed):

- out, seed 1 (-0.47 ns): the slot table's check, from an `arrived` flag
  through seven LUTs; seed 4 (-0.08 ns): the out path's `reserve` flag over
  a 5.5 ns net into the slot table's row reservation, four LUTs.
- hitl, seed 1 (-0.32 ns, 12 endpoints): the hitl link register block's
  read strobe over a 4.3 ns net into the counter RAMs' issue and the new
  ring next value, into the gathered LFSR groups.
- sram, seed 4 (-0.53 ns): the event buffer's input word over a 4.2 ns net
  into the fit compare's carry chain.

The flip-flop repair moved few of the flip-flops fed by a block RAM: 648 to
677 of them are left more than 8 tiles from their block RAM (802 on seed 3
before the first pass), because the slices beside the block RAM rows have
no free site that nextpnr's slice test accepts.

## Not done

No fix has followed yet. The counter RAM's new group registers
take the read strobe into their input (seed 1), which a registered issue
flag would remove; the slot table's check and the event buffer's fit
compare were not changed. The picture is seed 3's placement.
