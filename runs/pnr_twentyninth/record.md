# Twenty-ninth full place and route of trg_top: receiver outcome a cycle ahead, copies still apart

`make -k pnr cdc-check` from a clean clone of 8caad02, four seeds side by
side (1,364-1,956 s a seed). Since the twenty-eighth run: the lane receiver
takes every word's outcome in the check stage, the builder reads the match
count itself, the out slots read their flags in two steps, the handler's
data load and the SRAM ring clear were simplified. Register copies were
still kept apart from the registers they copy.

## Results

No seed meets every clock; no hold violation; `cdc-check` passes on all
four seeds; 66,094 logic cells of 83,640.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | 69.7 | 76.0 | 74.8 | 79.8 |
| out (`dom_clk[1]`) | 120 | 117.6 | **120.9** | 118.5 | **132.3** |
| sram | 120 | 111.1 | 115.7 | 107.5 | **121.3** |
| hitl (`dom_clk[3]`) | 120 | 110.6 | 113.3 | 105.5 | 96.7 |
| hitr (`dom_clk[4]`) | 120 | **129.2** | **123.5** | **125.8** | **136.1** |
| trk (`dom_clk[5]`) | 120 | **135.4** | **123.8** | **143.8** | **130.1** |
| eth | 125 | 114.1 | 121.3 | **137.9** | 109.3 |
| eth_rx | 125 | 109.3 | 109.3 | 108.5 | **133.8** |

```
seed 1  clk_match  slack -1.849 ns  timing -> builder.queue (33 endpoints)
seed 4  dom_clk[3] slack -2.013 ns  hits.g_lane[4].receiver
    0.460 +0.460  hit_offset_TRELLIS_FF_Q_4/Q
    5.310 +4.850  have_prev_LUT4_C_Z_LUT4_Z_D_LUT4_Z/D
   10.345         chk_result_TRELLIS_FF_Q_5/DI
```

The receiver's parser outputs are now a gate or two behind flip-flops, and
the paths that miss end at the check stage instead, over nets of 4 to 5 ns
inside one lane. On seed 4 the cells of lane 4's receiver span rows 7 to 74
of the die (standard deviation 10.7 rows) around block RAMs at row 22: the
placer spreads the left lanes' receivers, and no logic change inside the
lane holds against nets of that length. The builder queue misses from the
count itself as it did from its copies. In runs 28 and 29 the best seed of
match, hitl and eth is slower than in the twenty-seventh run, and no seed
misses fewer than two clocks.

Region constraints keeping each receiver within ten tiles of its block RAMs
were tried on this netlist with two seeds by hand (`createRectangularRegion`
in the pre-place script): the static placer's strict legalisation had not
finished after 25 minutes and both runs were stopped, so regions gave no
figure.

## Fix that followed

Register copies were left to merge with their originals again (8f8ac04),
as in the twenty-seventh run, keeping the logic changes of runs 28 and 29.
