# Eighteenth full place and route of trg_top: lane receivers and the reader's loads

This run was made with `make -k pnr` from a clean clone of commit df18309,
without `--timing-allow-fail`, four seeds side by side, followed by `make
cdc-check`. nextpnr took 1,527-3,133 s a seed (seed 3 shared the machine
with two other runs). It holds the changes that followed the seventeenth
run in the match, hit and top-level units; the SRAM, out and register
changes of the same round were not yet in.

## Results

Every seed routes and exits 1; no hold violation; `make cdc-check` passes
on all four seeds.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | 61.7 | 78.6 | **82.8** | 78.7 |
| out (`dom_clk[1]`) | 120 | **131.0** | **120.9** | **126.8** | 118.2 |
| sram | 120 | **128.9** | 119.1 | 109.4 | 119.0 |
| hitl (`dom_clk[3]`) | 120 | **122.7** | 105.7 | 115.2 | 116.9 |
| hitr (`dom_clk[4]`) | 120 | **127.5** | **134.9** | **134.0** | **126.2** |
| trk (`dom_clk[5]`) | 120 | **130.1** | **150.0** | **138.1** | **139.6** |
| eth | 125 | 123.3 | 115.9 | 122.0 | 120.8 |
| eth_rx | 125 | 115.2 | **133.4** | **129.5** | **139.0** |

The receivers' changes took hitr above its clock on every seed and hitl on
seed 1 (97.3 MHz there in the seventeenth run). Seed 4 misses five clocks
by 0.07 to 0.28 ns each.

Seed 1's match clock fails in one return merge's arbiter. Its pointer mask,
written as an OR per position, had become a ripple of eight LUTs spread
over the die (-3.70 ns):

```
$glbnet$clk_match  slack -3.702 ns  matching.xbar -> matching.xbar
    0.460 +0.460  matching.xbar.ret_grant_q_TRELLIS_FF_Q_111/Q
    1.832 +1.372  matching.xbar.g_merge[0].bank_arb.upto_LUT4_Z_6/D
    ...
   16.202 +2.150  matching.xbar.g_merge[0].bank_arb.served_TRELLIS_FF_Q_11/CE
```

Seeds 1 and 4 also fail on the match count's net into the builder's queue
(2.6-3.0 ns to its carry chain, -0.64 and -0.20 ns).

## Fix that followed

The arbiter's mask is formed as `winner | (winner - 1)` in a carry chain,
and the builder reads its own kept copy of the match count (commit
5d8e386).
