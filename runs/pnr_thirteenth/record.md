# Thirteenth full place and route of trg_top: the second round, and the hit lanes behind

This run was made with `make -k pnr` from a clean clone of commit 5054ac0,
without `--timing-allow-fail`, four seeds side by side, started while the
twelfth run was still routing. It carries the second round of fixes that
the eleventh run's endpoint lists called for.

## Fixes since the twelfth run

- SRAM controller and builder register blocks decode an access where it
  arrives; the controller and the transmit buffer's read side run on their
  own reset copies; the acknowledgement judge and the reduced header are
  taken out of the long paths.
- MAC register port and counters decode on arrival; the register bus's eth
  slaves get their own address copy; the statistics buffer is read through
  its block's output register; the transmit reader's ready is registered.
- Hit path: a reset released one cycle early, of which each bank and each
  lane FIFO takes its own one-stage copy, so that both leave reset on the
  old edge with the long net ending beside them; a skid register between
  clustering and each bank; every counter event registered once more on
  its way to the register blocks.

Synthesis and packing: 64,621 of 83,640 logic cells (77 %), against 75 % in
the twelfth run. The tie step tied 283 flip-flops.

## Results

Every seed routes (router1 2,225-2,803 s, slower than the twelfth run's
1,702-1,941 s beside the other runs) and exits 1; no hold violation. From
`pnr_summary.md.failed`:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Twelfth, best |
|---|---|---|---|---|---|---|
| match | 80 | 74.8 | 72.0 | 75.8 | 68.4 | 76.6 |
| out (`dom_clk[1]`) | 120 | 108.6 | 109.2 | 113.1 | 115.1 | 122.0 |
| sram | 120 | 106.4 | 116.3 | 117.5 | 115.4 | 110.8 |
| hitl (`dom_clk[3]`) | 120 | 98.2 | 104.7 | 89.5 | 100.1 | 117.2 |
| hitr (`dom_clk[4]`) | 120 | 80.9 | 88.7 | 70.6 | 87.8 | 101.5 |
| trk (`dom_clk[5]`) | 120 | **154.7** | **139.1** | **136.3** | **152.2** | 151.6 |
| eth | 125 | 106.3 | 122.7 | **128.5** | **127.4** | 116.0 |
| eth_rx | 125 | **125.5** | **134.2** | **133.1** | **131.9** | 127.1 |

Failing endpoints (seeds 1-4): sram 13 / 6 / 3 / 2, eth 4 / 1 / 0 / 0,
out 8 / 12 / 7 / 7, match 36 / 38 / 32 / 100, hitl 62 / 58 / 165 / 93,
hitr 410 / 335 / 431 / 260. `make cdc-check` passes on all four seeds
(`cdc_check: 4 reports, 0 failures`).

The readout units are nearly closed: eth meets its clock on two seeds,
eth_rx on all four, and sram and eth keep a handful of endpoints. The hit
lanes got worse, and they now carry almost all of the failing endpoints.

| Clock | From | To | Seeds 1-4 (endpoints / worst ns) |
|---|---|---|---|
| hitr | lane receivers | the same receivers | 409/-4.02, 334/-2.94, 431/-5.83, 260/-3.06 |
| hitl | lane receivers | the same receivers | 62/-1.85, 58/-1.22, 159/-2.84, 90/-1.66 |
| match | engines' abort flags | aborted-job counter | 32 on every seed, -0.69 to -2.12 |
| match | lane clustering | lane banks | seed 4: 57/-1.35 |
| out | register bridge | out register block | 7-8 on every seed, -0.35 to -0.87 |

## Cause

The receivers' worst paths are short in logic and long in wire: in lane 14
on seed 1, `chk_kind` to `hit_counted` is one net of 4.39 ns and the path
has two more of 3.2-3.3 ns, all inside one receiver. A right lane's
receiver keeps half its cells within 4-6 tiles of their median, but its
tenth farthest lie 29 to 40 tiles away, against 11 for lane 3 on the left.
The right half of the die holds the right lanes (18,652 cells), the SRAM
controller (median x 111, y 64), the register bus (x 93, y 27) and the MAC,
whose median sits at x 110, y 9 on both the twelfth and thirteenth runs
although its pins are at x 49 to 65 on the top edge; the matching core
(43,855 cells) takes the left and middle. In the top right corner
(x > 90, y < 24) the MAC had 4,177 cells against 1,975 of lanes 12 to 15.
The abort counter's path is the old one (its fix was made after this run
started), and the second round's extra registers (skid, event copies) add
2 % of the logic cells.

## Fix that followed

- The receiver's streak counts (a 15-bit shift register of ones whose middle
  stages the placer left 30 tiles away) became saturating counters, proved
  equal by induction (`make streak-proof`).
- The aborted-job counter adds registered flags; the offset tables' port is
  registered at each lane.
- The floorplan fixes the transmit buffer's block and the register replies
  below the Ethernet pins, to pull the MAC out of the right lanes' corner.
- The SRAM record CRC is formed from its taps.

## Not checked

No bitstream was packed. The pictures are `seed1_placement.png` and
`units_thirteenth_seed1.png` (red engines across the top, grey the
register bus, MAC and SRAM controller to the right).
