# Twenty-second full place and route of trg_top: the reader back to one cycle

This run was made with `make -k pnr` from a clean clone of commit 00525f6,
without `--timing-allow-fail`, four seeds side by side, followed by `make
cdc-check`. nextpnr took 1,347-1,791 s a seed. The reader takes its job in
all sixteen bank slices in the cycle of the take again, as in df18309, and
each slice's requests are gated by its done flag alone. The MAC receiver's
word loads decided a byte ahead, the pointer masks from carry chains and the
builder's copy of the match count are in.

## Results

Every seed routes and exits 1; no hold violation; `make cdc-check` passes
on all four seeds. Logic cells 66,162 of 83,640 (79 %), block RAMs 176 of
208.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | **83.6** | 76.0 | **82.1** | 78.8 |
| out (`dom_clk[1]`) | 120 | **124.9** | 118.5 | **123.5** | **125.8** |
| sram | 120 | **123.6** | 97.0 | 118.0 | 110.2 |
| hitl (`dom_clk[3]`) | 120 | 92.7 | 103.8 | 118.1 | 103.3 |
| hitr (`dom_clk[4]`) | 120 | **122.9** | **132.8** | 117.4 | **133.5** |
| trk (`dom_clk[5]`) | 120 | **142.7** | **138.8** | **135.5** | **127.4** |
| eth | 125 | 123.5 | 113.7 | 121.1 | 112.1 |
| eth_rx | 125 | **127.3** | 124.7 | **126.2** | 124.7 |

Failing endpoints: seed 1 eth 3 (-0.10 ns) and hitl 3 (-2.46 ns); seed 3
eth 7 (-0.26), sram 1 (-0.15), hitl 1 (-0.13) and hitr 1 (-0.19); seeds 2
and 4 miss five and six clocks. Seed 1 meets match, out, sram, hitr,
track and eth_rx; seed 3 misses four clocks with ten endpoints in all.

Seed 1's hitl path is the receiver's end-word check, from the first
crossing's register through the hit offset's carry chain and the window
compare (a 4.3 ns net from `first`, in lane 4):

```
$glbnet$dom_clk[3]  slack -2.457 ns  hits.g_lane[*] -> hits.g_lane[*]
    0.460 +0.460  hits.g_lane[4].receiver.first_TRELLIS_FF_Q/Q
    4.742 +4.282  hits.g_lane[4].receiver.hit_offset_CCU2C_S1$CCU2_COMB1/B
    ...
    9.636 +0.808  hits.g_lane[4].receiver.word_crc_ok_LUT4_C_Z_LUT4_Z/D
```

The eth paths run from the register bus handler and the bridge into the
MAC's transmit side (-0.10 to -0.92 ns), the sram paths from the read word,
the record buffer and the sram reset into the controller.

## Not done

No further run was made in this round. The receiver's end-word check and
entry zeroing, the register bus's paths into the MAC and the sram reset's
net into the register bridge are the open causes; see the README's known
issues. No bitstream was packed.
