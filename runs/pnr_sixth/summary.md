# Place and route summary

Exploratory run: --timing-allow-fail was on, so this run cannot release.

| Clock | Target MHz | seed1 | seed2 | seed3 | seed4 |
|---|---|---|---|---|---|
| $glbnet$clk_aux | 25.0 | 272.1 | 268.8 | 268.8 | 269.8 |
| $glbnet$clk_match | 80.0 | 74.0 FAIL | 90.2 | 75.7 FAIL | 76.5 FAIL |
| $glbnet$clk_sram | 120.0 | 262.9 | 256.4 | 266.4 | 258.4 |
| $glbnet$hitl_clk_div | 120.0 | 114.4 FAIL | 116.1 FAIL | 118.8 FAIL | 108.2 FAIL |
| $glbnet$hitr_clk_div | 120.0 | 113.4 FAIL | 110.6 FAIL | 114.5 FAIL | 115.5 FAIL |
| $glbnet$out_clk | 120.0 | 130.2 | 137.4 | 132.3 | 138.9 |
| $glbnet$trk_clk_div | 120.0 | 94.5 FAIL | 93.5 FAIL | 94.8 FAIL | 96.6 FAIL |
| clk_ref | 40.0 | 657.0 | 640.6 | 642.7 | 642.7 |

| Seed | Exit | Time | Result |
|---|---|---|---|
| seed1 | 0 | 1423.46 s, 1961752 kB | not met |
| seed2 | 0 | 1610.33 s, 1961708 kB | not met |
| seed3 | 0 | 1527.42 s, 1961904 kB | not met |
| seed4 | 0 | 1548.10 s, 1961712 kB | not met |

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 58575 | 83640 |
| TRELLIS_FF | 33523 | 83640 |
| TRELLIS_RAMW | 208 | 10455 |
| DP16KD | 112 | 208 |
| MULT18X18D | 24 | 156 |
| ALU54B | 0 | 78 |
| EHXPLLL | 2 | 4 |
| CLKDIVF | 4 | 4 |
| ECLKSYNCB | 4 | 10 |
| DCCA | 9 | 56 |
| IOLOGIC | 25 | 224 |
| SIOLOGIC | 7 | 141 |
| TRELLIS_IO | 109 | 365 |

Release rule (first seed and one other meet every clock, no allow-fail): not met
