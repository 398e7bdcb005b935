# Forty-second place and route of trg_top: make pnr at 83fd12b, stopped with seeds 1 and 3 finished

`make -k -j5 pnr` from a clean clone of 83fd12b, without
`--timing-allow-fail`, beside a CI run for its first 33 minutes. Since the
forty-first run: the SRAM controller takes the record port into a register
stage of its own and gives the acknowledgement decode a reset copy, and the
dispatcher keeps each engine's next generation. Seeds 1 and 3 finished
(4,680 and 4,787 s); seeds 2 and 4 were still routing when the run was
stopped to land, so they have no figures.

## Results

No hold violation on seeds 1 and 3.

| Clock | Target (MHz) | Seed 1 | Seed 3 |
|---|---|---|---|
| match | 80 | 79.6 | **80.5** |
| out (`dom_clk[1]`) | 120 | **128.1** | **134.5** |
| sram | 120 | **123.9** | 98.8 |
| hitl (`dom_clk[3]`) | 120 | **121.5** | **128.9** |
| hitr (`dom_clk[4]`) | 120 | **126.9** | **135.0** |
| trk (`dom_clk[5]`) | 120 | **131.1** | **146.2** |
| eth | 125 | **133.4** | **140.7** |
| eth_rx | 125 | **133.7** | **145.2** |

The committed seed misses only match, by 0.057 ns on one endpoint; seed 3
misses only sram. The release rule is not met.

- match, seed 1 (-0.06 ns, one endpoint): the builder's copy of the
  crossing count over 2.6 ns into the queue's visit test, a carry chain and
  three LUTs into `visit_good`.
- sram, seed 3 (-1.79 ns, 57 endpoints): the new port stage's ready, a gate
  of `skid_valid` and `port_valid`, over 3.3 ns to the record buffer and
  through its output handshake over 2.6 and 2.2 ns into the enable of
  `out_data`. The record port's handshake still crosses the die in both
  directions in one cycle; a ready taken from a register (a two-entry port
  stage) would cut it.

```
seed 3  clk_sram  slack -1.787 ns  event_buffer -> builder.record_buffer
    0.460 +0.460  event_buffer.skid_valid_TRELLIS_FF_Q/Q
    3.758 +3.298  event_buffer.port_valid_LUT4_C/D
    4.593 ...     builder.record_buffer.rec_ready_LUT4_Z/F
    7.942 ...     builder.record_buffer.to_out_LUT4_Z/F
   10.120 +2.178  builder.record_buffer.out_data_TRELLIS_FF_Q/CE
```

## Not done

Seeds 2 and 4, `cdc-check` and the bitstream were not run to the end. No
fix has followed. The picture is seed 1's placement.
