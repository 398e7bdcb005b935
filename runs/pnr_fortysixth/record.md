# Forty-sixth place and route of trg_top: make pnr cdc-check at c69ee78

`make -k -j5 pnr cdc-check` from a clean clone of c69ee78, 2,944 s, beside
simulations of other work. Since the forty-fifth run: the crossing strobe's
own kept copy beside the sram phase mark, the crossing bounds between outputs
of one PLL less 0.5 ns of skew (the strobe into the sram domain held to
3.67 ns), the out restart count's gray decode in two registered stages, and
the MAC receiver's byte counters cleared in the preamble.

## Results

No hold violation on any seed. From `pnr_summary.md` (MHz):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | **86.6** | **83.2** | **84.4** | **82.7** |
| out (`dom_clk[1]`) | 120 | 116.5 | **136.6** | **133.5** | **139.8** |
| sram | 120 | **136.5** | 111.2 | **122.4** | **121.5** |
| hitl (`dom_clk[3]`) | 120 | **128.1** | **134.1** | **131.5** | **130.5** |
| hitr (`dom_clk[4]`) | 120 | **132.7** | **128.5** | **125.5** | **121.9** |
| trk (`dom_clk[5]`) | 120 | **127.2** | **153.5** | **154.5** | **126.0** |
| eth | 125 | 124.4 | **137.5** | **137.4** | **128.8** |
| eth_rx | 125 | **132.6** | **136.3** | **156.6** | 110.0 |

Seed 3 meets every clock; the committed seed misses out and eth. The paths
fixed after the forty-fifth run (the restart count's decode, the receiver's
byte index) are gone. `cdc-check` passes on all four seeds with the tighter
bounds: the crossing strobe reaches the sram phase mark in 1.06 to 1.17 ns
of 3.67 from its new copy, the sram phase-0 strobe reaches the out mark in
2.17 to 3.39 ns of 3.67 and the out mark the sram samples in 1.05 to 2.51.

The misses:

- out, seed 1 (-0.255 ns): the out slot table's 64-way select of a slot's
  reserved bit by the arriving result's slot, six LUTs deep, into
  `arrived_reserved`.
- eth, seed 1 (-0.038 ns): the eth reset over a 2.9 ns net through the
  MAC's request take into the enable of the learned event address.
- sram, seed 2 (-0.656 ns, 16 endpoints): the writer's head discard through
  the head's take and load over a 3.0 ns net into the length copy's enable,
  the path of the forty-fifth run's seed 2.
- eth_rx, seed 4 (-1.089 ns): the MAC receiver's window over a 3.6 ns net
  through the 64-bit compare of the ARP fixed fields.

```
seed 2  clk_sram  slack -0.656 ns  event_buffer -> event_buffer.length_copy
    0.460 +0.460  event_buffer.head_discard_TRELLIS_FF_Q/Q
    2.652 +2.192  event_buffer.head_discard_LUT4_C/F
    4.682 +2.030  event_buffer.in_valid_LUT4_C/F
    6.022 +1.340  event_buffer.in_load_LUT4_Z/F
    8.989 +2.967  event_buffer.length_copy.copy_stage_TRELLIS_FF_Q_13/CE
```

## Fixes that followed

The ARP and fragment fields are compared from the registered window a byte
later (1893d7d), the MAC's learned addresses load a cycle after their
message from registered decisions (ec1c3aa), and the length copy's load is
one kept LUT beside the copy (6072b7e). The out slot table's select was not
changed. The picture is seed 3's placement.
