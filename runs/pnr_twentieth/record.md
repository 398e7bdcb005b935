# Twentieth full place and route of trg_top: arbiter masks and the builder's count copy

This run was made with `make -k pnr` from a clean clone of commit 5d8e386,
without `--timing-allow-fail`, four seeds side by side, followed by `make
cdc-check`. nextpnr took 1,677-1,793 s a seed. Against the nineteenth run
it forms the round-robin pointer masks in carry chains, gives the builder
its own kept copy of the match count, and starts the reader's bank slices a
cycle after the take. That last change was withdrawn after this run (the
top-level case `r_stall` failed with it), so the figures below are for a
design that was not kept.

## Results

Every seed routes and exits 1; no hold violation; `make cdc-check` passes
on all four seeds.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | **80.0** | 79.9 | **82.8** | **80.2** |
| out (`dom_clk[1]`) | 120 | **121.7** | **134.9** | **129.1** | **125.7** |
| sram | 120 | 119.3 | **123.1** | 110.9 | 114.9 |
| hitl (`dom_clk[3]`) | 120 | 111.7 | 114.9 | 117.6 | 116.5 |
| hitr (`dom_clk[4]`) | 120 | **124.5** | **123.6** | **132.9** | **122.4** |
| trk (`dom_clk[5]`) | 120 | **144.6** | **143.9** | **133.4** | **146.1** |
| eth | 125 | **126.2** | **131.5** | **133.6** | **130.4** |
| eth_rx | 125 | 116.7 | 112.0 | 122.8 | **128.4** |

Failing endpoints: seed 1 sram 3 (-0.05 ns), hitl 14 (-0.62), eth_rx 7
(-0.57); seed 2 match 1 (-0.02), hitl 1 (-0.37), eth_rx 15 (-0.93); seed 3
sram 10 (-0.68), hitl 4 (-0.17), eth_rx 2 (-0.15); seed 4 sram 11 (-0.37),
hitl 3 (-0.26). The match, out, hitr, track and eth clocks are met on
seeds 1 and 4.

The hitl paths still end at the lane receiver's entry data, now through
the synchronous reset that zeroes the data fields of an entry that is not
a hit (seed 1, lane 5):

```
$glbnet$dom_clk[3]  slack -0.618 ns  hits.g_lane[*] -> hits.g_lane[*]
    0.460 +0.460  hits.g_lane[5].receiver.chk_kind_TRELLIS_FF_Q_1/Q
    ...
    4.897 +0.208  hits.g_lane[5].receiver.fifo_data_TRELLIS_FF_Q_1_LSR_LUT4_Z/F
    8.594 +3.697  hits.g_lane[5].receiver.fifo_data_TRELLIS_FF_Q_11/LSR
```

Synthesis merged the shallow select with the parser's own logic, so it is
five LUTs deep again, and its reset net to the twenty data flip-flops is
3.7 ns long. The sram paths run from the sram domain reset through the
register bridge's strobe into the controller's access flags (-0.37 ns) and
from the read word into the sender (-0.29 ns); the eth_rx paths through the
receiver's byte checks.

## Fix that followed

The reader's slices form their own copy of the take a cycle ahead, so
reads keep their timing, and the receiver's request words load from
enables decided a byte ahead (commit c2894e0, the twenty-first run).
