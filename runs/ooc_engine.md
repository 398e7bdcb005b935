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
