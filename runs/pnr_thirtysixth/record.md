# Thirty-sixth full place and route of trg_top: release run of make full at 5f6e906

`make -k -j5 full` from a clean clone of 5f6e906 (5,928 s in all, the four
seeds 3,872-4,805 s each beside the simulation targets), without
`--timing-allow-fail`. Since the thirty-fifth run: the match register
block writes its settings a cycle after the access from a registered
one-hot select, the link guards count realignments from a registered pulse
and saturation flag, the SRAM write slot reads a reset copy of its own, and
the SRAM sender's read room register also holds that no rewind waits
(5da40e8).

## Results

No hold violation on any seed; `cdc-check` passes on all four seeds (4
reports, 0 failures); 65,969 logic cells of 83,640. The flip-flop repair
moved 7,713, 5,869, 5,745 and 6,318 flip-flops.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | **85.7** | **84.6** | 79.3 | 76.1 |
| out (`dom_clk[1]`) | 120 | **132.9** | **127.7** | 118.7 | **132.3** |
| sram | 120 | **129.0** | **133.5** | **123.5** | **136.6** |
| hitl (`dom_clk[3]`) | 120 | **141.0** | **132.4** | **128.0** | **129.6** |
| hitr (`dom_clk[4]`) | 120 | **133.9** | **130.2** | **134.1** | **121.0** |
| trk (`dom_clk[5]`) | 120 | 115.1 | 118.3 | **131.1** | **137.1** |
| eth | 125 | **130.5** | **127.6** | **136.4** | **135.2** |
| eth_rx | 125 | **126.5** | **142.8** | **132.6** | **135.6** |

sram now passes on every seed (115.2-127.8 MHz in the thirty-fifth run), and
the committed seed's match has 0.83 ns of slack. No seed meets every clock,
so the release rule is not met; seeds 1 and 2 each miss one clock.

The misses (from `endpoints.md` of each seed):

- trk, seed 1 (-0.35 ns, one endpoint): the out path's `write_hold` into
  the track elastic buffer's write decision, two nets of 3.7 and 2.8 ns.
- trk, seed 2 (-0.13 ns, one endpoint): the track assembler's
  `same_sequence` compare, a chain of eight LUTs into `aligned`.
- match, seed 4 (-0.64 ns, 4 endpoints): the builder's take into the far
  banks' done flags (6.1 ns), the path of seed 4 of the thirty-fifth run.
- match and out, seed 3 (79.3 and 118.7 MHz).

```
seed 1  dom_clk[5]  slack -0.353 ns  output_path -> output_path.elastic
    0.460 +0.460  output_path.write_hold_TRELLIS_FF_Q_1/Q
    1.634 +1.174  (two LUTs)
    5.352 +3.718  output_path.elastic.do_write_LUT4_Z/C
    8.355 +3.003  output_path.elastic.do_write_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z/B
    8.685 +0.330  output_path.elastic.do_write_LUT4_Z_D_TRELLIS_FF_Q/DI
```

## Other targets of the run

Every other target of `make full` passes: `sram-ooc` now meets 160 MHz on
both seeds (163.1 and 163.5 MHz), the builder alone 107.2 and 108.0 MHz of
107, the match register block 136.8 and 132.2 MHz of 107; coverage 91.9 %
(3,706 of 4,033 lines); `rate_stall` receives 2,185 records, each equal to
the model's (918 duplicates dropped); the netlist smoke test passes
(1,020 s). `pnr` and `bitstream` fail because no seed meets every clock.

## Not done

No fix has followed yet. The paths left are the track elastic
buffer's write decision and the track assembler's compare (trk), and the
builder's take, whose sixteen bank loads need per-bank copies of the
take's inputs, since starting the banks a cycle later changed a record flag
in `r_stall` (thirty-fifth run's record).
