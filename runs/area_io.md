# Area of the SRAM controller, the MAC, the timing block and the link guards

The ninth place and route did not fit the device, and these four units were
charged with about 8,300 LUT equivalents (LUT4 plus twice the carry cells and
LUT RAMs) by `syn/unit_stat.py`. Each was synthesized alone with yosys
`synth_ecp5 -nowidelut` before and after, and each changed unit was placed and
routed alone with nextpnr-ecp5 0.11, `--out-of-context --placer static`, seeds
1 and 2 side by side, at a third above its clock.

## Link guards

The three guards hold the same logic, yet `hitr_guard` was charged 627 LUT
equivalents, `trk_guard` 365 and `hitl_guard` 70. The extra cells were not in
the guards. abc leaves LUTs and carry cells without a hierarchical name, and
autoname then names each after a neighbouring net. The match register block
reads the three `clock_ok` bits in its status register, so its read
multiplexer and the counters behind it were named after `hitr_guard.clock_ok`
or `trk_guard.clock_ok`, whichever name won, and some of their flip-flops lost
their own names the same way. `syn/unit_stat.py` now charges every LUT, carry
cell and flip-flop named after a mapped cell to the units of the cells it
feeds, by majority, walking back from the named flip-flops. On the same
netlist of the ninth run:

| Unit | Before | After |
|---|---|---|
| hitr_guard | 627 | 62 |
| trk_guard | 365 | 61 |
| hitl_guard | 70 | 62 |
| match_registers | 716 | 1,607 |
| total | 79,684 | 79,684 |

The guard itself is 85 LUT equivalents alone, its 16-bit realignment counter
included, which the board does not read and synthesis removes.

## Out-of-context synthesis

| Unit | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT eq |
|---|---|---|---|---|---|---|
| sram_ctrl before | 2,123 | 701 | 38 | 2,018 | 1 | 3,601 |
| sram_ctrl after | 1,896 | 435 | 46 | 1,899 | 1 | 2,858 |
| eth_core before | 2,211 | 342 | 47 | 2,610 | 0 | 2,989 |
| eth_core after | 2,165 | 287 | 55 | 2,637 | 0 | 2,849 |
| top_timing before | 993 | 102 | 0 | 499 | 0 | 1,197 |
| top_timing after | 280 | 102 | 8 | 263 | 0 | 500 |

In the whole design (`make synth`, the netlist of the ninth run against one
with these changes up to the plain receive counters, both counted with the
new `syn/unit_stat.py`):

| Unit | Before | After |
|---|---|---|
| event_buffer (sram_ctrl) | 3,417 | 2,670 |
| mac (eth_core) | 3,185 | 2,923 |
| timing (top_timing) | 1,209 | 504 |
| board total | 79,684 | 78,249 |

The savings, largest first:

- top_timing keeps its 256 seen bits of the duplicate check in LUT RAM,
  changed by read, modify and write, instead of 256 flip-flops with a set and
  a clear decoder each.
- sram_ctrl and eth_core keep their counters (12 and 8) in a counter bank, a
  LUT RAM word per counter, a 7-bit pending count in flip-flops and one
  shared saturating adder, instead of a carry chain and a read multiplexer
  input per counter. The receive side keeps its plain 16-bit counters, where
  the bank saved only 42.
- sram_ctrl compares against constants in logic (five words free, the read
  gap, the range of `RING_SIZE`), keeps one incrementer each for
  `send_seq_plus`, `write + 1` and `write + 2`, and lets `high_seq` take
  `send_seq_plus`. `at_high` compares 17 bits, the width the sequence window
  needs.
- eth_core keeps the event destination in registers loaded from the message
  instead of selecting between the request's and the acknowledgement's copy.

## Timing

| Run | Clock | Target (MHz) | Before | After |
|---|---|---|---|---|
| `make sram-ooc`, seeds 1 to 4 | clk_sram | 160 | 139.70 / 145.43 / 137.49 / 139.68 | 134.25 / 134.25 / 140.71 / 139.66 |
| `make sram-ooc`, seeds 1 to 4 | clk_eth | 167 | 167.67 / 166.83 / 166.67 / 166.83 | 195.89 / 196.35 / 215.84 / 212.49 |
| `make eth-ooc` | clk_eth | 167 | 184.74 / 179.57 | 173.94 / 188.36 |
| `make eth-ooc` | eth_rx_clk | 167 | 184.43 / 191.61 | 181.19 / 167.06 |
| top_timing by hand | clk | 107 | 93.02 / 101.99 | 117.25 / 111.25 |

Seeds 3 and 4 of `sram-ooc` were run by hand on the netlist of the make
target, before and after. The receive side of the MAC is unchanged, so its
spread (191.6 to 167.1 MHz) is placement alone, and the eth clock moves by as
much from seed to seed.

The area changes first made every unit slower. Each path they put on top
of a report was traced and taken off again:

- The counter bank added its pending count to the word in the same cycle as
  it read the LUT RAM (eth 143.7 / 135.2 MHz), and later chose its next visit
  against the visits in flight (eth 155.1 / 152.0). It now visits a counter
  every third cycle, chosen a cycle ahead from registers, sums in the next
  cycle and writes back in the one after, before the next visit starts.
- Sharing the CRC step between the register and the trailer put the restart
  mux in front of the XOR tree (seed 2, 118.5 MHz). The CRC step is linear,
  so the written word's part is now formed as it is written. The trailer
  leaves the issue register with a zero CRC field, and the CRC register,
  final a cycle later, is put in on the way to the pins.
- The counter events came straight from the writer's decision into the bank
  across the die. The bank registers them first.
- The seen RAM's address came from the clear's adder (`master_bx + 6`) and
  fed the duplicate bit and the accept counters (80.7 MHz). A second copy of
  the RAM, written alike, is read at the accept's crossing alone.
- The timer compared with a muxed timeout, and the shared `write + 1` adder
  took the ring size compare in front. Both now sit beside the chains.

The transmit buffer's word RAM is now a PDPW16KD with its output register,
so the eth clock of `sram-ooc` no longer waits 5 ns for the array and gains
30 to 50 MHz. The sram clock stays below 160 MHz and is on average 2 % lower
than before (137.2 against 140.6 MHz over four seeds). Its worst paths are
the ones of before, the acknowledgement's pointer check into
`apply_ptr_inside` and the sender's decision into `read_ready` (7.45 ns on
seeds 1 and 2), none of which these changes touched, so the loss is the
placement's, but it is a loss.

top_timing has no make target. It was run with fabric stand-ins for IDDRX1F
(two flip-flops, one on each edge, so the two bits stay independent) and
DELAYF (a wire), `--freq 107`, on the netlist of the commit before and after.

## Not checked

Hold is not analysed by nextpnr-ecp5. The MAC and top_timing were run on two
seeds only. The whole board was not placed and routed with these changes, and
the whole-design synthesis is of the tree before the last timing steps and
with the receive side still on the counter bank.
