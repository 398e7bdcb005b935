# Out-of-context timing of one matching engine

One `match_engine` was synthesized and placed and routed alone with the commands below (`make match-ooc` runs the same steps for the engine and the crossbar). The match clock runs at 80 MHz in the design and was constrained at 107 MHz, a third above it, on the LFE5U-85F, speed grade 7, CABGA554. The engine's ports are left unplaced by `--out-of-context`, so the run times the engine's own logic and not its wires to the crossbar and the dispatcher.

```
yosys -p "read_slang rtl/pkg/trg_pkg.sv <rtl/match/files.f> --top match_engine; \
  synth_ecp5 -nowidelut -top match_engine -json engine.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
  --json engine.json --freq 107 --seed <1|2|3>
```

## Result

All three seeds of the final RTL meet 107 MHz after routing.

| Seed | Fmax after routing (MHz) |
|---|---|
| 1 | 111.20 |
| 2 | 110.78 |
| 3 | 119.93 |

Yosys maps the engine to 1,821 LUT4, 656 carry cells (CCU2C), 1,373 flip-flops and 2 MULT18X18D, and nextpnr packs them into 3,503 logic cells. The two multipliers are the products of the slow decision, `(tmin - T0)*SLOW_K1` and `L*SLOW_K2`. The sixteen residual cuts `r*WGT <= RCUT` multiply a 12-bit residual by a 3-bit weight, which yosys would also map to MULT18X18D: 16 per engine and 128 for eight, which with the extrapolator's 17, the slow decisions' 16 and the clustering's 32 would exceed the die's 156. The engine therefore forms these products from shifts and adds in LUTs.

The engine is larger than the requirements' estimate of 2,000 LUTs per engine: eight engines take about 28,000 logic cells. Most of it is the sixteen hypothesis lanes (subtract, magnitude and clamp, weighted product, compare, vote counter and tmin compare), each about 170 logic cells.

The worst path on every seed is the weighted cut, from the weight register through the shift-and-add product and the compare with `RCUT` into the vote bit:

```
seed 1  8.99 ns  s3_weight_TRELLIS_FF_Q -> s4_pass_TRELLIS_FF_Q_7   2.52 ns logic, 6.47 ns routing
```

## Runs

| Run | RTL | Seeds | Fmax (MHz) | Logic cells | Flip-flops |
|---|---|---|---|---|---|
| 1 | first complete engine, requests posted from engine registers | 1, 2 | 112.02, 114.29 | 3,595 | 1,405 |
| 2 | final, requests posted in the start cycle from the dispatcher's registers | 1, 2, 3 | 111.20, 110.78, 119.93 | 3,503 | 1,373 |

The first run already met the target, so no change was made for the engine's timing. Between the runs the request outputs became combinational copies of the dispatched job, which takes one cycle out of the request path (see the crossbar's record).

## Not checked

nextpnr-ecp5 reports no hold analysis here, so hold is unchecked. The margin on seeds 1 and 2 is about 4 MHz, and the worst path is mostly routing between the 16 lanes, so it may grow in the full design where the engines share the die with the rest of the matching path.

## Area of the matching path and the job deadline

The first full place and route put the board at 92 % of the logic cells, and its worst match-clock path ran from the cycle count `now` to the result register `res` (16.58 ns, 4.2 ns logic and 11.9 ns routing, seed 2). The path in that run's report goes through engine 2: `now` into the subtract and compare that formed `expired`, then `res_offer`, the result arbiter and the result mux. We looked at this path and at the cell count of `match_core`.

### Where the cells are

We synthesized `match_core`, the crossbar and one engine alone with `synth_ecp5 -nowidelut`. The engine was also synthesized inside a wrapper that ties its settings to the defaults, as `match_core` does, because the constant weights and cut change the count. The figures below count logic cells as LUT4 plus two per CCU2C.

| Block (before) | LUT4 | CCU2C | FF | Logic cells |
|---|---|---|---|---|
| `match_core` | 21,777 | 5,674 | 16,684 | 33,125 |
| one engine, default settings | 1,712 | 645 | 1,338 | 3,002 |
| eight engines | 13,696 | 5,160 | 10,704 | 24,016 |
| rest (crossbar, extrapolator, dispatcher, result arbiter) | 8,081 | 514 | 5,980 | 9,109 |
| crossbar alone, live builder port | 8,617 | 480 | 5,576 | 9,577 |

The engines are 72 % of the logic and their sixteen hypothesis lanes about 75 % of an engine. We synthesized one lane alone in several forms, in a small test module, with the cut `r*WGT <= RCUT` at the default `RCUT`. The rows for the product and cut alone include 12 LUT4 that form the test input:

