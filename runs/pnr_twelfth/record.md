# Twelfth full place and route of trg_top: every endpoint listed, the first round of its fixes

This run was made with `make -k pnr` from a clean clone of commit 2db03e5,
without `--timing-allow-fail`, four seeds side by side beside other jobs.
It is the fourth attempt at the whole board with every unit in.

## What the eleventh run could not show

nextpnr prints one path per clock, so the eleventh record named one worst
path per clock and seed. The eleventh run's routed netlists were read back
into nextpnr (`--no-pack --no-place --no-route --sdf`) and `pnr/sta.py`
timed every endpoint from the SDF. It agreed with nextpnr's worst path on
every clock of the four seeds, and it listed 192 failing endpoints in the
match domain of seed 1, 196 in sram, 236 in hitr, 178 in eth, grouped by the
units at their two ends. The groups were the fix list of this run; the
table below gives the largest (failing endpoints / worst slack in ns, seed 1
of the eleventh run).

| Clock | From | To | Eleventh, seed 1 |
|---|---|---|---|
| hitr | lane receivers | the same receivers | 199 / -2.84 |
| sram | register bridge | SRAM controller's register block and counters | 99 / -3.61 |
| sram | sram domain reset | SRAM controller | 94 / -1.44 |
| eth | eth domain reset | MAC transmitter | 79 / -2.67 |
| eth | register bus | MAC registers and counters | 71 / -2.15 |
| match | accept rules (half-width) | builder queue | 33 / -1.79 |
| match | left link state | lane banks | 47 / -1.43 |
| match | lane banks | lane clustering | 76 / -0.96 |
| match | engines' abort flags | aborted-job counter | 32 / -1.22 |

A second cause showed in the placement. nextpnr drives every constant input
from one cell, and the 379 flip-flops whose data input synthesis tied to a
constant (reset synchronizers' first stages, set-and-clear flags) sat a
median 6 tiles from the cells they feed (90th percentile 44), against 2 (15)
for the others. Lane 15's aligner flags sat 50 rows below its receiver.

## Fixes

- Every flip-flop with a constant data input gets a constant LUT4 of its own
  (`syn/tie_cells.py`, 248 in this netlist), packed beside it.
- Hit path: the offset read-back registered at each lane, a registered lane
  state at each bank, a registered FIFO read-side reset per lane, receiver
  and bank flags written as logic.
- Builder and SRAM controller: the half-width and the accept's window ends
  registered, the record buffer read through a register, the fit compares
  on registers, per-bank request registers in the reader, registered space
  and ring-size flags.
- Register bus and MAC: every register block decodes an access where it
  arrives and answers a cycle later, counter RAMs with their own reset copy,
  the bridge's registered domain-reset copy, the MAC transmitter's own reset
  copy, the reply byte and the received bytes registered again.
- Output slots: each partial frame CRC bit as an XOR of its taps.

Synthesis gave 58,319 LUT equivalents; nextpnr packs 63,475 of 83,640
logic cells (75 %).

## Results

Every seed routes (router1 1,702-1,941 s) and exits 1 on its first failing
clock; no seed has a hold violation. From `pnr_summary.md.failed`:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Eleventh, best |
|---|---|---|---|---|---|---|
| match | 80 | 76.6 | 73.2 | 72.0 | 73.9 | 69.7 |
| out (`dom_clk[1]`) | 120 | 103.3 | **122.0** | 103.9 | 113.8 | 106.8 |
| sram | 120 | 102.3 | 110.8 | 92.0 | 105.0 | 85.2 |
| hitl (`dom_clk[3]`) | 120 | 112.8 | 108.4 | 111.0 | 117.2 | 106.2 |
| hitr (`dom_clk[4]`) | 120 | 87.7 | 93.0 | 95.7 | 101.5 | 89.5 |
| trk (`dom_clk[5]`) | 120 | **137.1** | **151.6** | **144.2** | **150.5** | 133.6 |
| eth | 125 | 113.6 | 116.0 | 110.8 | 96.9 | 99.9 |
| eth_rx | 125 | 123.1 | **127.1** | 120.6 | **125.1** | 135.4 |

Failing endpoints from `pnr/sta.py` (seeds 1-4): match 61 / 46 / 72 / 51,
sram 58 / 38 / 73 / 41, hitr 119 / 49 / 165 / 160, hitl 9 / 57 / 24 / 5,
eth 77 / 49 / 112 / 54, out 16 / 0 / 12 / 9. Every seed's analysis agrees
with nextpnr.

## What is left

| Clock | From | To | Seeds 1-4 (endpoints / worst ns) |
|---|---|---|---|
| hitr | lane receivers | the same receivers | 119/-3.08, 49/-2.42, 165/-2.11, 160/-1.52 |
| sram | register bridge | SRAM controller | 56/-1.44, 38/-0.69, 64/-2.54, 41/-1.19 |
| eth | eth reset | MAC transmitter | 22/-0.80, 22/-0.62, 28/-1.03, 22/-2.31 |
| match | engines' abort flags | aborted-job counter | 32 on every seed, -0.55 to -1.23 |
| match | crossbar arbiter | builder reader's request registers | seed 3: 24/-1.38 |
| match | table address | lane offset tables' write data | seed 4: 2/-0.57, one 7.25 ns net |
| out | register bridge | out register block | 8/-1.35, 0, 10/-1.30, 8/-0.46 |

The receivers' worst paths run from the FIFO's write flag through the hunt
state to the code-error streak, and the streak's flip-flops sat 30 tiles
from the rest of lane 14's receiver (`code_streak` at x 90, y 51, its
receiver's median at x 115, y 19): a 15-bit shift register of ones whose
middle stages connect only to each other, which the placer left where the
density put it. The abort counter adds eight engines' flags and compares a
32-bit sum in one cycle after 4 ns nets. The second round of fixes, already
made for the thirteenth run, covers the SRAM controller's, the MAC's and the
builder's register blocks, the eth and sram reset copies, the bank's early
reset and a skid between clustering and each bank.

## Clock crossings

With each seed's list of endpoints between clocks, `make cdc-check` passes
on all four seeds for the first time: `cdc_check: 4 reports, 0 failures`.
The match reset now reaches each lane FIFO from a copy beside it.

## Also tried

nextpnr's `--tmg-ripup` on the eleventh run's netlist (seeds 1 and 2,
static placer): after 3,600 s of router1 it still had 2,500-8,000 arcs to
route on both seeds and was stopped, against 1,632-1,687 s for the whole
routing without it.

## Not checked

The first round's registered FIFO reset, which this run contains, released
the lane FIFOs a match cycle late and failed `top-unit`; it was replaced
by a copy of the early reset after this run started (36653e2). No bitstream
was packed. The pictures are `seed1_placement.png` and
`units_twelfth_seed1.png` (cyan receivers and lane FIFOs, blue banks,
green clustering, red engines, purple builder).
