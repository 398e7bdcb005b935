# Forty-fifth place and route of trg_top: release run of make full at a70cd1c

`make -k -j5 full` from a clean clone of a70cd1c, 6,800 s, beside a CI run
for its first 32 minutes. Three `make full` runs at earlier commits
(4c665d6, 0c0a799, 86b07f1) had been started and stopped before their
place and route finished, each time because a fix followed; they have no
figures. Since the forty-fourth run: the reader's busy flags, gray decodes
formed bit by bit, the MAC receiver's event-word cut at the message, the
SRAM control pins' reset copy (86b07f1), and the two falling-edge samples
of the track clock toggle (0c0a799).

## Results

No hold violation on any seed. From `pnr_summary.md` (MHz):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | **86.0** | **86.8** | **84.4** | **84.0** |
| out (`dom_clk[1]`) | 120 | **136.9** | **124.3** | **120.0** | 118.1 |
| sram | 120 | **124.2** | 115.0 | **130.5** | **124.9** |
| hitl (`dom_clk[3]`) | 120 | **129.4** | **132.4** | 117.3 | **132.0** |
| hitr (`dom_clk[4]`) | 120 | **134.4** | **132.2** | **125.2** | **130.2** |
| trk (`dom_clk[5]`) | 120 | **136.0** | **141.4** | **157.9** | **145.9** |
| eth | 125 | **141.1** | **135.2** | **134.6** | **137.1** |
| eth_rx | 125 | **133.5** | **144.7** | **126.6** | 104.4 |

The committed seed meets every clock, and the bitstream is packed from it.
No other seed does, so the release rule is not met. None of the paths
fixed after the forty-fourth run appears among the misses:

- sram, seed 2 (-0.36 ns, 8 endpoints): the writer's last issue over
  2.9 ns into the head discard, the head's load and over 3.0 ns into the
  enable of the length copy.
- hitl, seed 3 (-0.195 ns, 2 endpoints): lane 0's receiver, the start-code
  flag through the position decode over 2.4 and 3.0 ns nets into a word
  register's enable.
- out, seed 4 (-0.135 ns, one endpoint): the out register block's gray
  decode of the restart count (`reg_gray_sync`), a chain of LUTs through
  the bits, the same form as the decodes changed in 86b07f1.
- eth_rx, seed 4 (-1.58 ns, 40 endpoints): the MAC receiver's byte over a
  2.9 ns net and through seven LUTs and a carry into the byte index.

```
seed 2  clk_sram  slack -0.359 ns  event_buffer -> event_buffer.length_copy
    0.460 +0.460  event_buffer.last_issue_TRELLIS_FF_Q/Q
    3.598 +3.138  event_buffer.head_discard_LUT4_C/F
    5.718 +2.120  event_buffer.in_load_LUT4_Z/F
    8.692 +2.974  event_buffer.length_copy.copy_stage_TRELLIS_FF_Q_7/CE

seed 4  eth_rxc  slack -1.579 ns  mac.receive -> mac.receive
    0.460 +0.460  mac.receive.byte_in_TRELLIS_FF_Q_3/Q
    3.315 +2.855  mac.receive.is_arp_..._LUT4_Z/C
    ...           (six LUTs and a carry)
    9.579 +0.122  mac.receive.index_TRELLIS_FF_Q_8/DI
```

## Other targets of the run

Every simulation, model, netlist and coverage target passes. Coverage
92.2 % (3,841 of 4,168 lines). `rate_stall` receives 2,185 records, none
differing from the model's, with 918 duplicates dropped. The netlist smoke
test passes (1,306 s) and its planted LUT fault is caught. Unit timing:
`out-ooc` passes (track clock 177.5 and 162.4 MHz, out 171.1 and 169.7 of
160), the crossbar and the engine meet 107 MHz on three seeds each, the
lane receiver 192.4 and 191.9 MHz of 160. Two unit targets fail:

- `evb-ooc`: seed 1 gives the match clock 101.4 MHz of 107 (seed 2
  110.3), on the assembler's cut and keep decisions into its write
  address, logic not changed since the unit last passed.
- `sram-ooc`: seed 2 gives the sram clock 155.0 MHz of 160 (seed 1
  166.3), on the retransmit timer's clear from the acknowledgement decode
  into the prescaler's reset, the five-LUT path that has moved this
  unit's figure before.

`cdc-check` fails on seed 2: the PLL-level reset's settle flip-flop reaches
the sram register block's reset synchronizer in 9.08 ns against the
crossing's bound of 8.33. The out reset copy's join (aa4defa) is within its
bound on every seed. `pnr` fails because only the committed seed meets
every clock.

## Not done

No fix follows in this session; the misses above are listed in the README's
known issues. The picture is seed 1's placement, the committed seed that
meets every clock.
