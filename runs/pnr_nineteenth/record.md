# Nineteenth full place and route of trg_top: the readout round merged

This run was made with `make -k pnr` from a clean clone of commit ff5b3de,
without `--timing-allow-fail`, four seeds side by side, followed by `make
cdc-check`. nextpnr took 1,590-2,198 s a seed. Against the eighteenth run
it adds the SRAM controller's record port reset copy, second read register,
writer and CRC changes, the out register block's staged decode, the
primitive log's and the statistics scanner's reset copies and the out
path's shorter job FIFO write enable.

## Results

Every seed routes and exits 1; no hold violation; `make cdc-check` passes
on all four seeds.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | 64.6 | 70.8 | 68.1 | 73.5 |
| out (`dom_clk[1]`) | 120 | **127.5** | **124.8** | **124.2** | **125.9** |
| sram | 120 | **124.4** | 111.3 | 114.2 | 110.5 |
| hitl (`dom_clk[3]`) | 120 | **120.5** | 110.5 | 109.5 | 117.4 |
| hitr (`dom_clk[4]`) | 120 | **125.4** | **129.6** | **133.1** | 118.0 |
| trk (`dom_clk[5]`) | 120 | **129.0** | **131.5** | **138.9** | **126.6** |
| eth | 125 | **136.6** | 117.9 | **127.6** | **133.2** |
| eth_rx | 125 | 118.0 | **129.4** | 116.2 | 102.2 |

The out clock is met on every seed. Seed 1 misses only the match clock
(9 endpoints) and eth_rx (12 endpoints, -0.48 ns).

The match failures of every seed start at the builder reader's take. Its
decision is formed at the reader and reaches the done flags of the sixteen
bank slices, which sit beside the crossbar slices across the die, through
a LUT shared by all of them (-2.97 ns on seed 1):

```
$glbnet$clk_match  slack -2.969 ns  builder.reader -> builder.reader
    0.460 +0.460  builder.reader.lookup_TRELLIS_FF_Q/Q
    2.526 +0.208  builder.queue.take_LUT4_Z/F
    8.505 +5.979  builder.reader.done_TRELLIS_FF_Q_DI_LUT4_Z/D
   15.469 +6.756  builder.reader.done_TRELLIS_FF_Q_11/M
```

The eth_rx failures are in the receiver's load of the request words, whose
32 enables follow the byte position and the port checks (-1.79 ns on
seed 4).

## Fix that followed

A first attempt started each bank slice a cycle after the take (5d8e386).
It moved the builder's reads one cycle later, and the top-level case
`r_stall` then found a block with two clusters where the model has none,
so it was withdrawn. Instead each slice now forms its own copy of the take
a cycle ahead, from the next values of the registers the take is made of,
and the request is gated by the slice's done flag alone, with no change to
the timing of any read. The receiver decides the request words' loads a
byte ahead, so their enables start at a flip-flop.
