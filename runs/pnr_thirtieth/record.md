# Thirtieth full place and route of trg_top: register copies merged again

`make -k pnr cdc-check` from a clean clone of 8f8ac04, four seeds side by
side (1,654-2,007 s a seed). It is the twenty-ninth run's design with the
register copies left to merge with their originals, as up to the
twenty-seventh run, to see whether keeping them apart had cost the timing of
runs 28 and 29.

## Results

No seed meets every clock; no hold violation; `cdc-check` passes on all
four seeds; 66,131 logic cells of 83,640.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | 76.6 | 79.0 | 74.9 | 71.3 |
| out (`dom_clk[1]`) | 120 | **136.4** | **127.9** | **124.8** | **133.2** |
| sram | 120 | **130.1** | 116.4 | **121.1** | **120.9** |
| hitl (`dom_clk[3]`) | 120 | 102.8 | 101.2 | 108.4 | 96.9 |
| hitr (`dom_clk[4]`) | 120 | **126.1** | **125.9** | **133.0** | **138.8** |
| trk (`dom_clk[5]`) | 120 | **121.2** | **129.2** | **134.7** | **128.9** |
| eth | 125 | **129.3** | **140.5** | **138.8** | **140.6** |
| eth_rx | 125 | 107.9 | **136.2** | 119.9 | **134.2** |

Out, sram, eth and trk recovered, but hitl misses on every seed (16 to 30
endpoints in the left lanes' receivers) and match on every seed, from the
timing block's count into the builder's accept queue (22 to 28 endpoints).
The left lanes' receivers are spread as in the twenty-ninth run (lane 4:
rows 6 to 73, standard deviation 9.6 rows, around block RAMs at row 22).

```
seed 1  dom_clk[3]  slack -1.398 ns  hits.g_lane[4].receiver.chk_kind
    3.062 +2.602  chk_crc_ok_LUT4_B_D_LUT4_Z/C
seed 3  clk_match   slack -0.860 ns  timing -> builder.queue
```

So the copies were not what lost hitl and the builder queue. Common to runs
28 to 30 and not in the twenty-seventh are the receiver's word outcome taken
in the check stage (error pulse from 04ffbb5, every output from 8caad02) and
the builder reading the count without its copies (8caad02).

## Fix that followed

Both were undone (751a07e): the receiver and the builder's count copies are
as in the twenty-seventh run, with the timing block's registered offset and
age, the out slots' two-step read, the register handler's data load, the
SRAM ring clear and the SRAM writer's flip-flop-loaded copy kept. That
commit is the release run, the thirty-first.
