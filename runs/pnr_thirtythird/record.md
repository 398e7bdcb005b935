# Thirty-third full place and route of trg_top: the committed seed meets every clock

`make -k pnr cdc-check` from a clean clone of 17c5619, four seeds side by
side without `--timing-allow-fail` (1,802-2,181 s a seed, 2,560 s in all).
Since the thirty-second run: the bank loads its tail fields at every
decode, and the dispatcher keeps the engines' job regions and the
crossbar's post in two kept copies.

## Results

No hold violation on any seed; `cdc-check` passes on all four seeds (4
reports, 0 failures); 65,939 logic cells of 83,640. The flip-flop repair
moved 6,607, 6,369, 6,626 and 6,399 flip-flops.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | **81.4** | **83.3** | **84.0** | **83.9** |
| out (`dom_clk[1]`) | 120 | **124.1** | **128.3** | **131.4** | **124.7** |
| sram | 120 | **125.1** | 117.2 | 114.1 | 117.6 |
| hitl (`dom_clk[3]`) | 120 | **130.0** | 119.0 | 116.1 | **137.7** |
| hitr (`dom_clk[4]`) | 120 | **140.6** | **142.6** | **137.2** | **137.7** |
| trk (`dom_clk[5]`) | 120 | **131.3** | **134.1** | **134.6** | 119.0 |
| eth | 125 | **138.4** | **132.0** | **136.0** | 122.4 |
| eth_rx | 125 | **136.7** | **135.8** | **126.8** | 107.4 |

The committed seed 1 meets every clock, the first time on the whole board.
No other seed does, so the release rule is not met. match now passes on all
four seeds (the bank's tail enables no longer appear).

The misses of the other seeds:

- sram, seeds 2 and 4 (-0.20 and -0.17 ns, one endpoint each): the writer's
  fit judgement (`fits_full`, beside the writer at X117/Y12) reaches the
  reduced header's data select in front of the CRC part at Y59-63 over a
  3.3-3.6 ns net.
- sram, seed 3 (-0.43 ns, 17 endpoints): the controller's reset copy at
  X95/Y4 reaches the issue decision at X118/Y62 (4.56 ns), which reaches the
  command address at Y15 (3.21 ns); the controller's head logic sits by the
  builder and its command register by the pins.
- hitl, seeds 2 and 3 (-0.07 and -0.28 ns): lane 4's receiver again, with
  a few check-stage flip-flops at Y41-44 and the parser at Y7-18.
- eth_rx, seed 4 (-1.31 ns, 5 endpoints): the receive MAC's frame checks
  spread from X49 to X92 (three nets of 2.0-3.4 ns).

```
seed 3  clk_sram  slack -0.434 ns
    0.460 +0.460  event_buffer.reset_stage_TRELLIS_FF_Q/Q
    5.020 +4.560  event_buffer.issue_write_LUT4_Z/D
    8.437 +3.209  event_buffer.issue_write_LUT4_D_Z_LUT4_Z_3/D
    8.767 +0.122  event_buffer.cmd_addr_TRELLIS_FF_Q_10/DI
```

## Fix that followed

4575770: the reduced header's data select reads a kept copy of the
judgement of its own, stored inverted so that synthesis cannot merge it
with the judgement (a simulation check compares them in every cycle and
fires on a planted copy). The issue path of seed 3, lane 4's receiver and
the receive MAC were not changed.
