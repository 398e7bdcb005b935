# Fourteenth full place and route of trg_top: receivers' streaks as counters

This run was made with `make -k pnr` from a clean clone of commit 96b83b7,
without `--timing-allow-fail`, four seeds side by side, followed by `make
cdc-check` in the same clone.

## Fixes since the thirteenth run

- The receiver's hit-count, code-error and bad-frame streaks are saturating
  counters instead of shift registers of ones (`make streak-proof`).
- Each lane registers the offset tables' write port (read-back four cycles
  after the address).
- The aborted-job counter counts registered engine flags and saturates on
  its carry.

## Results

Every seed routes (router1 1,732-2,183 s) and exits 1; no hold violation
on any seed. Figures as read from `pnr_summary.md.failed` and each seed's
`endpoints.out` when the run ended:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Thirteenth, best |
|---|---|---|---|---|---|---|
| match | 80 | 75.3 | 79.6 | 79.1 | 77.0 | 75.8 |
| out (`dom_clk[1]`) | 120 | 111.0 | **121.2** | 114.2 | 108.9 | 115.1 |
| sram | 120 | 116.3 | 117.4 | 112.6 | 109.6 | 117.5 |
| hitl (`dom_clk[3]`) | 120 | 110.0 | 107.6 | 107.4 | 112.8 | 104.7 |
| hitr (`dom_clk[4]`) | 120 | 82.9 | 80.8 | 95.2 | 90.5 | 88.7 |
| trk (`dom_clk[5]`) | 120 | **144.0** | **141.2** | **137.9** | **141.0** | 154.7 |
| eth | 125 | **129.3** | **125.7** | 119.5 | 115.8 | 128.5 |
| eth_rx | 125 | 117.4 | **127.3** | **127.6** | 118.8 | 134.2 |

Failing endpoints (seeds 1-4): match 25 / 3 / 2 / 11, sram 3 / 3 / 4 / 7,
out 8 / 0 / 7 / 8, hitl 14 / 22 / 22 / 8, hitr 140 / 216 / 171 / 206.
`make cdc-check` passes on all four seeds (0 failures). 77 % of the logic
cells.

The streak counters took most of hitl's failing endpoints away (62-165 in
the thirteenth run, 8-22 here); the match clock misses by 0.4 and 0.9 MHz
on seeds 2 and 3, with two and three endpoints. The right lanes still carry
most failing endpoints: the MAC had been placed over their corner in the
twelfth and thirteenth runs, and its transmit buffer's block RAM sat at the
bottom right.

## Fix that followed

The floorplan fixes the transmit buffer's block RAM and the register
replies' block RAM at sites 26 and 25 of row 22, below the Ethernet pins,
and the SRAM record CRC is formed from its taps (fifteenth run).

## Not checked

The build folder of this run was lost when the machine was replaced, before
this record was written: no placement picture, no report excerpt beyond the
figures above (noted when the run ended) and no bitstream.
