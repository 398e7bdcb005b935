# Smoke case on the synthesized netlist

The top-level testbench played the case `smoke` at the pins of the netlist
that `make synth` writes, with `make netlist-smoke`. It ran twice: on the
design of commit 6f3d8b9, and again at 7a52a6d, after the event builder, SRAM
controller, MAC and register bus had been merged into the top level. Both
times the case passes bit for bit, like the RTL, and the copy with one
expected bit flipped fails on that frame.

## How the netlist is simulated

The target reads the JSON into yosys, removes its blackbox declarations, reads
the ECP5 models of the logic cells from the yosys data folder
(`lattice/common_sim.vh` and `lattice/ccu2c_sim.vh`) and flattens them into
the netlist. It then checks that no LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4
or mux cell is left and writes the result with `write_verilog`.
The hard cells stay as instances and are simulated with the models of
`sim/cells`, as in the RTL runs. The yosys DP16KD is a blackbox and there is
no MULT18X18D model. The DP16KD model of `sim/cells` covers the modes
yosys infers (36-bit pseudo dual port, byte enables, INITVAL,
READBEFOREWRITE) as well as the 4-bit tables of the RTL, and a MULT18X18D
model is listed in `sim/cells/inferred.f`. `tb_inferred` checks both first,
and fails with `+mutate`.

We first handed Verilator the netlist with the cells as module instances. It
kept them as 70,000 instances, wrote 182 MB of C++ in 169 files and had
compiled 16 of them after five minutes on two cores (one 4.6 MB file took
127 s even at `-O0`). With the cells inlined by yosys the C++ is about as
large but plain, and at `-O0` it compiles in 150 s.

## Results

| | 6f3d8b9 | 7a52a6d |
|---|---|---|
| synthesis | 464 s | 595 s |
| LUT4, carry cells, flip-flops | 36,498, 8,045, 34,455 | 56,239, 11,907, 53,062 |
| LUT RAMs, DP16KD, PDPW16KD, multipliers | 208, 16, 96, 24 | 372, 58, 96, 33 |
| Verilog written by yosys | 112 MB, 80 s | 171 MB, about 2 min |
| Verilator build (2 threads) | 495 s, 3.1 GB | 658 s, 4.6 GB |
| `smoke`, 31 us simulated | 14 s, PASS | 15 s, PASS |
| `smoke_bitflip` | 12 s, fails on the flipped frame | 15 s, fails on the flipped frame |
| whole `run_tb.py` | 522 s | 689 s |

```
PASS smoke primitives=20 timeouts=0 mismatches=0 missing=0 expected=20 latency=32..32 frames=784
  idle=707 dout_ps=12500 first_frame_crossing=-57 idle_bx_offset=0 lost=0 ... eth_frames_out=0
  ... sram_writes=0 sram_reads=0 sram_faults=0 sram_timing=0
PASS smoke_bitflip failed as it must: track 00 arrival 117: frame a05000011140113,
  expected a05000011040144 (1 failures)
```

The figures equal those of the RTL run of the same case on the same branch
(`run_tb.py smoke`, 76 s with its build): 20 primitives, all at 32 crossings,
784 frames of which 707 idle, the same frame offset and the same first frame.
The netlist simulates at 2.1 to 2.3 us/s, against 32 us/s for the RTL. On the
second design the board sends no Ethernet frame, as it must without a host
script, and writes nothing to the SRAM, because the case has no accepts.

## Planted fault

`make netlist-planted` inverts the truth table of one LUT4 of the output
frames' CRC in the JSON, the first by name of those called
`output_path.slots.crc*`, and runs the same flow without the flipped-bit
copy. The smoke case must fail, and it does on both designs: the idle
frames' CRC is wrong, so the receiver never aligns.

| | 6f3d8b9 | 7a52a6d |
|---|---|---|
| LUT inverted | `output_path.slots.crc_LUT4_B`, INIT 04ff to fb00 | the same cell, INIT c0ff to 3f00 |
| whole run, of which simulation | 461 s, 10 s | 811 s, 22 s |

```
FAIL smoke no frame alignment: never three idle frames in a row with good CRC (2 failures)
  primitives=0 ... missing=20 expected=20 ... frames=0
```

## Rebuilt carry chains

From commit 8f898f2 the netlist runs read the synthesis output with its
carry chains rebuilt by `syn/carry_ends.py heads` (each chain that starts
from a constant carry makes it in a first half-slice, and a read last carry
leaves through a half-slice as a sum). At commit 7892a69, from a clean
export, `make netlist-smoke` passed on that netlist in 726 s and 3.7 GB, and
the copy with one expected bit flipped failed as it must:

```
PASS smoke primitives=20 timeouts=0 mismatches=0 missing=0 expected=20 latency=32..32 frames=784 ...
PASS smoke_bitflip failed as it must: track 00 arrival 117: frame a05000011140113, expected a05000011040144 ...
```

The netlist given to nextpnr differs from this one only in the carry inputs
of those chains and in unread carry outputs, which it leaves unconnected;
`syn/carry_ends.py verify` checks that, and no simulation covers it.

## After the second area round

`make netlist-smoke` at 4b9d789, on the netlist of the eleventh place and
route (the crossbar's head copies and LUT-chain merges, the second bank and
receiver rounds), passed in the same way:

```
netlist-smoke: smoke passes on the netlist, 623.61 s, 3495992 kB; flipped bit caught
```

## Not checked

The netlist carries no routing or cell delays, so this run checks the logic
that synthesis produced, not its timing. The smoke case sends no Ethernet or
SRAM traffic, so the readout units run idle on the netlist. The DP16KD model
follows the yosys mapping and the hit path's use, not a vendor model, and
stops the run in a mode it does not know. Its 1, 2 and 4-bit words lie in
one row with the parity bits, which is right for a single width but not for
a block written and read at different narrow widths.
