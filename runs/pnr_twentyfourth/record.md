# Twenty-fourth full place and route of trg_top: SRAM, eth and receiver changes together

This run was made with `make -k pnr` from a clean clone of commit efbc3e7,
without `--timing-allow-fail`, four seeds side by side, followed by `make
cdc-check`. nextpnr took 2,279-3,127 s a seed, with a second run and unit
tests on the machine. Since the twenty-third run: the receiver's window check
taken with the offset and its completion load written flat, the SRAM
controller's header judged from its head register with its write and discard
registered a cycle ahead, the register strobe into the controller straight
from a flip-flop, the MAC's register port and the request handler's reply
bytes, the receive verdict registered at the frame's end, the Gray decode as
a tree and the primitive log's read-side reset copy.

## Results

Every seed routes and exits 1; no hold violation; `make cdc-check` passes on
all four seeds. Logic cells 66,243 of 83,640 (79 %), block RAMs 176 of 208.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | 79.5 | 76.8 | 79.8 | 75.0 |
| out (`dom_clk[1]`) | 120 | **130.2** | **126.5** | **126.8** | **122.8** |
| sram | 120 | 93.5 | 96.0 | 101.6 | 96.8 |
| hitl (`dom_clk[3]`) | 120 | 109.4 | 100.9 | 101.5 | 89.3 |
| hitr (`dom_clk[4]`) | 120 | 118.2 | **127.8** | 102.7 | **132.2** |
| trk (`dom_clk[5]`) | 120 | **137.2** | **138.0** | **136.7** | **138.2** |
| eth | 125 | 110.3 | 121.0 | 116.0 | **127.8** |
| eth_rx | 125 | 121.2 | 117.3 | **133.0** | 104.0 |

This round made things worse. Three of the changes moved a long path rather
than removing it:

- The receiver's check stage held a zeroed copy of the word (32 flip-flops
  behind a reset formed from the window and order checks). Its reset became
  the receivers' worst path on every seed, to -2.86 ns and 143 endpoints on
  seed 4:

```
$glbnet$dom_clk[3]  slack -2.860 ns  hits.g_lane[*] -> hits.g_lane[*]
    0.460 +0.460  hits.g_lane[0].receiver.hit_offset_TRELLIS_FF_Q_4/Q
    4.030 +3.570  hits.g_lane[0].receiver.have_prev_LUT4_B_D_LUT4_Z_D_LUT4_Z/D
    ...
   10.836 +3.124  hits.g_lane[0].receiver.chk_data_TRELLIS_FF_Q_25/LSR
```

- The SRAM writer's registered write and discard were formed from the fit
  carry chains of the same cycle, so the head word now ran through the
  carry, the fit choice and the writer's decision (-2.36 ns on seed 1).
- The statistics scanner's record took its domain field from a decode of
  the bus address (-1.07 ns on seed 1), and the MAC receiver's 48-bit
  destination compare is a chain of eight LUTs (-1.61 ns on seed 4).

The match misses (to -0.83 ns) are the builder queue's arrival ages behind
the timing block's copy of the count and, on seeds 1 and 2, the region
banks' command decode.

## Fixes that followed

The check stage keeps one flag for a hit entry and one for a completion
point, and the word's fields are zeroed at the FIFO entry from those two
flip-flops (d77e1b0). A header's fit judgement is registered and held for a
cycle before the writer decides on it, and the controller registers a
register access before decoding it (7708b1a, 1f0765c). The scanner decodes
the domain with the counter address (d77e1b0). The receiver compares the
first five address bytes a byte ahead (75bfa0e). The builder queue has its
own copy of the match count (d3bb42c), and the record buffer its own copy of
the match reset for its crossing (cabcec1). No bitstream was packed.

The commits named above for runs 23 to 26 and their changes are not in the
repository's history. Their last state, cdf00b4, came back as commit d6901fe,
whose twenty-seventh run reproduced the twenty-sixth run's figures exactly.
