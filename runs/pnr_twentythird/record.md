# Twenty-third full place and route of trg_top: the receiver's offset at the fourth symbol

This run was made with `make -k pnr` from a clean clone of commit cb4c564,
without `--timing-allow-fail`, four seeds side by side, followed by `make
cdc-check`. nextpnr took 1,664-2,182 s a seed. The only change from the
twenty-second run is in the lane receiver: the hit offset is registered with
the word's fourth symbol, and the entry data are zeroed in the check stage.

## Results

Every seed routes and exits 1; no hold violation. Logic cells 66,358 of
83,640 (79 %), block RAMs 176 of 208.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | **80.8** | **81.4** | **80.7** | 78.0 |
| out (`dom_clk[1]`) | 120 | **128.0** | **124.9** | 116.6 | **121.2** |
| sram | 120 | 101.0 | 101.9 | 114.1 | 89.2 |
| hitl (`dom_clk[3]`) | 120 | 111.1 | 106.4 | 112.2 | 106.3 |
| hitr (`dom_clk[4]`) | 120 | 108.6 | 119.7 | 111.0 | **126.5** |
| trk (`dom_clk[5]`) | 120 | **134.3** | **149.3** | **152.1** | **150.5** |
| eth | 125 | **127.8** | **129.5** | **130.3** | **132.5** |
| eth_rx | 125 | **136.6** | **140.7** | **141.1** | **137.1** |

The eth clocks meet on every seed, although their logic was not changed, so
the eth misses of the twenty-second run were close enough to move with
placement. The end-word check's 4.3 ns net is gone, but the receivers now
miss on more endpoints (28 to 69 a seed) by less (to -1.07 ns). The window
compare and the order check still sit in front of the new entry data
register, seven LUTs deep:

```
$glbnet$dom_clk[3]  slack -0.666 ns  hits.g_lane[*] -> hits.g_lane[*]
    0.460 +0.460  hits.g_lane[6].receiver.hit_offset_TRELLIS_FF_Q_2/Q
    1.291 +0.831  hits.g_lane[6].receiver.window_all_LUT4_A_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z/D
    ...
    8.998 +0.122  hits.g_lane[6].receiver.chk_data_TRELLIS_FF_Q_15/DI
```

On seed 4 the parser's completion load reaches the twelve enables of
`complete` through a 3.9 ns net from `chk_kind` (-1.07 ns). The sram clock
misses on every seed on the paths already known from the twenty-second run.
The out clock's miss on seed 3 is the restart count's Gray decode.

`make cdc-check` fails on seed 1: the match reset into the record buffer's
sram-side synchronizer takes 8.33 ns against its bound of 8.33 ns.

## Fixes that followed

The window check is now taken with the offset at the fourth symbol, from an
offset formed every cycle, and the completion load is written flat from
check-stage flags (13eca76). The Gray decode is a tree (af419a8), the record
buffer and the primitive log take their own copies of the match reset for
their crossings (cabcec1, 3359d4d). The sram and eth changes of this round
were not yet in this run. No bitstream was packed.

The commits named above for runs 23 to 26 and their changes are not in the
repository's history. Their last state, cdf00b4, came back as commit d6901fe,
whose twenty-seventh run reproduced the twenty-sixth run's figures exactly.
