# Thirty-seventh full place and route of trg_top: seed 4 meets every clock, the reader's copies miss match on the others

`make -k pnr cdc-check` from a clean clone of 49ce9a4, four seeds side by
side without `--timing-allow-fail`, on a machine shared with unit
simulations (3,745-4,811 s a seed, 5,555 s in all). Since the release run
(thirty-sixth), the three paths that missed there each got a fix:

- the track elastic buffer's write window flag is a register of its own
  (`trk_write_hold`, proved equal to its count's zero test by
  `write-hold-proof`);
- the track assembler's sequence compare is made on the buffer outputs and
  registered with the heads;
- the builder reader's take is formed in each bank from the offer and a
  kept per-bank copy of a registered free flag.

## Results

No hold violation on any seed; `cdc-check` passes on all four seeds (4
reports, 0 failures); 66,070 logic cells of 83,640. The flip-flop repair
moved 6,508, 6,073, 6,287 and 6,194 flip-flops.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | 77.3 | 71.4 | 74.3 | **84.4** |
| out (`dom_clk[1]`) | 120 | **127.6** | **125.6** | **125.1** | **144.6** |
| sram | 120 | **128.2** | **125.7** | 119.5 | **127.2** |
| hitl (`dom_clk[3]`) | 120 | **129.8** | **136.7** | **129.6** | **134.6** |
| hitr (`dom_clk[4]`) | 120 | **134.1** | **132.3** | 110.4 | **130.8** |
| trk (`dom_clk[5]`) | 120 | **123.9** | **141.3** | **134.8** | **133.1** |
| eth | 125 | **130.2** | **140.3** | **133.0** | **125.1** |
| eth_rx | 125 | **135.4** | **138.3** | **134.5** | **130.7** |

trk passes on every seed (115.1 and 118.3 MHz on seeds 1 and 2 of the
thirty-sixth run). Seed 4 meets every clock (eth with 0.008 ns of slack),
the committed seed does not, so the release rule is not met.

The misses (from `endpoints.md` of each seed):

- match, seeds 1 to 3 (-0.44, -1.51, -0.96 ns): the gather of the sixteen
  done flags (two nets of 1.9-2.3 and 3.8-4.5 ns) into the per-bank free
  copies across the die (a third net of 5.3-5.5 ns).
- hitr, seed 3 (-0.73 ns): lane 10's FIFO write-side reset through the
  receiver's CRC, hunt and idle-load terms into the complete flag's enable
  (nets of 3.0 and 1.7 ns).
- match, seed 3 (-0.47 ns, 14 endpoints): the builder's crossing copy
  through the queue's arrival ages (two carry chains in series) into the
  slot waits.
- sram, seed 3 (-0.03 ns): the record buffer's block RAM output (5.05 ns
  without its output register) into `out_data`.

```
seed 1  clk_match  slack -0.444 ns  builder.reader -> builder.reader
    0.460 +0.460  builder.reader.done_TRELLIS_FF_Q_6/Q
    2.392 +1.932  builder.reader.active_LUT4_C_D_LUT4_Z_D_LUT4_Z/B
    6.909 +4.309  builder.reader.active_LUT4_C_D_LUT4_Z/D
    7.361 +0.452  builder.reader.active_LUT4_C/F
   12.614 +5.253  builder.reader.g_bank[6].free_copy.d_LUT4_Z/D
   12.944 +0.330  builder.reader.g_bank[6].free_copy.copy_stage_TRELLIS_FF_Q/DI
```

## Fix that followed

The per-bank copies are gone (3c5931e): the take is the offer and the one
registered free flag for every load, so the gather of the done flags ends
at that flag and the take is one LUT of two registers in front of the
banks' registers. The seed 3 paths (lane 10's receiver, the queue's
arrival ages, the record buffer's output) were not changed.

The picture is seed 4's placement.