| Lane form | CCU2C | LUT4 | Logic cells |
|---|---|---|---|
| as built: subtract, magnitude and clamp, shift-and-add product, compare, vote, tmin | 36 | 74 | 146 |
| signed product, then a two-sided compare (no magnitude) | 42 | 82 | 166 |
| both differences in parallel, then select | 48 | 86 | 182 |
| product and cut alone, shift-and-add (as built) | 13 | 62 | 88 |
| product and cut alone, odd factor and shift (`3r`, `5r`, `7r` from one adder) | 21 | 66 | 108 |
| product and cut alone, `RCUT` minus the three partial products in one sum | 15 | 61 | 91 |

Yosys already folds the three shifted terms into one carry chain with compressing LUTs, followed by a short compare chain, so none of the rearranged products was smaller. The vote counter is 4 bits and tmin 12 bits, which the format needs. We found nothing else in a lane to take out.

### What was changed

- The job age is counted in each engine and compared one cycle ahead, so `expired` is the AND of two registers. The cycle count now only loads the age when a job starts. The compare and its carry chain are off the path into `res_offer`, the result arbiter and the result mux. Abort and result timing are unchanged cycle for cycle (the unit testbench gives the same 96 aborts at rate and the same envelope).
- `T - t[h]` never exceeds 3071, because `T` is at most 3071 and `t[h]` is never negative. Only a difference of -4096 or less is clamped, and such a lane's cut is `4095*WGT <= RCUT` for every lane alike, so it is formed once per cluster. The lane keeps a far flag and a 12-bit magnitude from a 12-bit negation instead of a 17-bit one and a clamp.
- An arrival time of 7167 or more lies over 4095 after every cluster time, so the extrapolator saturates `t[h]` to 13 bits (8191), and the lane subtract is 15 bits wide instead of 17.

A script in the build folder compared the new lane arithmetic with `min(|T - t|, 4095)*W <= RCUT` for every `T` from -2048 to 3071 (sampled), `t` up to 20,478, every weight 0 to 7 and cuts including 0, 180 and 4095 (8.2 million points, no difference). With the far test weakened to miss -4096, it failed at `T = -2048`, `t = 2048`, `W = 1`, `RCUT = 0`. The script is not part of the project. The unit testbench uses the default settings only.

| Block (after) | LUT4 | CCU2C | FF | Logic cells |
|---|---|---|---|---|
| `match_core` | 21,909 | 5,310 | 16,504 | 32,529 |
| one engine, default settings | 1,753 | 595 | 1,293 | 2,943 |

`match_core` shrank by 596 logic cells (1.8 %) and 180 flip-flops. The target was a third (about 11,000 cells), so it is not met.

### Run 3

| Run | RTL | Seeds | Fmax (MHz) | Logic cells | Flip-flops |
|---|---|---|---|---|---|
| 3 | age compared a cycle ahead, far flag, 13-bit arrival times | 1, 2, 3 | 110.62, 108.17, 110.66 | 3,482 | 1,328 |

The worst path is still the weighted cut, from `s3_weight` into `s4_pass`:

```
seed 2  9.24 ns  s3_weight_TRELLIS_FF_Q_2 -> s4_pass_TRELLIS_FF_Q_10   3.12 ns logic, 6.13 ns routing
```

`make match-unit` passed on both budgets: 339 jobs and 333 results in the functional suite, 455 jobs and 359 results in the budget suite, no errors. An empty one-region job takes 23 cycles and an empty four-region job 29, as before. The smallest job that timed out had 20 beats, so the no-timeout load stays at 19 beats.

### What would reach a third

Two changes would, and neither was made:

- The cut could become a window compare. For a weight class the lanes that pass are those with `|T - t[h]| <= R`, where `R` is the largest `r` with `r*WGT <= RCUT`. A table of `R` per class, filled by multiply-and-compare when the settings load, leaves each lane with two 13-bit compares. Such a lane synthesizes to 20 CCU2C and 22 LUT4 (62 cells against 146). A scratch copy of the engine in this form, with the default table typed in, gave 808 LUT4 and 399 CCU2C (1,606 cells against 2,943), which over eight engines is about 10,700 cells, or 34 % of the original `match_core`. Its results would be identical, but the lanes no longer multiply, so it needs a decision on how the requirement on cuts is read. The scratch copy was synthesized only, never simulated.
- The crossbar's per-engine 16-to-1 merges (about 3,300 LUT4) could take their beats from four shared group merges, with bank `b` in group `{b[3], b[0]}`. The up to four regions of one job always fall in different groups. Beats of different engines would then wait on each other inside a group, which changes the timing under load and needs its own analysis.

### Not checked

Hold is unchecked here, as before. Seed 2's margin is 1.2 MHz.

