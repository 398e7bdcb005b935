# Place and route summary

Exploratory run: --timing-allow-fail was on, so this run cannot release.

| Clock | Target MHz | seed1 | seed2 | seed3 | seed4 |
|---|---|---|---|---|---|
| $glbnet$clk_aux | 25.0 | 273.1 | 289.1 | 272.8 | 248.3 |
| $glbnet$clk_match | 80.0 | 78.8 FAIL | 73.1 FAIL | 78.3 FAIL | 75.8 FAIL |
| $glbnet$clk_sram | 120.0 | 306.6 | 314.3 | 353.7 | 340.9 |
| $glbnet$hitl_clk_div | 120.0 | 96.9 FAIL | 102.7 FAIL | 96.1 FAIL | 95.9 FAIL |
| $glbnet$hitr_clk_div | 120.0 | 102.3 FAIL | 110.0 FAIL | 90.0 FAIL | 107.6 FAIL |
| $glbnet$out_clk | 120.0 | 106.8 FAIL | 106.4 FAIL | 104.2 FAIL | 129.5 |
| $glbnet$trk_clk_div | 120.0 | 84.7 FAIL | 77.4 FAIL | 78.6 FAIL | 88.2 FAIL |
| clk_ref | 40.0 | 644.3 | 618.0 | 644.3 | 642.7 |

| Seed | Exit | Time | Result |
|---|---|---|---|
| seed1 | 0 | 1520.34 s, 1945428 kB | not met |
| seed2 | 0 | 1476.01 s, 1944900 kB | not met |
| seed3 | 0 | 1788.95 s, 1944776 kB | not met |
| seed4 | 0 | 1626.99 s, 1945312 kB | not met |

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 57970 | 83640 |
| TRELLIS_FF | 33188 | 83640 |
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
