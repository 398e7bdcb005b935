# Twenty-sixth full place and route of trg_top: release run of make full, one seed meets every clock

This run was `make -k -j5 full` from a clean clone of commit cdf00b4, 2,266 s
in all. Its place and route is four seeds side by side without
`--timing-allow-fail` (1,416-1,920 s a seed). Since the twenty-fifth run: the
counter list holds each counter's domain, the receiver takes its idle step
with the word's fourth symbol, the SRAM writer decides on its own kept copy
of the fit judgement, and the SRAM register range is compared in the port
stage.

## Results

Every seed routes; no hold violation on any seed; `make cdc-check` passes on
all four seeds. Logic cells 66,001 of 83,640 (79 %), block RAMs 176 of 208.
Seed 2 meets every clock and exits 0, the first seed of the whole board to do
so. The committed seed (seed 1) misses three clocks by 0.33 ns at most, so
the release rule (the committed seed and one other) is not met.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | 78.7 | **80.9** | 73.7 | **81.6** |
| out (`dom_clk[1]`) | 120 | **130.2** | **131.9** | 110.8 | **122.0** |
| sram | 120 | 116.8 | **120.05** | 116.6 | 110.8 |
| hitl (`dom_clk[3]`) | 120 | 115.4 | **124.4** | 92.9 | **124.5** |
| hitr (`dom_clk[4]`) | 120 | **126.1** | **127.6** | **131.2** | **131.1** |
| trk (`dom_clk[5]`) | 120 | **131.4** | **130.1** | 118.0 | **146.1** |
| eth | 125 | **142.9** | **131.1** | 121.9 | **135.0** |
| eth_rx | 125 | **127.2** | **132.7** | 116.8 | 115.9 |

Seed 2's smallest slacks are sram +0.003 ns, match +0.14 ns and hitl
+0.29 ns. Seed 4 misses only sram (-0.69 ns, 1 endpoint) and eth_rx
(-0.63 ns, 9 endpoints). Seed 1 misses:

```
$glbnet$dom_clk[3]  slack -0.330 ns  hits.g_lane[*] -> hits.g_lane[*]
    0.460 +0.460  hits.g_lane[7].receiver.chk_kind_TRELLIS_FF_Q/Q
    5.006 +4.546  hits.g_lane[7].receiver.chk_hit_range_LUT4_C_1_D_LUT4_Z/D
$glbnet$clk_sram  slack -0.232 ns  event_buffer -> event_buffer
    0.460 +0.460  event_buffer.decide_full_TRELLIS_FF_Q/Q
    3.462 +3.002  event_buffer.decide_full_LUT4_C/C
$glbnet$clk_match  slack -0.202 ns  timing -> timing
    0.460 +0.460  timing.number_TRELLIS_FF_Q_2/Q
    1.776 +1.316  timing.offset_CCU2C_S0$CCU2_COMB1/B
```

The receiver's parser flags (`chk_kind` with a 4.5 ns net into the error
pulse), the writer's decision from the kept fit flags (a 3.0 ns net) and
the timing block's accept message check (the marker number through the
offset's carry into the message flags) are what is left.

The configuration of seed 2 packs with `ecppack --compress` (1,788,788
bytes, by hand); `make bitstream` packs the committed seed only and fails.

## The rest of make full

| Target | Result |
|---|---|
| `tb-full`, `tb-selftest`, `tb-4state` | pass |
| `tb-cov` | 91.9 % of the RTL's lines (3,653 of 3,974) |
| `rate-run`, `readout-rate` | pass (`rate_run`, `rate_readout`, `rate_stall`) |
| `netlist-smoke`, `netlist-planted` | pass (462 s), the inverted CRC LUT caught |
| `model`, `physics` | pass, figures unchanged |
| `cdc-check` | pass on all four seeds |
| `hit-ooc` | lane receiver 195.0 MHz of 160, bank 108.0 MHz of 107 |
| `match-ooc` | crossbar and engine meet 107 MHz on three seeds each |
| `evb-ooc` | builder 113.1 and 109.6 MHz of 107 |
| `eth-ooc` | eth 178.8 and 182.6, eth_rx 189.2 and 201.4 MHz of 167 |
| `sram-ooc` | SRAM controller 161.6 and 160.5 MHz of 160 |
| `regs-ooc` | fails: eth side 166.75 MHz of 167 (the statistics scanner's last-value block read into its copy) |
| `out-ooc` | fails: out clock 156.2 MHz of 160 on seed 2 (a crossing count compare into a slot's done flag) |
| `pnr`, `bitstream` | fail: seed 1 misses three clocks |

## Not done

No further run was made. The committed seed was not changed after the
results were seen.

Commit cdf00b4 is not in the repository's history. Its sources came back as
commit d6901fe, and the twenty-seventh run, `make full` at d6901fe, gave
every figure above again to the last digit.
