# Eleventh full place and route of trg_top: the whole board routes

This run was made at commit 992468b with the nextpnr command of `make pnr
PNR_ALLOW_FAIL=1` (static placer, the floorplan of `pnr/floorplan.py`,
`--timing-allow-fail` so that every seed writes its report), started by hand
on the synthesis output of the worktree, with the report and the routed
netlist written but no configuration for a bitstream. Seeds 1 to 3 started
together and seed 4 nineteen minutes later, beside other runs. It is the
third attempt at the whole board with every unit in, after the ninth run
(did not fit) and the tenth (placed at 81 % and did not route).

## What stopped the tenth run

The tenth record could not say which wires were congested. A router2 run of
its seed 1 placement with `--router2-heatmap` answered it
(`congestion_tenth_iter8.png`, drawn by `pnr/draw_congestion.py`; x across,
y down, red at 10 overused wires a tile and above). One hot spot covered
tiles x 70-110, y 40-90, and the most congested nets were all
`matching.xbar.ret_grant_q[*]`, the 128 one-hot grants of the crossbar's
return merges, each driving the AND-OR of 38 beat bits. `pnr/draw_units.py`
puts the merges and return buffers exactly there (`units_tenth_seed1.png`:
orange merges, yellow return buffers, pink request side, red engines, blue
banks, cyan receivers and lane FIFOs, green clustering, purple builder). The
same map showed each lane spread over the die height (lane 0 had its decoder
on block RAM row 22 and its bank on row 82), and the engines split between
the top and the right edge.

## Fixes, one run each

| Step | Change | Evidence |
|---|---|---|
| floorplan | every hit lane's nine block RAMs fixed before placement (Floorplan chapter) | on the tenth netlist, router1 had 177k-188k arcs left after 450 s against 232k-249k; router2's overuse stopped at 12.3k wires against 20.5k; the hot spot stayed, now alone (`congestion_floorplan_iter12.png`) |
| head copies | each return buffer loads one registered copy of its next head per engine (4,864 flip-flops, no LUT), so the eight merges can sit apart | router1 132k-161k arcs left after 760 s against 147k-158k; the hot spot spread out, peak 34 against 55; seeds 1 and 2 of this netlist (area before the second round) routed in 3,744 and 4,044 s, match 68.8 and 67.8 MHz |
| area | bank (10,652 to 9,200 LUT equivalents), receivers and clustering (9,108 to 7,631), crossbar merges as LUT chains with select copies and a per-bank generation RAM | 63,000 to 58,188 LUT equivalents, 81 % to 75 % of the logic cells |

All three were in this run. Synthesis gave 39,290 LUT4, 8,774 carry cells,
675 LUT RAMs, 51,728 flip-flops, 176 block RAMs and 33 multipliers:

```
Info:     Total LUT4s:     63074/83640    75%
Info: 	        TRELLIS_COMB:   63108/  83640    75%
Info: SA placement time 572.18s          (seed 1)
Info: Router1 time 1631.89s              (seed 1)
```

router2 on the same netlist brought its overuse down to 405 wires at
iteration 31 and then rose again (`congestion_eleventh_iter12.png` shows
iteration 12). At iteration 33 what was left lay in the builder's corner, on
nets of `builder.reader`, `builder.assemble` and the builder's bank FIFOs.
The arc counts in the table above come from runs that shared the machine
with different loads, so they compare only roughly.

## Results

Every seed routes, in 23 to 28 minutes of router1. nextpnr reports no hold
violation on any seed.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | 69.70 | 66.22 | 66.42 | 67.91 |
| out (`dom_clk[1]`) | 120 | 103.50 | 100.94 | 87.57 | 106.79 |
| sram | 120 | 82.44 | 81.55 | 80.11 | 85.22 |
| hitl (`dom_clk[3]`) | 120 | 99.73 | 106.17 | 94.56 | 99.54 |
| hitr (`dom_clk[4]`) | 120 | 89.55 | 88.05 | 84.82 | 83.96 |
| trk (`dom_clk[5]`) | 120 | 121.57 | 133.58 | 127.96 | 126.58 |
| eth | 125 | 93.76 | 99.85 | 98.65 | 99.06 |
| eth_rx | 125 | 124.94 | 128.93 | 115.00 | 135.43 |

`pnr/summary.py` on the four seeds (status taken as 0 where the log ends
with "Program finished normally", because the runs were started by hand):

```
| Seed | Exit | Time | Hold violations | Result |
|---|---|---|---|---|
| seed1 | 0 | placement refine 572.18s, routing 1631.89s | 0 | not met |
| seed2 | 0 | placement refine 498.33s, routing 1687.00s | 0 | not met |
| seed3 | 0 | placement refine 501.58s, routing 1677.96s | 0 | not met |
| seed4 | 0 | placement refine 705.02s, routing 1401.36s | 0 | not met |

Release rule (first seed and one other meet every clock and hold, no allow-fail): not met
```

