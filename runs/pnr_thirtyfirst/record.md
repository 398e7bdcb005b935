# Thirty-first full place and route of trg_top: release run of make full at 751a07e

`make -k -j5 full` from a clean clone of 751a07e, 2,173 s in all, four
seeds side by side without `--timing-allow-fail` (1,716-1,775 s a seed).
The lane receiver and the builder's count copies are as in the
twenty-seventh run; since then the timing block registers the marker offset
and the accept age, the out slots read their flags in two steps, the
register handler loads the waiting count on every drain check, the SRAM ring
clear is a net of its own, and the SRAM writer's copy of the header
judgement is loaded from the judgement's flip-flops.

## Results

No seed meets every clock, so the release rule is not met. No hold
violation on any seed; `cdc-check` passes on all four seeds; 65,983 logic
cells of 83,640.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | **80.1** | 78.4 | **82.0** | 78.8 |
| out (`dom_clk[1]`) | 120 | **131.4** | **126.8** | **120.6** | 116.2 |
| sram | 120 | **134.9** | **123.9** | 115.6 | **125.2** |
| hitl (`dom_clk[3]`) | 120 | 112.3 | 100.2 | 118.2 | 110.1 |
| hitr (`dom_clk[4]`) | 120 | **135.2** | **130.8** | 115.9 | **137.4** |
| trk (`dom_clk[5]`) | 120 | **144.3** | **146.5** | **127.3** | **134.3** |
| eth | 125 | **129.4** | **132.2** | **136.6** | **126.2** |
| eth_rx | 125 | **135.3** | 119.4 | **148.4** | **134.8** |

The committed seed misses only hitl, by 0.57 ns on two endpoints of lane 4's
receiver; match, sram and the timing block's marker check, which it missed in
the twenty-seventh run, now pass on it.

```
dom_clk[3]  slack -0.569 ns  hits.g_lane[4].receiver
    0.460 +0.460  hunt_TRELLIS_FF_Q/Q
    3.915         sym_k_LUT4_B_Z_LUT4_C/F        (four LUTs)
    8.545 +4.630  word_kind_TRELLIS_FF_Q_2/LSR
```

The miss is one net of 4.6 ns inside the lane: the word kind's synchronous
reset, formed from the aligner's hunt and the symbol flags, reaches a
flip-flop far from its LUT. The left lanes' receivers are spread over the
die as in runs 28 to 30. Seed 3 misses sram (-0.31 ns), hitr (-0.30 ns) and
hitl (-0.13 ns, a lane error counter); seed 4 out, hitl and match; seed 2
hitl by 1.65 ns, eth_rx and match.

## The rest of make full

| Target | Result |
|---|---|
| `tb-full`, `tb-selftest`, `tb-4state` | pass |
| `tb-cov` | 92.0 % of the RTL's lines (3,679 of 3,997) |
| `rate-run`, `readout-rate` | pass (`rate_run`, `rate_readout`, `rate_stall`) |
| `netlist-smoke`, `netlist-planted` | pass (495 s), the inverted CRC LUT caught |
| `model`, `physics` | pass (7 s and 1 s), figures unchanged |
| `cdc-check` | pass on all four seeds |
| `hit-ooc` | lane receiver 195.0 MHz of 160, bank 108.0 MHz of 107 |
| `match-ooc` | crossbar and engine meet 107 MHz on three seeds each |
| `evb-ooc` | builder 113.1 and 109.6 MHz of 107 |
| `eth-ooc` | eth 178.8 and 182.6, eth_rx 189.2 and 201.4 MHz of 167 |
| `out-ooc` | out 173.3 and 172.4, track 164.6 and 160.1 MHz of 160 |
| `regs-ooc` | eth side 176.0 MHz of 167, link and match blocks met |
| `sram-ooc` | fails: 161.0 and 158.2 MHz of 160 (the rewind decision into the send sequence, 0.08 ns) |
| `pnr`, `bitstream` | fail: no seed meets every clock |

## Not done

No further run was made; the committed seed was not changed. The word
kind's reset net and the spread of the left receivers are the next causes to
take on, with the builder reader on seed 2 and the SRAM sender's rewind
decision alone.