A full synthesis and a place and route of seed 2 were started with this RTL and the rest of the board as it stood (`--timing-allow-fail`). Synthesis charged 33,358 LUT equivalents to the matching path (34,913 in the first full run, whose other RTL differed). After placement nextpnr estimated 58.5 MHz for the match clock. Routing was stopped unfinished at the deadline (135,580 of 311,800 arcs left after 956 s), so whether the deadline path is gone from the full device is not known.

The top-level testbench was run on three cases with this RTL. `smoke` (20 primitives) and `b3_occupancy` (300) passed. `l4_abort` failed with 12 misses: all 24 of its tracks came back timed out, also the 12 that may not. The same case with the original matching RTL fails in exactly the same way, so the change did not cause it. The cause was not found.

## Residual cut as a window compare

The sixteen cuts `r*WGT <= RCUT` are now evaluated as `r <= R[wclass]`, where `R[w]` is the largest `r` from 0 to 4095 with `r*WGT[w] <= RCUT`. Because `r*WGT` never decreases with `r`, both forms pass exactly the same residuals. `R` is found by `cut_radius` in `match_pkg`, twelve multiply-and-compare steps that set one bit at a time from the top, with the product formed at 15 bits. While the settings are constants, `match_core` builds the default table with it at elaboration (90, 60, 45 and 30 for weights 2, 3, 4 and 6 at `RCUT` 180) and keeps it in `match_radius`, whose write port is tied off until the register bus can load it by the same search.

An engine lane no longer forms a magnitude or a product. Once per cluster the engine adds `R` to the hit time (`T + R`), and each lane subtracts its `t[h]` and checks that the offset lies in 0 to `2R`. A class with `R` of 4095 passes every lane, also a residual that was clamped, so it bypasses the window. The pipeline keeps its five stages, so the job latency and the beat envelope are unchanged (23 and 29 cycles for the empty jobs, 20 beats the smallest timeout).

The lane arithmetic is checked by `tb_match_cut`, part of `make match-unit`. It calls the package functions that the engine uses and compares them with `min(|T - t|, 4095)*WGT <= RCUT` for every weight 0 to 7, fourteen cuts (0, 1, 2, 5, 29, 30, 179, 180, 181, 1000, 4094, 4095 and two random), every arrival time `T` from -2048 to 3071, hit times `t` at the window edges, at the clamp and at the 13-bit saturation, and every 1021st `t` up to 20,478 (21.2 million points, no difference). It also checks that each `R` passes and `R + 1` does not. The same run with every `R` one too large (`+radius_error=1`) must fail, and does (`ERROR: T -2048 t 2045 weight 0 rcut 0 radius 0: window 0, product 1`, 3.6 million differences). Once by hand, a copy of `cut_radius` with the product truncated to 12 bits also failed (`ERROR: weight 2 rcut 0: radius 2048`). The functional suite compares the whole engine with the reference at the default settings only.

### Run 4

| Block | LUT4 | CCU2C | FF | Logic cells (LUT4 + 2 CCU2C) |
|---|---|---|---|---|
| engine alone, before (weighted cut) | 1,870 | 615 | 1,328 | 3,100 |
| engine alone, after (window compare) | 848 | 395 | 1,167 | 1,638 |
| `match_core`, before | 22,358 | 5,310 | 16,568 | 32,978 |
| `match_core`, after | 14,561 | 3,694 | 15,168 | 21,949 |

The engine alone has its settings as ports, so its table is not constant here. In `match_core` the table is constant, and `match_core` is 11,029 logic cells (33.4 %) and 1,400 flip-flops smaller, in line with the scratch engine's estimate of 34 %. Both pairs of rows were synthesized with `synth_ecp5 -nowidelut` from the same tree, before and after the engine change, and both include the crossbar's fix for aborted jobs (see the crossbar's record), so the `match_core` figures are 449 cells above run 3's 32,529.

| Run | RTL | Seeds | Fmax after routing (MHz) | Packed logic cells | Flip-flops |
|---|---|---|---|---|---|
| 3 | age compared a cycle ahead, far flag, 13-bit arrival times | 1, 2, 3 | 110.62, 108.17, 110.66 | 3,482 | 1,328 |
| 4 | residual cut as a window compare | 1, 2, 3 | 122.73, 124.41, 123.18 | 1,888 | 1,167 |

The weighted cut is gone from the worst path. It is now the slow decision, from the comparator tree's winner into the multiplier for `(tmin - T0)*SLOW_K1`:

```
seed 1  8.15 ns  t2_best_TRELLIS_FF_Q_5 -> t3_lhs_TRELLIS_FF_Q_24   5.06 ns logic, 3.09 ns routing
```

### Not checked

Hold is unchecked, as before. The board was not placed and routed with this RTL, so the effect on the full device's match clock is not known.
