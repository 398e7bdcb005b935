# First full place and route of trg_top

This was the first place and route of the whole board on the LFE5U-85F, speed grade 7, CABGA554, with the first versions of the hit path, the matching path and the out path. It was exploratory: `--timing-allow-fail` was on, so that every seed would finish with its full report. It cannot release anything, and it did not meet timing.

## What was run

The netlist came from `make synth` (yosys 0.69, `synth_ecp5 -nowidelut`, 447 s and 1.7 GB on one core), from the RTL as it stood at 07:19 UTC. The four seeds then ran side by side with the commands of the `pnr` target, one core each:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --timing-allow-fail --seed N
  --lpf constraints/trg_top.lpf --json trg_top.json --write routed.json
  --textcfg trg_top.config --report report.json --placed-svg placed.svg
```

The clock constraints are the pin file's FREQUENCY lines (crossing clock 40 MHz, forwarded clocks 240 MHz, Ethernet 25 and 125 MHz). nextpnr derived every PLL and divider output from them, for example:

```
Info:     Derived frequency constraint of 80.0 MHz for net clk_match
Info:     Derived frequency constraint of 120.0 MHz for net hitl_clk_div
Info:     Derived frequency constraint of 120.0 MHz for net out_clk
```

`summary.md` is the table that `pnr/summary.py` made of the four reports, which are kept here as `seedN_report.json`. `seed1_placement.png` shows the placement of seed 1 (grey: logic density per tile, blue: block RAMs, red: multipliers, green: I/O).

## Results

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | 57.7 | 60.3 | 60.2 | 58.7 |
| hitl | 120 | 76.8 | 76.5 | 76.5 | 77.0 |
| hitr | 120 | 78.2 | 78.4 | 77.8 | 76.9 |
| trk | 120 | 114.0 | 110.5 | 108.7 | 142.4 |
| out | 120 | 98.8 | 103.6 | 99.1 | 98.3 |
| sram | 120 | 281.2 | 286.3 | 294.4 | 253.1 |
| aux | 25 | 194.9 | 203.0 | 218.3 | 204.7 |
| crossing reference | 40 | 658.3 | 654.0 | 612.4 | 657.5 |

Each seed took 42 to 51 minutes (2,503 to 3,055 s) and 2.5 GB, about 25 minutes of placement and 16 to 26 minutes of routing.

| Resource | Used | Available |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 76,662 | 83,640 (91.7 %) |
| Flip-flops | 30,356 | 83,640 |
| LUT RAM (TRELLIS_RAMW) | 1,680 | 10,455 |
| Block RAM (DP16KD) | 80 | 208 |
| Multipliers (MULT18X18D) | 24 | 156 |
| PLLs, dividers, edge clock syncs | 2, 4, 4 | 4, 4, 10 |

The clock cells were placed as planned, except that the out link's ECLKSYNCB sits on the bridge's own synchronizer:

```
EHXPLLL   clocks.pll_crossing   X2/Y94/EHXPLL_LL      EHXPLLL   clocks.pll_ethernet  X1/Y4/EHXPLL_UL
ECLKSYNCB hitl_link.edge_gate   X0/Y46/ECLKSYNC0_BK7  CLKDIVF   hitl_link.divider    X0/Y46/CLKDIV0
ECLKSYNCB out_link.edge_gate    X0/Y46/BRGECLKSYNC1   CLKDIVF   out_link.divider     X0/Y46/CLKDIV1
ECLKSYNCB hitr_link.edge_gate   X126/Y46/ECLKSYNC0_BK2 CLKDIVF  hitr_link.divider    X126/Y46/CLKDIV0
ECLKSYNCB trk_link.edge_gate    X126/Y46/ECLKSYNC1_BK2 CLKDIVF  trk_link.divider     X126/Y46/CLKDIV1
```

## Causes

The logic is too full. The netlist holds 64,300 LUT equivalents (LUT4, two per carry cell and two per 16x4 LUT RAM) before the event builder, SRAM controller and Ethernet exist, against about 50,000 in the requirements' estimate for the whole board. `syn/unit_stat.py` charges them as follows:

| Unit | LUT equivalents | Flip-flops | Block RAMs | Multipliers | Estimate (LUTs) |
|---|---|---|---|---|---|
| matching (extrapolator, crossbar, engines) | 34,913 | 16,804 | 0 | 24 | 22,400 |
| hits (receivers, clustering, banks) | 26,757 | 11,468 | 80 | 0 | 20,800 |
| output_path | 2,229 | 1,784 | 0 | 0 | part of 2,600 |
| clocks, resets, timing block | about 450 | about 300 | 0 | 0 | 800 |

The timing block's accept checks have no reader yet (the event builder and register bus do not exist), so synthesis removes them and its count is low.

At 92 % the static placer starts well above its 70 % target and routing delay is about 70 % of every critical path. The worst paths are inside the units:

```
match  16.58 ns  matching.now -> matching.res                       (seed 2, 4.2 ns logic, 11.9 ns routing)
hitl   13.07 ns  hits.g_lane[4].receiver.word -> ...loss_pending    (seed 2)
out     9.66 ns  output_path.slots.entry_prim -> ...crc_prim        (seed 2)
trk     9.05 ns  output_path.assemble.rst -> output_path.elastic.wbin
```

The clocks, resets and timing block meet their clocks with wide margins. The crossing-phase paths that must be timed between outputs of the crossing PLL were routed as follows in seed 2. nextpnr reports them but does not check them against the clock relation, so their margin is worked out by hand against the budget:

| Path | Routed delay (ns) | Budget (ns) |
|---|---|---|
| crossing reference to match (`crossing.ref_count` to `crossing.seen`) | 1.06 | 12.5 |
| match to sram (`crossing.strobe` to `phases.sram_mark`) | 1.58 | 8.33 |
| sram falling edge to out (`phases.sram_strobe` to `phases.out_mark`) | 1.05 | 4.17 |
| out to sram, both edges (`phases.out_zero` to `phases.seen_rise`, `phases.seen_fall`) | 1.08, 1.31 | 8.33, 4.17 |

## Flow problems found on the way

| Problem | Before | After |
|---|---|---|
| read_slang does not know the hard cells' ports and parameters | elaboration fails on every cell instance | `syn/cells_stub.py` writes blackbox declarations from the simulation models |
| a 4,096-entry table initialiser in the hit path | "unroll limit of 4000 exhausted" | `--unroll-limit=100000` in the synthesis script |
| both left links were given ECLK0 of their bank and so both needed CLKDIV_L0 | packing fails: "failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI" | the out link's edge clock passes the left ECLKBRIDGECS, nextpnr then gives it bank 6 ECLK1 and CLKDIV_L1 |
| the bridge's unused CLK1 tied low | "Unable to route edge clock source '$PACKER_GND_NET'" | CLK1 left open |
| ecppack on seed 1 | "no word named 'IOLOGICA.DELAY.DEL_VALUE'", from the output register of `sram_addr[12]` on a bank 8 pin (tile SPICB0) | SRAM address and ADV/LD driven as constants; the same configuration with that tile's I/O logic removed packs (1.53 MB) |

`synth_ecp5 -abc9` was also tried against the default. In yosys 0.69 `synth_ecp5` runs `synth_lattice`, which always maps with abc9. We compared the two logs over their first 140,000 lines (up to the abc9 step, leaving out lines that name temporary files), found no difference and stopped the second run. The script passes no `-abc9`.

## Not checked

nextpnr-ecp5 gives no hold analysis, so hold is unchecked, including the same-edge paths between PLL outputs that the crossing-phase logic relies on. The cross-domain budgets above are a hand comparison. The ecppack fix was checked on the seed 1 configuration with the bank 8 I/O logic removed by hand and on a small design with the new idle drivers, not yet on a full new run. In this run the 40 MHz reference was not on a global clock (it has seven flip-flops) and reached its flops through general routing. A DCCA now puts it on one, which was checked on a small design only.
