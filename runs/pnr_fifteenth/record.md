# Fifteenth full place and route of trg_top: the Ethernet blocks fixed below their pins

This run was made with `make -k pnr` from a clean clone of commit 79d536b,
without `--timing-allow-fail`, four seeds side by side, followed by `make
cdc-check` in the same clone. The SRAM record CRC was then written as a
packed array of taps; commit 771eb01 writes the same taps as one flat vector
(which Icarus accepts), with the same logic.

## Fixes since the fourteenth run

- The floorplan fixes `event_buffer.tx_buffer.words` and
  `register_bus.handler.reply_mem` at sites 26 and 25 of block RAM row 22,
  below the Ethernet pins, so that the MAC is pulled away from the right
  lanes' corner.
- The SRAM record CRC is an XOR of each bit's taps.

## Results

Every seed routes (router1 1,643-1,914 s) and exits 1; no hold violation
on any seed. Figures as read from `pnr_summary.md.failed` and each seed's
`endpoints.out` when the run ended:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Fourteenth, best |
|---|---|---|---|---|---|---|
| match | 80 | 65.6 | 78.3 | 74.5 | 78.4 | 79.6 |
| out (`dom_clk[1]`) | 120 | 107.0 | 114.2 | 103.9 | 105.3 | 121.2 |
| sram | 120 | 107.8 | 99.8 | 106.7 | **125.7** | 117.4 |
| hitl (`dom_clk[3]`) | 120 | 108.3 | 99.2 | 104.2 | 108.8 | 112.8 |
| hitr (`dom_clk[4]`) | 120 | 119.5 | 113.0 | 107.0 | 111.3 | 95.2 |
| trk (`dom_clk[5]`) | 120 | **140.8** | **134.1** | **135.8** | **147.3** | 144.0 |
| eth | 125 | **133.0** | **125.1** | **133.6** | 112.2 | 129.3 |
| eth_rx | 125 | 120.5 | 124.4 | **129.8** | **137.7** | 127.6 |

Failing endpoints (seeds 1-4): match 159 / 8 / 163 / 11, sram 73 / 127 /
109 / 0, out 48 / 28 / 11 / 33, hitl 32 / 59 / 9 / 16, hitr 1 / 10 / 10 / 1,
eth 0 / 0 / 0 / 1.

`make cdc-check` fails on seed 4: the out reset (`out_copy`, through the
OR with its crossing count's valid flag) reaches the job FIFO's reset
synchronizer in the match domain (`output_path.job_fifo.sync_wr_rst`) and
its write-side reset in 8.99 ns, over the 8.33 ns bound.

The right lanes gained most: hitr went from 80.8-95.2 MHz to 107.0-119.5,
with 1 to 10 failing endpoints instead of 140 to 216, and eth met its clock
on three seeds. The match domain, out and sram lost on most seeds: the
readout blocks now fixed at the top middle take space the matching core and
the SRAM controller had used. The change is mixed and is kept, because the
hit lanes were the largest group of failing endpoints.

## Rerun at 771eb01

The build folder of this run was lost when the machine was replaced, so the
same design (771eb01, the taps written as one vector) was run again with
`make -k pnr` and `make cdc-check` from a clean clone. Every seed gave the
same figures to the last digit, the same failing endpoint counts and the
same clock-crossing failure; nextpnr took 1,363-1,402 s a seed with no
other job on the machine. The pictures and excerpts below are from that
rerun.

Largest groups of failing endpoints (failing endpoints / worst slack in ns):

| Clock | From | To | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| match | engines | crossbar job RAMs | 77 / -2.74 | - | 128 / -0.93 | - |
| match | crossbar slice | builder reader | 45 / -0.82 | - | 31 / -0.77 | 11 / -0.26 |
| sram | sram reset | record buffer | 56 / -0.47 | 73 / -1.34 | 77 / -1.04 | - |
| sram | SRAM controller | SRAM controller | 4 / -0.94 | 38 / -0.91 | 12 / -0.34 | - |
| sram | read word | sender | 1 / -0.44 | 1 / -1.69 | 1 / -0.26 | - |
| out | register bridge | out register block | 7 / -1.01 | 7 / -0.41 | 8 / -1.29 | - |
| out | out reset | job FIFO, primitive log | 11 / -0.37 | 11 / -0.42 | 1 / -0.33 | 27 / -1.16 |
| hitl | receivers | receivers | 32 / -0.90 | 59 / -1.75 | 9 / -1.26 | 16 / -0.86 |
| hitr | receivers | receivers | 1 / -0.04 | 10 / -0.52 | 10 / -1.01 | 1 / -0.65 |
| eth | eth reset | statistics scanner | - | - | - | 1 / -0.91 |

Seed 1's worst match path, from the SDF (`endpoints.md`):

```
$glbnet$clk_match  slack -2.744 ns  matching.g_engine[*] -> matching.xbar
    0.460 +0.460  matching.g_engine[1].engine.req_load_TRELLIS_FF_Q/Q
    1.712 +1.252  matching.xbar.post_engine_LUT4_Z/D
    5.572 +3.652  matching.xbar.post_valid_LUT4_Z/D
   10.083 +4.303  matching.xbar.post_entry_LUT4_Z_11/D
   15.172 +4.881  matching.xbar.g_bank[9].entry.0.1$RAMW_SLICE/B1
```

The receivers' worst paths end in the silence count's reset inputs (a
clear six LUTs deep, then a 3.0-3.2 ns net to the count's LSR); the out
register block's in its address decode (eight LUTs behind the bridge's
address register); the builder reader's in a crossbar slice's ready, which
synthesis formed from the slice arbiter's carry chain and `upto` terms; the
sram reset's in the record port's ready (a 6.4-6.8 ns net from the domain
reset flip-flop); the out reset's in the OR with the count's valid flag
(3.6-4.7 ns to it, 2.6-3.4 ns from it).

`units_fifteenth_seed1.png`: engines (red) across the upper half, the
crossbar's merges and returns (orange, yellow) and the builder (purple) in
the lower middle, banks (blue) and lane fronts (cyan) at both sides.

## Fix that followed

A reset copy for the job FIFO's write side (cde43bc) was made for the
clock-crossing failure, then reverted: top-unit's domain-reset case
requires the FIFO to take a job in the first cycle after the out reset,
and fails with it. The crossing stays open. For the other groups these changes are the next step, each
written against one group and none in this commit or routed yet: the out
reset as one flip-flop in the out copy of the crossing count, copies of the
out reset for the primitive log, of the sram reset for the record port and
of the eth reset for the statistics scanner, the out register block's
decode from registered page flags, a flip-flop for each crossbar slice's
OR of the engines' wants, the receivers' silence count run a cycle behind
a registered clear, and a second fabric register for the SRAM read word.
In unit tests the last of these made the SRAM testbench's limit of nine
cycles for a pending rewind too short, and the primitive log's reset copy
needs the top-level domain-reset cases to pass first.

The engines' request post was tried with a register stage (`REQ_STAGES`
1): the crossbar's unit test then found a no-timeout envelope of 18 beats,
below the specification's 19, so that path needs another fix.

## Not checked

No bitstream was packed.
