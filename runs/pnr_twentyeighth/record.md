# Twenty-eighth full place and route of trg_top: register copies kept apart

`make -k -j5 full` from a clean clone of 04ffbb5, 1,794 s. Since the
twenty-seventh run: every `reg_copy` is kept apart from the register it
copies, the lane receiver registers its error decision with the word
checks, the timing block registers the marker offset and the accept age, and
the statistics scanner reads its last values through the block RAM's output
register.

## Results

No seed meets every clock. No hold violation on any seed, 66,009 logic cells
of 83,640.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | 75.4 | 78.2 | 78.7 | 74.9 |
| out (`dom_clk[1]`) | 120 | 119.7 | 115.8 | **120.5** | **124.4** |
| sram | 120 | **125.9** | **121.9** | **123.2** | 113.3 |
| hitl (`dom_clk[3]`) | 120 | 97.9 | 101.8 | 97.7 | **122.1** |
| hitr (`dom_clk[4]`) | 120 | **132.3** | 119.8 | **127.4** | **122.7** |
| trk (`dom_clk[5]`) | 120 | **128.7** | **134.6** | **130.4** | **143.6** |
| eth | 125 | **125.4** | **128.7** | 117.4 | **132.4** |
| eth_rx | 125 | **135.3** | **135.6** | 107.5 | 122.9 |

The timing block's offset paths and the receiver's error pulse are gone from
the lists. What misses now:

```
seed 4  clk_match  slack -0.844 ns  timing.builder_copy -> builder.queue (32 endpoints)
    0.460 +0.460  timing.builder_copy.copy_stage_TRELLIS_FF_Q_6/Q
    4.609 +4.149  builder.queue.ready_..._CCU2C_S1$CCU2_COMB1/A
seed 1  dom_clk[3]  slack -1.885 ns  hits.g_lane[4].receiver
    0.460 +0.460  chk_kind_TRELLIS_FF_Q_1/Q
    3.429 +2.969  chk_hit_order_LUT4_C_D_LUT4_Z_D_LUT4_Z/C
   10.217         fifo_data_TRELLIS_FF_Q_33/DI   (six LUTs, two nets of 1.7 ns)
seed 2  dom_clk[3]  slack -1.488 ns  hits.g_lane[7].receiver.sym_data -> CRC
```

The builder's copies of the count, now separate flip-flops, were placed
beside the count's next-value logic in the timing block and so reached the
accept queue over a 4.1 ns net (seeds 1, 3 and 4). The receiver's parser
case still lay between `chk_kind` and the entry kind bits.

The rest of `make full` passes except `out-ooc` (156.2 MHz of 160),
`regs-ooc` (163.35 MHz of 167, now the handler's data load enable) and
`sram-ooc` (150.1 and 152.5 MHz of 160, the SRAM pointers' reset sharing a
LUT with the high pointer's load enable); coverage 92.0 % (3,671 of 3,989
lines), netlist smoke test 406 s, `rate_run`, `rate_readout` and
`rate_stall` pass.

## Fix that followed

The parser's case became a function evaluated in the check stage (the
outcome of each word registered with its checks), and the builder reads the
match count itself again (8caad02). The out slots read their flags in two
steps, the handler loads the waiting count on every drain check, and the
SRAM ring clear is kept as a net of its own (81b957c).
