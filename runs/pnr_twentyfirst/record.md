# Twenty-first full place and route of trg_top: the take copied a cycle ahead

This run was made with `make -k pnr` from a clean clone of commit c2894e0,
without `--timing-allow-fail`, four seeds side by side, followed by `make
cdc-check`. nextpnr took 1,442-2,376 s a seed. Against the twentieth run
the reader's bank slices load a kept copy of the take, formed a cycle ahead
from the next values of the queue's offer and the reader's busy flag and
lookup step, instead of starting a cycle late, and the MAC receiver decides
the request words' loads a byte ahead.

## Results

Every seed routes and exits 1; no hold violation.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | 62.8 | 58.8 | 54.3 | 57.2 |
| out (`dom_clk[1]`) | 120 | **129.5** | **124.8** | 112.1 | 117.8 |
| sram | 120 | 110.5 | 117.5 | 81.1 | 109.3 |
| hitl (`dom_clk[3]`) | 120 | **122.3** | **125.1** | 106.2 | 104.8 |
| hitr (`dom_clk[4]`) | 120 | **126.0** | **121.8** | **129.2** | **122.6** |
| trk (`dom_clk[5]`) | 120 | **132.7** | **146.8** | **132.2** | **125.0** |
| eth | 125 | **134.1** | 120.6 | **126.1** | **125.0** |
| eth_rx | 125 | **142.7** | **145.0** | 119.6 | **128.7** |

eth_rx is met on three seeds (one in the twentieth run). The match clock
fails on every seed by 3.4 to 5.9 ns. The copy of the take needs the AND
of the sixteen slices' done flags for the busy flag's next value, and
synthesis shares one LUT for the sixteen copies' inputs, so the path
crosses the die twice:

```
$glbnet$clk_match  slack -5.930 ns  builder.reader -> builder.reader
    0.460 +0.460  builder.reader.done_TRELLIS_FF_Q_1/Q
    4.142 +3.682  builder.reader.active_LUT4_B_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1/D
    ...
   12.208 +0.208  builder.reader.g_bank[0].take_copy.d_LUT4_Z/F
   18.430 +6.222  builder.reader.g_bank[7].take_copy.copy_stage_TRELLIS_FF_Q/M
```

`make cdc-check` fails on seed 1: the match reset reaches the reset
synchronizers of the primitive log's out side in 8.39-8.41 ns against the
bound of 8.33 ns (crossing 21). The other three seeds pass.

## Fix that followed

The reader went back to its form of df18309 (the take in the same cycle
in every slice), keeping only the requests gated by each slice's done flag
without the busy flag (commit 00525f6, the twenty-second run). The
primitive log's reset crossing is left open.
