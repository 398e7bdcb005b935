# Twenty-seventh full place and route of trg_top: the release run made again at d6901fe

The commits of runs 23 to 26 did not reach this repository's history, and
their sources came back as one commit, d6901fe. This run is `make -k -j5
full` from a clean clone of d6901fe, 1,961 s in all, so that the release
figures name a commit that exists.

## Results

Every figure of the twenty-sixth run came out again to the last digit, which
shows that d6901fe holds the sources that run was made from (yosys and
nextpnr give the same netlist and placement for the same inputs and seed).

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

No hold violation on any seed, 66,001 logic cells of 83,640. Seed 2 meets
every clock; the committed seed 1 misses hitl, sram and match, so the
release rule is not met. The rest of `make full` gave the twenty-sixth run's
results too: coverage 91.9 % (3,653 of 3,974 lines), `rate_run`,
`rate_readout` and `rate_stall` pass, the netlist smoke test passes
(363 s), `out-ooc` (156.2 MHz of 160 on seed 2) and `regs-ooc` (166.75 of
167) fail.

## What the reports show

Seed 1's failing paths, from `endpoints.md`:

```
dom_clk[3]  slack -0.330 ns  hits.g_lane[7].receiver.chk_kind -> error_pulse
    5.006 +4.546  chk_hit_range_LUT4_C_1_D_LUT4_Z/D   (six LUTs to error_pulse)
clk_sram    slack -0.232 ns  event_buffer.decide_full -> head_discard
    3.462 +3.002  decide_full_LUT4_C/C                (seven LUTs)
clk_match   slack -0.202 ns  timing.number -> offset carry -> marker checks, seen bits
```

In the synthesized netlist `event_buffer.fits_full` and
`event_buffer.decide_full` are one net: opt_merge had folded the judgement's
own flip-flop into the writer's kept copy, because a cell without keep is
merged into an equal kept one. So the copy carried the judgement's whole
fan-out, which explains its 3.0 ns net, and every other `reg_copy` of the
design had the same fault. Seed 4's MAC receiver path starts at
`mac.receive.sum_flag.copy_stage`, the byte flag's copy, for the same reason.

## Fix that followed

The copies got an initial value, which opt_merge compares, and
`reset-keep-check` now counts the copied register beside its copies. The
receiver's error decision, the timing block's marker offset and accept age
and the statistics scanner's end of scan are registered a cycle ahead, and
the scanner reads its last values through the block RAM's output register
(commit 04ffbb5, twenty-eighth run).
