# Thirty-fourth full place and route of trg_top: release run of make full at 4575770

`make -k -j5 full` from a clean clone of 4575770, 3,027 s in all, four seeds
side by side without `--timing-allow-fail` (2,183-2,628 s a seed). Since
the thirty-third run: the SRAM writer's reduced-header data select reads
its own inverted copy of the fit judgement.

## Results

Seed 4 meets every clock; the committed seed 1 does not, so the release
rule is not met. No hold violation on any seed; `cdc-check` passes on all
four seeds (4 reports, 0 failures). The flip-flop repair moved 6,100,
6,692, 5,881 and 6,341 flip-flops.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | 79.6 | 79.6 | **81.4** | **87.3** |
| out (`dom_clk[1]`) | 120 | **129.4** | **137.3** | **124.8** | **131.7** |
| sram | 120 | 119.98 | **121.0** | **127.1** | **123.9** |
| hitl (`dom_clk[3]`) | 120 | **124.3** | 116.9 | **130.3** | **122.0** |
| hitr (`dom_clk[4]`) | 120 | **137.6** | **137.2** | **138.4** | **130.5** |
| trk (`dom_clk[5]`) | 120 | **146.6** | **124.9** | **136.5** | **140.8** |
| eth | 125 | 124.8 | **138.4** | 122.8 | **136.7** |
| eth_rx | 125 | **141.9** | **148.8** | **146.1** | **154.9** |

Seed 1 misses three clocks by small margins: match by 0.07 ns (two
endpoints, register bus address into the match register block), eth by
0.015 ns (one endpoint) and sram by 0.002 ns (one endpoint, the CRC step).
Seed 3 misses only eth, by 0.15 ns on three endpoints:

```
seed 3  clk_eth  slack -0.145 ns  aux_registers.g_domain[*] -> mac.counters
    0.46   aux_registers.g_domain[6].sync_rst.arst_TRELLIS_FF_Q/Q   (X65/Y39)
    4.86   +4.40  board status bit 13 to a LUT at X20/Y2
    6.79   +1.72  mac.counters.choice_valid to X49/Y2
    8.15          mac.counters.pick_hot_TRELLIS_FF_Q_6/LSR
```

The status bit of a domain reset goes through a LUT placed 45 tiles from
both its input and its loads; the repair moves flip-flops only. Seed 2
misses hitl by 0.22 ns (ten endpoints in the left lanes) and match by
0.06 ns (the match reset copy into the builder's assembly). eth_rx, which
seed 4 missed by 1.31 ns in the thirty-third run, passes on every seed;
sram passes on three.

Compared with the thirty-third run (17c5619), whose committed seed met
every clock, the one logic change moved every seed's placement, and the
committed seed now misses by 0.002 to 0.07 ns: run-to-run variation is
still of the size of these margins.

## The rest of make full

| Target | Result |
|---|---|
| `tb-full`, `tb-selftest`, `tb-4state` | pass |
| `tb-cov` | 92.1 % of the RTL's lines (3,687 of 4,005) |
| `rate-run`, `readout-rate` | pass (`rate_run`: 1,681 primitives and 8 timed out at 32..32; `rate_readout`; `rate_stall`: 2,199 records) |
| `netlist-smoke`, `netlist-planted` | pass (535 s), the inverted CRC LUT caught |
| `model`, `physics` | pass (6 s and under 1 s; the seeded bugs caught) |
| `cdc-check` | pass on all four seeds |
| `hit-ooc`, `match-ooc`, `evb-ooc`, `eth-ooc`, `out-ooc`, `regs-ooc` | pass (xbar and engine 3 of 3 seeds at 107 MHz) |
| `sram-ooc` | fails: 153.4 and 159.0 MHz of 160 (read-gap decision and CRC step; the rewind decision passed at 9bb6756 with 166.6 and 168.9) |
| `pnr`, `bitstream` | fail: the committed seed misses three clocks |

## Not done

No further run was made. The domain-reset status LUT of the eth misses,
lane 4's receiver (still the hitl miss of seeds 2 and 3 in runs 33 and
34), the SRAM controller's issue path on seed 3 of run 33 and the receive
MAC's spread are the causes left. The out-of-context targets do not use
the flip-flop repair.
