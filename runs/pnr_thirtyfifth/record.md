# Thirty-fifth full place and route of trg_top: hitl met on every seed, match and sram miss

`make -k pnr cdc-check` from a clean clone at the content of a827556, four
seeds side by side without `--timing-allow-fail`, on a machine shared with
unit simulations and out-of-context runs (3,799-4,297 s a seed). Before it,
the thirty-fourth run's netlist was placed and routed again at 4575770 on
this machine and gave the same figures on every seed as that run's record.

Since the thirty-fourth run (the near paths of that rerun, read with the
endpoint analysis):

- the counter bank's visit choice no longer reads the domain reset (the eth
  reset had reached the MAC counters' pick through a LUT 45 tiles away);
- the match register block registers its access where it arrives (the
  bus's copy of the address had reached the settings' enables through the
  builder's register decode in 12.6 ns on seed 1);
- the SRAM CRC register's step over a zero word is a 16 by 16 tap matrix
  (abc had built it nine LUTs deep);
- the record buffer's write side runs on the buffer's own copy of the match
  reset (the domain's reset flip-flop sat at X6, 95 columns from its load);
- lanes 5 and 4 have their fronts on row 46 beside their backs, near their
  pins at tile row 35 (lane 4's receiver had set hitl's worst path on seeds
  1 to 3).

## Results

No hold violation on any seed; `cdc-check` passes on all four seeds (4
reports, 0 failures); 65,995 logic cells of 83,640. The flip-flop repair
moved 6,036, 6,022, 6,097 and 5,674 flip-flops.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | **82.4** | 79.4 | 77.5 | 74.4 |
| out (`dom_clk[1]`) | 120 | **125.7** | **126.2** | **124.6** | **122.5** |
| sram | 120 | 115.7 | 115.2 | **127.4** | **127.8** |
| hitl (`dom_clk[3]`) | 120 | **139.4** | **131.0** | **125.9** | **141.0** |
| hitr (`dom_clk[4]`) | 120 | **135.1** | **139.0** | **132.5** | **136.6** |
| trk (`dom_clk[5]`) | 120 | **129.9** | **145.0** | **126.4** | **132.7** |
| eth | 125 | **138.8** | **136.1** | **130.2** | **136.8** |
| eth_rx | 125 | **163.6** | **161.7** | **137.7** | **145.1** |

hitl, eth and eth_rx now pass on all four seeds (hitl 116.9-130.3 MHz in
the thirty-fourth run). No seed meets every clock.

The misses (from `endpoints.md` of each seed):

- sram, seed 1 (-0.31 ns, 10 endpoints): the controller's reset copy
  reaches the write decision over 4.66 ns and the command address 2.98 ns
  further, as on seed 3 of the thirty-third run.
- sram, seed 2 (-0.35 ns, 12 endpoints): the record buffer's block RAM
  output (5.05 ns from the clock without its output register) into
  `out_data` 3.64 ns away.
- match, seeds 2 and 4 (-0.09 and -0.04 ns): the match register block's
  registered address through its decode (five LUTs) into the enables of the
  settings, 5.5-6.3 ns away by the units they drive.
- match, seeds 3 and 4 (-0.41 and -0.42 ns, 16 endpoints): the left link
  guard's realignment count, whose saturating enable is formed from the
  state, the timer and the request and crosses 4.6-4.8 ns to the count by
  the register block.
- match, seed 4 (-0.95 ns, 2 endpoints): the builder's take, formed with
  the queue's logic, into a far bank's done flag over 6.5 ns.
- match, seed 3 (-0.01 ns): lane 14's bank, a chain of eleven LUTs into an
  operation register's reset.

```
seed 3  clk_match  slack -0.406 ns  hitl_guard -> hitl_guard
    0.460 +0.460  hitl_guard.realigns_TRELLIS_FF_Q_5/Q
    2.414 +1.954  (two LUTs)
    7.245 +4.831  hitl_guard.div_rst_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_C/D
    9.973 +2.728  (one LUT)
   12.906 +2.933  hitl_guard.realigns_TRELLIS_FF_Q_8/CE
```

## Fix that followed

The settings of the match register block are written a cycle after the
access from a registered one-hot select; the link guard counts completed
realignments a cycle later from a registered pulse and a registered
saturation flag; the SRAM write slot reads a reset copy of its own. The
builder's banks were first made to start a cycle after the take from a
registered pulse: that changed a flag of one record in `r_stall` (a
header judged against the reuse age a cycle later), so it was undone and
the reader's path stays open. The record buffer's output path and lane
14's bank chain were not changed.
