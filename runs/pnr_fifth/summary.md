# Place and route summary

Exploratory run: --timing-allow-fail was on, so this run cannot release.

| Clock | Target MHz | seed1 | seed2 | seed3 | seed4 |
|---|---|---|---|---|---|
| $glbnet$clk_aux | 25.0 | 275.0 | 286.3 | 272.8 | 272.8 |
| $glbnet$clk_match | 80.0 | 78.0 FAIL | 75.7 FAIL | 74.4 FAIL | 74.2 FAIL |
| $glbnet$clk_sram | 120.0 | 306.7 | 317.1 | 330.4 | 342.3 |
| $glbnet$hitl_clk_div | 120.0 | 103.3 FAIL | 107.8 FAIL | 100.0 FAIL | 108.4 FAIL |
| $glbnet$hitr_clk_div | 120.0 | 106.3 FAIL | 104.7 FAIL | 101.7 FAIL | 109.9 FAIL |
| $glbnet$out_clk | 120.0 | 120.1 | 120.6 | 128.7 | 124.8 |
| $glbnet$trk_clk_div | 120.0 | 98.6 FAIL | 91.5 FAIL | 100.0 FAIL | 106.8 FAIL |
| clk_ref | 40.0 | 644.7 | 644.7 | 657.5 | 629.7 |

| Seed | Exit | Time | Result |
|---|---|---|---|
| seed1 | 0 | 1642.30 s, 1936228 kB | not met |
| seed2 | 0 | 1591.27 s, 1936084 kB | not met |
| seed3 | 0 | 1563.33 s, 1936084 kB | not met |
| seed4 | 0 | 1530.96 s, 1935856 kB | not met |

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 57421 | 83640 |
| TRELLIS_FF | 33515 | 83640 |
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
