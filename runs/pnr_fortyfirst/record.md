# Forty-first full place and route of trg_top: make full at 63838f7, no seed meets every clock

`make -k -j5 full` from a clean clone of 63838f7, without
`--timing-allow-fail`, 6,024 s in all (the four seeds 4,059-4,942 s each
beside the simulation targets). Since the fortieth run: the counter RAM
registers its read strobe itself, the slot table's check reads a reserved
bit taken at arrival and its row reserve reads inverted copies of the
reserve, the SRAM fit compare reads an inverted copy of the head's length,
the lane receivers' word registers load off the reset and hunt enables, the
out clock's falling-edge sampler has a toggle copy of its own, and the track
assembler's sequence compare is registered as four byte compares.

## Results

No hold violation on any seed; 66,876 logic cells of 83,640. The flip-flop
repair moved 5,977, 6,037, 5,689 and 5,444 flip-flops, and left 773 on
seed 1 that a block RAM feeds more than 8 tiles from it.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | 78.2 | 79.7 | **85.1** | **81.6** |
| out (`dom_clk[1]`) | 120 | **129.8** | **132.4** | **130.5** | **123.2** |
| sram | 120 | **125.6** | 106.3 | 111.2 | 113.0 |
| hitl (`dom_clk[3]`) | 120 | **137.3** | **133.1** | **121.4** | **128.7** |
| hitr (`dom_clk[4]`) | 120 | **134.5** | **134.3** | **131.8** | **140.6** |
| trk (`dom_clk[5]`) | 120 | **149.7** | **137.7** | **157.4** | **143.5** |
| eth | 125 | **143.6** | **145.8** | **138.0** | **138.7** |
| eth_rx | 125 | 114.6 | **141.7** | **134.4** | **143.7** |

out, hitl, hitr and trk pass on every seed, where the fortieth run's
committed seed missed out and hitl. No seed meets every clock, so the
release rule is not met.

The misses (from `endpoints.md` of each seed):

- sram, seeds 2, 3 and 4 (-1.08, -0.59, -0.52 ns): the record buffer's
  `rec_first` or `rec_last` over 4.8-5.1 ns of the die into the SRAM
  controller's skid select and on through five LUTs into `head_discard`.
- sram, seed 3 (-0.66 ns, 8 endpoints): the controller's register ack into
  the sram register bridge's timeout test and write decode, over 2.7 and
  3.7 ns nets into the reset of `answer_rdata`.
- match, seeds 1 and 2 (-0.29, -0.04 ns, one endpoint): an engine's state
  through the dispatcher's idle pick (a carry chain), the generation select
  and its adder into the request post's entry.
- eth_rx, seed 1 (-0.73 ns, 9 endpoints): the MAC receiver's byte through
  five LUTs of the frame CRC, nets of 1.2-2.3 ns.

```
seed 2  clk_sram  slack -1.075 ns  builder -> event_buffer
    0.460 +0.460  builder.rec_first_TRELLIS_FF_Q/Q
    5.577 +5.117  event_buffer.next_first_LUT4_Z/C
    ...   (four LUTs)
    9.286 +0.208  event_buffer.in_valid_LUT4_A_Z_LUT4_D_Z_LUT4_Z/F
    9.408 +0.122  event_buffer.head_discard_TRELLIS_FF_Q/DI
```

## Other targets of the run

Every simulation, model, netlist and coverage target passes, and so does
every unit timing target: `out-ooc` passes again (track clock 175.5 and
164.1 MHz, out 173.4 and 173.4 MHz of 160 on seeds 1 and 2), the SRAM
controller alone 166.4 and 162.5 MHz of 160. Coverage 92.0 % (3,773 of
4,100 lines); `rate_stall` receives 2,185 records, none differing from the
model's, with 918 duplicates dropped (3,305 s); the netlist smoke test
passes (1,027 s) and its planted LUT fault is caught.

`cdc-check` fails on seed 4: the requested reset (8.42 ns) and the match
side's out hold (8.60 ns) reach the out reset copy's flip-flop
(`out_copy.rst`) against the bound of 8.33 ns. The track clock toggle's
falling-edge sample, which failed in the thirty-eighth run, is within its
bound on every seed (the copy for the sampler at 1.96 ns on seed 4).
`pnr` and `bitstream` fail because no seed meets every clock.

## Fix that followed

83fd12b: the SRAM controller takes the record port into a register stage
of its own before the skid select (the port's ready stays one gate of
flip-flops), and the dispatcher keeps each engine's next generation, so no
adder follows the generation select. df35938 (before this run's results)
gave the acknowledgement decode a reset copy of its own. The register
bridge's timeout path, the MAC receiver's CRC and the out reset copy's
crossing were not changed. The picture is seed 4's placement.
