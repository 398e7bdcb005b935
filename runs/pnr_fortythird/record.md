# Forty-third place and route of trg_top: make pnr at 6222f89, stopped with seeds 1 to 3 finished

`make -k -j5 pnr` from a clean clone of 6222f89, without
`--timing-allow-fail`. The RTL is that of 83fd12b (the forty-second run);
the run was made to see seeds 2 and 4, which the forty-second run had not
finished. Seeds 1 to 3 finished (4,525, 4,904 and 4,711 s, beside other
runs); seed 4 was stopped while routing, because the fixes below had
already been committed and a run of them had started.

## Results

No hold violation on seeds 1 to 3.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| match | 80 | 79.6 | **83.8** | **80.5** |
| out (`dom_clk[1]`) | 120 | **128.1** | 117.3 | **134.5** |
| sram | 120 | **123.9** | 114.5 | 98.8 |
| hitl (`dom_clk[3]`) | 120 | **121.5** | **127.4** | **128.9** |
| hitr (`dom_clk[4]`) | 120 | **126.9** | **136.3** | **135.0** |
| trk (`dom_clk[5]`) | 120 | **131.1** | **142.7** | **146.2** |
| eth | 125 | **133.4** | **130.2** | **140.7** |
| eth_rx | 125 | **133.7** | **161.6** | **145.2** |

Seeds 1 and 3 give the forty-second run's figures again, to the 0.01 MHz,
so the flow is repeatable from the committed files. No seed meets every
clock.

- sram, seed 2 (-0.40 ns, 17 endpoints): the same path as seed 3's, the
  record port's ready from the SRAM controller's port stage into the record
  buffer's output handshake and on into the block RAM's read enable.
- out, seed 2 (-0.098 ns, one endpoint): the falling-edge sample of the
  track clock toggle (`fall_sample_n`) over a 3.47 ns net and an inverter
  into the rising-edge stage, a half-cycle path.

```
seed 2  clk_sram  slack -0.404 ns  event_buffer -> builder.record_buffer
    0.460 +0.460  event_buffer.skid_valid_TRELLIS_FF_Q/Q
    2.978 ...     event_buffer.port_valid_LUT4_C/F
    3.604 ...     builder.record_buffer.rec_ready_LUT4_Z/F
    5.532 +1.928  builder.record_buffer.out_valid_LUT4_D/F
    6.887 +1.355  builder.record_buffer.fetch_LUT4_Z/F
    8.439 +1.552  builder.record_buffer.mem.0.1/CEB

seed 2  dom_clk[1]  slack -0.098 ns  output_path -> output_path
    4.626 +4.626  output_path.fall_sample_n_TRELLIS_FF_Q/Q   (falling edge)
    8.100 +3.474  output_path.fall_sample_n_LUT4_D/D
    8.430 +0.330  output_path.fall_moved_TRELLIS_FF_Q_1/DI
```

## Fix that followed

aa4defa: the record buffer's output is a two-entry queue moved on from its
registered count, so the SRAM writer's ready reaches only the queue's read
side. 0c0a799: the toggle is sampled by two falling-edge flip-flops, and
only the second meets the rising edge, with no inverter between. The
picture is seed 2's placement.
