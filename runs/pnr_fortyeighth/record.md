# Forty-eighth place and route of trg_top: release run of make full at a76b4ff

`make -k -j5 full` from a clean clone of a76b4ff, 5,299 s, beside two CI
runs (22 and 19 minutes) during its first hour. A `make pnr cdc-check` at c3fe076 (forty-seventh)
was stopped while routing, to give this run the machine, and has no figures.
Since the forty-sixth run: the mends of eight RTL defects (register bridges
that end their drain when the domain is in reset, the zero data of an
out-of-range write's reply, the SRAM writer dropping a record cut by a match
reset, the transmit buffer's gray counts at their own width, the bank's
realignment after a long loss and its generation compare, end words held
only past the completion point, the track lanes' hunt in every cycle, start
values of the registers that take configuration writes, of the bridges'
request and of the bank's range ends), the ARP compare in two parts, the
MAC's addresses loaded a cycle later, the retransmit timer's clear from
flip-flops and the length copy's own load.

## Results

No hold violation on any seed. From `pnr_summary.md` (MHz):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | **83.6** | **80.4** | **82.5** | **83.2** |
| out (`dom_clk[1]`) | 120 | **124.8** | **128.8** | **132.6** | **131.3** |
| sram | 120 | **129.2** | **123.2** | 119.8 | 118.2 |
| hitl (`dom_clk[3]`) | 120 | **130.5** | **131.7** | **127.9** | **144.3** |
| hitr (`dom_clk[4]`) | 120 | **135.6** | **129.6** | **132.0** | **130.3** |
| trk (`dom_clk[5]`) | 120 | **133.3** | **144.3** | **128.7** | **133.6** |
| eth | 125 | **126.8** | **134.2** | **135.9** | **142.3** |
| eth_rx | 125 | **165.8** | **150.2** | **129.2** | **150.6** |

The committed seed and seed 2 meet every clock, so the release rule is met
for the first time; the bitstream is packed from seed 1 (3,186 s of place
and route; seed 2 4,012 s). Seed 2's match clock has 0.060 ns to spare.
Seeds 3 and 4 miss only the sram clock, by 0.015 and 0.129 ns, on one path:
the SRAM writer's state through the reduced-header select into the chain of
the record CRC.

```
seed 4  clk_sram  slack -0.129 ns  event_buffer -> event_buffer
    0.460 +0.460  event_buffer.wr_state_TRELLIS_FF_Q/Q
    3.692 +3.232  event_buffer.reduce_copy.copy_stage_LUT4_D/C
    3.900 +0.208  event_buffer.reduce_copy.copy_stage_LUT4_D/F
    ...           (five LUTs of the CRC step)
    8.462 +0.122  event_buffer.crc_part_TRELLIS_FF_Q_8/DI
```

`cdc-check` passes on all four seeds with the bounds less 0.5 ns of skew:
the crossing strobe reaches the sram phase mark in 0.90 to 1.85 ns of 3.67,
the sram phase-0 strobe the out mark in 2.46 to 3.06 ns, the out mark the
sram samples in 1.56 to 1.82 ns. The planted late strobe (3.90 ns) fails it.

## Other targets of the run

Every simulation, model, netlist and coverage target passes. `tb-cov`: 92.6 %
of the RTL's lines (3,955 of 4,272, 32 cases), and the smoke case alone fails
the bar of 90.0 % at 73.7 % as it must. `tb-4state`: `r_first_request` passes
in Icarus on the netlist with enables as multiplexers, its `STATUS` read
answered and five primitives bit for bit. `rate_stall` receives 2,185 records,
none differing from the model's, with 922 duplicates dropped, in 1,898 s.
`netlist-smoke` passes in 689 s and `netlist-planted` catches its LUT fault.
Unit timing: the lane receiver 195.3 MHz of 160, the bank 110.8 of 107, the
builder 112.2 and 107.6 of 107, the MAC 187.8 / 185.5 (eth) and 187.7 /
193.2 (eth_rx) of 167, crossbar and engine 107 MHz on three seeds each, the
out path 180.7 / 184.0 (out) and 168.1 / 178.8 (track) of 160. Two unit
targets fail:

- `sram-ooc`: seed 1 gives the sram clock 157.4 MHz of 160 (seed 2 161.2),
  on the same writer state into the record CRC as seeds 3 and 4 above. The
  retransmit timer's clear, the unit's worst path before, is gone.
- `regs-ooc`: the register master's eth clock 164.1 MHz of 167, from the
  statistics scanner's list ROM (a block RAM read without output register,
  4.85 ns) over a 1.24 ns net into its next address; not changed in this
  round.

## Not done

The writer's CRC path and the scanner's ROM read are listed in the README's
known issues, not mended. The picture is seed 1's placement.