No seed meets every clock, so the release rule is not met. The track clock
is met on every seed and eth_rx on seeds 2 and 4.

## Rerun by the flow without allow-fail

The same design was then run with `make -k pnr` from a clean clone of
commit b3ee56f (synthesis included, no `--timing-allow-fail`; the RTL
differs from 992468b in one line's spacing). nextpnr gave exactly the same
figures on every seed, every seed exits 1 on its first failing clock, and
the summary reads:

```
| seed1 | 1 | 2436.49 s, 2378204 kB | 0 | not met |
| seed2 | 1 | 2415.31 s, 2378024 kB | 0 | not met |
| seed3 | 1 | 2373.20 s, 2377980 kB | 0 | not met |
| seed4 | 1 | 2519.70 s, 2377988 kB | 0 | not met |

Release rule (first seed and one other meet every clock and hold, no allow-fail): not met
```

## Worst paths and their causes

Each clock's worst path is a different one on each seed, routing is 55 to
85 % of every one, and most run between units that the placer could not put
side by side:

| Clock | Worst path (seed) | Delay | Cause |
|---|---|---|---|
| match | a lane's offset table block RAM into the shared table read-back register `hits.offset_rdata` (1) | 14.35 ns, 6.31 ns logic | block RAM output, 16-way read-back across the die |
| match | left link's `clock_ok` into lane 1's bank writer (2) | 15.10 ns, 3.78 ns on one net | the eighth run's lane-dead path: no registered copy at each bank |
| match | accept rules register (half-width) into the builder's slot wait (3) | 15.06 ns, 39 steps | a register setting through add, subtract and compare in one cycle |
| sram | record buffer block RAM into `event_buffer.fits_full` (all) | 12.13-12.48 ns, 6.5-6.9 ns logic | block RAM output without its output register, then the fit compare |
| hitr | a right lane receiver's comma or check stage into its streak counters (all) | 11.17-11.79 ns, nets up to 4.47 ns | long nets inside the receivers of lanes 14 and 15, whose placement was not examined |
| hitl, out | register bridge into a register block's counters or read multiplexer | 9.4-11.4 ns | nets of 3.2 to 3.8 ns from the bridge registers |
| eth | eth domain reset state (`board_status[13]`) into the MAC transmitter | 10.0-10.7 ns, 3.7-3.9 ns on one net | a status bit used as logic across the die |
| eth_rx | receive data register into the checksum | 7.8-8.7 ns | receive path logic depth |

The fixes these point to: a registered lane-dead copy at each bank, the
builder's window ends computed from a registered copy of the half-width, the
record buffer read with the block's output register, the table read-back and
the register blocks' read multiplexers pipelined, and copies of the bridge
registers and status bits next to their users. None of them was made in this
run.

## Clock crossings

`pnr/cdc_check.py` stopped at the clock names on this run's first reports:
nextpnr now names the divided clocks `$glbnet$dom_clk[N]` and the PHY
receive clock `$glbnet$eth_rxc$TRELLIS_IO_IN`, the MDIO tristate buffer was
taken for an unlisted crossing, and the synchronizers of the `STATUS` and
`OUT_STATUS` bits were in no row. With those fixed, every reported path
belongs to a listed crossing, and the check fails 23 times on the four
seeds, all on the match domain's reset and the pairs it leaves unproven:

| Pair | Worst path | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Bound |
|---|---|---|---|---|---|---|
| match to hitl | match reset into a left lane FIFO's reset synchronizer | **11.48** | | **10.65** | **10.56** | 8.33 ns |
| match to hitr | match reset (seed 2: `resets.settle`) into a right lane FIFO's reset synchronizer | **8.86** | **8.76** | **9.54** | **10.19** | 8.33 ns |
| match to eth | match reset into the match bridge's reset synchronizer | | | **9.02** | **8.20** | 8 ns |
| match to out | worst path over the copy mismatch counts' bound, those paths unproven | | 8.03 | 8.19 | | 8 ns |
| trk to out | worst path over the track clock toggle's bound, its rising-edge sampler unproven | | 4.53 | | | 4.17 ns |

An empty cell is a pair whose worst path is within every bound on that seed.
The match reset leaves a flip-flop that abc named after
`aux_registers.g_domain[0].sync_rst`, and reaches the lane FIFOs across the
die; the eighth run saw the same path at 8.78 ns.

## Not checked

Seed 4 of the first run started later than the others and ran beside
them, so its run time is not comparable. No release run of `make full` was
made, because the release rule is not met, and `make bitstream` stops at the
failed summary. `ecppack --compress` packs seed 1's configuration of the
rerun, by hand, into a 1,751,864-byte bitstream; it was not loaded into a
device.
The eleventh run's placement pictures are `seed1_placement.png` (cell
density) and `units_eleventh_seed1.png`.
