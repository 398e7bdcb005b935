# Forty-fourth place and route of trg_top: make pnr at 4c665d6

`make -k -j5 pnr` from a clean clone of 4c665d6, without
`--timing-allow-fail`, beside other runs (6,044 s in all, nextpnr 4,421 to
5,173 s a seed). Since the forty-second run: the record buffer's output is
a two-entry queue (the SRAM writer's ready reaches only its read side), the
sram register bridge takes its read data on every wait cycle and zeroes a
write's or a timeout's answer by a flag, the MAC receiver runs its CRC a
byte behind from a registered byte term, the out copy's reset request is
joined in a match flip-flop before it crosses, and the queue's arrival wait
reads a third copy of the crossing count.

## Results

No hold violation on any seed. From `pnr_summary.md`:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | 79.1 | **84.9** | **84.3** | **84.9** |
| out (`dom_clk[1]`) | 120 | **125.5** | **122.5** | **140.3** | **125.4** |
| sram | 120 | **121.1** | 112.6 | **131.6** | 119.2 |
| hitl (`dom_clk[3]`) | 120 | **125.9** | **125.3** | **132.9** | **133.5** |
| hitr (`dom_clk[4]`) | 120 | **132.4** | **137.5** | **131.4** | **134.7** |
| trk (`dom_clk[5]`) | 120 | **146.4** | **160.7** | **150.6** | **143.2** |
| eth | 125 | **133.4** | **130.3** | **132.7** | **130.8** |
| eth_rx | 125 | **134.8** | **133.1** | **139.7** | 117.1 |

Seed 3 meets every clock; the committed seed misses match, so the release
rule is not met. None of the paths fixed since the forty-second run
appears among the misses:

- match, seed 1 (-0.137 ns, 2 endpoints): the queue's offer through the
  reader's take (4.2 ns) into one LUT, the take inverted, that synthesis
  shared among the sixteen banks' done flags, and over 6.55 ns from it to
  a far bank's flag.
- sram, seed 2 (-0.55 ns, one endpoint): the SRAM transmit buffer's gray
  decode of the read pointer, a chain of nine LUTs through the bits.
- eth_rx, seed 4 (-0.54 ns, 8 endpoints): the byte flag through the word
  load decode and the event port decode into the reset of the second
  request word's upper bits.
- sram, seed 4 (-0.059 ns, one endpoint): the sram reset flip-flop through
  the pins' idle gate and their shared gate into a byte-write pin's output
  register.

```
seed 1  clk_match  slack -0.137 ns  builder.queue -> builder.reader
    0.460 +0.460  builder.queue.offered_TRELLIS_FF_Q/Q
    1.673 +1.213  builder.queue.take_LUT4_Z/F
    6.087 +4.414  builder.reader.done_TRELLIS_FF_Q_DI_LUT4_Z/F
   12.637 +6.550  builder.reader.done_TRELLIS_FF_Q_7/M

seed 2  clk_sram  slack -0.551 ns  event_buffer.tx_buffer -> event_buffer.tx_buffer
    0.460 +0.460  event_buffer.tx_buffer.sync_rptr.stage_TRELLIS_FF_Q_7/Q
    ...           (nine LUTs, rptr_in_sram_TRELLIS_FF_Q_8 ... Q_DI_LUT4_Z)
    8.884 +0.122  event_buffer.tx_buffer.rptr_in_sram_TRELLIS_FF_Q/DI

seed 4  eth_rxc  slack -0.540 ns  mac.receive -> mac.receive
    0.460 +0.460  mac.receive.sum_flag.copy_stage_TRELLIS_FF_Q/Q
    3.451 ...     mac.receive.second_due_LUT4_C/F
    5.719 +2.268  mac.receive.port_event_LUT4_C_1/F
    8.184 +2.465  mac.receive.second_word_TRELLIS_FF_Q_28/LSR
```

## Fix that followed

86b07f1: the reader keeps a busy flag per bank, whose data input is the
take itself; gray decodes (the transmit buffer, the record buffer and the
dual-clock FIFO) form each bit as its own parity; the MAC receiver cuts the
event word where the message is formed; the SRAM control pins read a reset
copy of their own. 0c0a799 (from the forty-third run) had changed the
track clock toggle's falling-edge sample. The picture is seed 3's
placement, the seed that meets every clock.
