# Seventeenth full place and route of trg_top: the match post from the dispatcher

This run was made with `make -k pnr` from a clean clone of commit 98a35de,
without `--timing-allow-fail`, four seeds side by side, followed by `make
cdc-check` in the same clone. nextpnr took 1,600-1,803 s a seed while unit
tests ran beside it.

## Fixes since the fifteenth run

- The dispatcher posts each started job to the crossbar's job RAMs from its
  own registers, so the OR over the eight engines' requests is gone.
- Each crossbar slice keeps the OR of the engines' wants in a flip-flop.
- The receivers' silence count takes its clear a cycle late from a register.
- The out reset is one flip-flop in the out copy of the crossing number.

## Results

Every seed routes and exits 1; no hold violation on any seed. Logic cells
65,320 of 83,640 (78 %), block RAMs 176 of 208.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Fifteenth, best |
|---|---|---|---|---|---|---|
| match | 80 | **81.7** | 74.3 | 76.7 | 79.9 | 78.4 |
| out (`dom_clk[1]`) | 120 | 107.4 | 116.1 | 104.1 | 103.1 | 114.2 |
| sram | 120 | 102.4 | 71.9 | 110.1 | 104.2 | 125.7 |
| hitl (`dom_clk[3]`) | 120 | 97.3 | 113.0 | 104.9 | 95.5 | 108.8 |
| hitr (`dom_clk[4]`) | 120 | 111.8 | 113.0 | 113.9 | 115.3 | 119.5 |
| trk (`dom_clk[5]`) | 120 | **146.5** | **130.5** | **151.2** | **138.9** | 147.3 |
| eth | 125 | **126.0** | 118.7 | 116.3 | 120.3 | 133.6 |
| eth_rx | 125 | **142.5** | 122.4 | **126.6** | 122.7 | 137.7 |

`make cdc-check` passes on all four seeds. The out reset reaches the job
FIFO's synchronizer in 2.38 ns (8.99 ns in the fifteenth run, bound 8.33).

The match clock is met on seed 1, and the engines' post to the crossbar is
gone from every seed's list (-2.74 ns on seed 1 before). The largest groups
of failing endpoints (failing endpoints / worst slack in ns):

| Clock | From | To | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| hitl | receivers | receivers | 162 / -1.95 | 21 / -0.52 | 59 / -1.20 | 38 / -2.14 |
| sram | SRAM controller | SRAM controller | 23 / -1.43 | 41 / -5.58 | 2 / -0.11 | 32 / -1.22 |
| sram | sram reset | record buffer | 71 / -1.07 | 77 / -1.65 | 42 / -0.33 | 77 / -1.26 |
| out | register bridge | out register block | 8 / -0.98 | 7 / -0.28 | 8 / -1.28 | 10 / -1.37 |
| out | elastic buffer | job FIFO | - | - | - | 23 / -1.00 |
| hitr | receivers | receivers | 10 / -0.61 | 6 / -0.52 | 8 / -0.45 | 5 / -0.34 |
| match | match reset | builder reader | - | 8 / -0.96 | - | - |
| match | crossing strobe | timing block | - | - | 20 / -0.54 | - |

Seed 1's worst hitl path, from the SDF (`endpoints.md`):

```
$glbnet$dom_clk[3]  slack -1.945 ns  hits.g_lane[*] -> hits.g_lane[*]
    0.460 +0.460  hits.g_lane[6].receiver.chk_kind_TRELLIS_FF_Q_2/Q
    4.761 +4.301  hits.g_lane[6].receiver.chk_hit_order_LUT4_C_1_D_LUT4_Z/C
    ...
    8.289 +0.208  hits.g_lane[6].receiver.load_prev_LUT4_D/F
    9.921 +1.632  hits.g_lane[6].receiver.fifo_data_TRELLIS_FF_Q_14/LSR
```

Seed 2's worst sram path is the ring mask, which synthesis had turned into
a ripple of eight LUTs through the bits of its bit-by-bit decode:

```
$glbnet$clk_sram  slack -5.583 ns  event_buffer -> event_buffer
    0.460 +0.460  event_buffer.ring_size_TRELLIS_FF_Q/Q
    1.450 +0.990  event_buffer.ring_span_TRELLIS_FF_Q_11_DI_LUT4_Z_D_LUT4_Z/C
    ...
   12.159 +1.861  event_buffer.ring_mask_TRELLIS_FF_Q_7_DI_LUT4_C_D_LUT4_D_Z_LUT4_Z/D
```

The hitr paths run from the aligner's bit count through the boundary
compare and the realign decision into the decoder block's address, the
match paths of seed 2 from the match reset through the reader's take into
the bank steps' resets (6.7 ns and 5.7 ns nets), and of seed 3 from the
crossing strobe at the reference (a 7.3 ns net) into the seen-bit RAM's
address.

`units_seventeenth_seed1.png`: engines (red) in the upper half, crossbar
(orange, yellow) and builder (purple) in the lower middle, banks (blue) and
lane fronts (cyan) at the sides. `seed1_placement.png`: the whole
placement.

## Fix that followed

- The lane receiver chooses an entry's data fields from registered flags
  instead of the entry kind, with a simulation check of every written entry.
- The aligner's boundary flags are registered from the bit count's next
  value, and the decoder address is a choice between two candidate muxes.
- The SRAM ring mask follows from the span through one subtraction.
- The timing block takes its own copy of the crossing strobe, and the
  builder reader loads its job and bank steps on the take alone.
- The SRAM record port, the out register decode and the elastic buffer's
  write into the job FIFO are changed in the same round.

## Not checked

No bitstream was packed.
