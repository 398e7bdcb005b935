# Thirty-eighth full place and route of trg_top: make full at 3c5931e, the committed seed misses hitr by 0.16 ns

`make -k -j5 full` from a clean clone of 3c5931e (6,399 s in all, the four
seeds 4,215-5,263 s each beside the simulation targets and, for its last
twenty minutes, beside the next run's synthesis), without
`--timing-allow-fail`. Since the thirty-seventh run the builder reader's
take is the offer and one registered free flag for every load (the
per-bank copies of the flag are gone).

## Results

No hold violation on any seed; 66,049 logic cells of 83,640. The flip-flop
repair moved 5,954, 6,272, 6,090 and 6,800 flip-flops.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | **83.6** | 79.5 | 77.2 | 77.4 |
| out (`dom_clk[1]`) | 120 | **128.9** | **122.6** | **122.2** | **134.2** |
| sram | 120 | **131.3** | **123.7** | 109.2 | 119.6 |
| hitl (`dom_clk[3]`) | 120 | **132.6** | 111.9 | **124.3** | 117.9 |
| hitr (`dom_clk[4]`) | 120 | 117.7 | 104.5 | **142.9** | **133.8** |
| trk (`dom_clk[5]`) | 120 | **138.5** | **134.7** | **144.4** | **137.7** |
| eth | 125 | **137.7** | **134.6** | **136.3** | **125.9** |
| eth_rx | 125 | **135.8** | **145.9** | **147.8** | **130.7** |

The reader's take no longer appears among the misses, and trk passes on
every seed again. The committed seed misses only hitr; no seed meets every
clock, so the release rule is not met.

The misses (from `endpoints.md` of each seed):

- hitr, seed 1 (-0.16 ns, one endpoint): the hitr link register block's
  traffic counters, from one of sixteen LFSR prescalers (placed by their
  events) through the one-hot gather (nets of 3.8 and 2.6 ns, three LUTs)
  into the decode register.
- match, seeds 2 to 4 (-0.07, -0.45, -0.41 ns, 6 to 30 endpoints): the
  builder's crossing copy through the queue's arrival ages, two carry chains
  in series, into the slot waits (as on seed 3 of the thirty-seventh run).
- hitl and hitr, seeds 2 and 4: lane receivers 10, 1 and 6, from the hunt
  flag, a reset copy or the check stage's kind through three to five LUTs
  into the byte registers' or the frame flag's enables (nets of 2.1-4.2 ns).
- sram, seed 3 (-0.83 ns, 69 endpoints): the event buffer's reset copy over
  3.7 ns into the acknowledgement decode; seed 4 (-0.03 ns): the record
  buffer's block RAM output into `out_data`.

```
seed 1  dom_clk[4]  slack -0.164 ns  hitr_registers.traffic_counters
    0.460 +0.460  hitr_registers.traffic_counters.prescale_TRELLIS_FF_Q_69/Q
    4.497 +4.037  (one LUT)  state_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z/F
    7.271 +2.774  (one LUT)  state_LUT4_Z_1_D_LUT4_Z/F
    8.374 +1.103  (one LUT)  state_LUT4_Z_1/F
    8.496 +0.122  hitr_registers.traffic_counters.taken_state_TRELLIS_FF_Q/DI
```

## Other targets of the run

Every simulation, model, netlist, coverage and unit timing target passes
but two:

- `out-ooc` fails: alone, the track clock reaches 158.5 and 150.2 MHz of
  160 (seeds 1 and 2); its path runs from the assembler's ready flags
  through the take, the pops and the overflow check, five LUTs into the
  overflow flag's reset. The out path changed in 49ce9a4 (the registered
  sequence compare and the write window flag).
- `cdc-check` fails on seed 4: the track clock toggle reaches the out
  clock's falling-edge sample in 4.69 ns against the bound of 4.17 ns
  (half an out cycle) of crossing 8. It passed on every seed of runs 24 to
  37.

Coverage 91.9 % (3,724 of 4,051 lines); `rate_stall` receives 2,185
records (918 duplicates dropped); the netlist smoke test passes.

## Fix that followed

The counter RAM gathers the visited LFSR in two registered steps, and the
flip-flop repair pulls a flip-flop fed straight by a block RAM to that block
RAM (15f9df8); the queue's arrival wait is one carry chain deep after the
count (e3138b6). The lane receivers' paths, the event buffer's reset copy
and the clock toggle's sample were not changed.

For `out-ooc`, a take register loaded from the flags' next values was
tried alone (out-unit passes with a check against the flags): the path
into the overflow flag went, but seed 1 then missed trk at 155.7 MHz (the
head read through the registered sequence compare, six levels) and out at
151.6 MHz (the slot table's reservation check into `result_late`, logic
that had not changed), and seed 2 passed (160.9 and 179.7 MHz). It did not
make the target pass, so it was not kept, and `out-ooc` stays a listed
miss. The picture is seed 1's placement.
