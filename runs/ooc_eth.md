# Out-of-context timing of eth_core

The Ethernet MAC (`eth_core`) was placed and routed alone with `make eth-ooc ETH_SEEDS="1 2"` and then `ETH_SEEDS="3 4"`: yosys `synth_ecp5 -nowidelut`, then nextpnr-ecp5 0.11 with `--out-of-context --placer static` on the LFE5U-85F, speed grade 7, CABGA554. Both of its clocks run at 125 MHz in the design and were constrained at 167 MHz (6.0 ns) through an SDC file that `mk/eth.mk` writes into the build folder. nextpnr places IDDRX1F and ODDRX1F cells only at real pins, which an out-of-context run has not got, so `syn/ooc_ddr_standin.sv` puts fabric flip-flops in their place. `tb/unit/out/ooc_check.py --clocks clk_eth,eth_rx_clk` reads the JSON reports and fails if a clock misses its target.

## Result

Every seed meets both targets after routing.

| Seed | clk_eth (MHz) | eth_rx_clk (MHz) |
|---|---|---|
| 1 | 170.04 | 173.58 |
| 2 | 178.86 | 176.87 |
| 3 | 182.75 | 168.29 |
| 4 | 172.47 | 171.79 |

Yosys maps the unit, MDIO master included, to 2,208 LUT4, 342 carry cells, 47 distributed RAMs of 16x4 (the four-entry message FIFO, 186 bits wide) and 2,610 flip-flops, with no block RAM. nextpnr packs them into 3,340 logic cells. The receive clock has the least margin (1.6 MHz on seed 3), on the compare of the destination MAC address, and the eth clock's worst path is the event reader's state:

```
posedge eth_rx_clk -> posedge eth_rx_clk  5.94 ns  receive.window_TRELLIS_FF_Q_3 -> receive.mac_ok_TRELLIS_FF_Q
posedge clk_eth -> posedge clk_eth        5.88 ns  transmit.reader_TRELLIS_FF_Q_1 -> transmit.reader_TRELLIS_FF_Q_2
```

## How it got there

The first run reached 121.6 MHz on the eth clock and 126.3 MHz on the receive clock (seed 1). Most paths had only five to seven LUT levels, but each hop cost about a nanosecond of routing, so every change removed levels from wide enables and selects:

- The receive verdict takes two registered cycles after the frame end (CRC compare and per-kind checks first, then one enable per counter), and the shortness check uses a flag instead of comparing the byte count.
- A one-hot byte position replaces the decode of the byte count at every captured field, and the EtherType and UDP port are kept as one-bit flags.
- The transmit side picks the next frame a cycle before it starts, the start itself is a register, and the lengths of a held event are computed from its header word ahead of the start.
- The event word buffer is refilled only from empty, never in the cycle the builder takes a word.
- The IP checksum terms are chosen a cycle ahead, the header load and the payload source come from registered flags, and the addresses are compared from the registered window a byte late.

| Step (seed 1 unless noted) | clk_eth (MHz) | eth_rx_clk (MHz) |
|---|---|---|
| First run | 121.6 | 126.3 |
| Registered verdict and frame pick | 144.2 (seed 2) | 139.3 (seed 2) |
| Verdict in two stages, length flags | 158.3 | 166.8 |
| One-hot byte position, refill from empty | 173.2 | 184.1 |
| 16-bit fault counters, header without hold | 166.6 | 182.2 |
| Registered frame start, header kind and event lengths | 177.6 | 179.7 |
| eth_mac folded into eth_core, DDR stand-ins (seeds 1 to 4) | 152.9 to 174.4 | 172.8 to 181.8 |
| Registered payload flags (seeds 1 to 4) | 173.7 to 186.1 | 155.7 to 191.4 |
| Addresses compared from the registered window (seeds 1 to 4) | 181.0 to 193.4 | 167.6 to 184.0 |
| Recovery from a stream stall (seeds 1 to 4) | 161.6 to 177.6 | 180.0 to 187.2 |
| Registered ARP and event starts (seeds 1 to 4) | 169.6 to 181.4 | 167.3 to 179.7 |
| MDIO master added (seeds 1 to 4) | 165.4 to 179.6 | 172.7 to 189.2 |
| FCS from the CRC register through an output stage, checksum in the header register (seeds 1 to 4, final) | 170.0 to 182.8 | 168.3 to 176.9 |

The spread between seeds is wide (20 MHz on the eth clock in one step), so a single seed decided little, and the last seven steps were judged on all four. The margins left are small, 3.4 MHz on the eth clock and 1.6 MHz on the receive clock at the worst seed.

## After the eleventh full place and route

In the whole board the eth clock missed 125 MHz on the eth reset, which comes from one flip-flop far from the MAC (3.7 to 3.9 ns of routing into the event reader), and on seed 4 on the reply RAM's 4.85 ns clock-to-output followed by the payload select. The receive clock missed it on the receive byte crossing the top edge from the input registers into the IP checksum adder. The transmit side now has its own registered copy of the eth reset (`tx_reset`), the reply byte goes straight into a flip-flop with the reply address two bytes ahead of the payload, the receive bytes are registered again beside the receive logic, and the checksum adds each header word a byte later from the registered window. Alone, with `make eth-ooc ETH_SEEDS="1 2"` and `ETH_SEEDS="3 4"`:

| Seed | clk_eth (MHz) | eth_rx_clk (MHz) |
|---|---|---|
| 1 | 169.35 | 195.92 |
| 2 | **155.96** | 186.39 |
| 3 | 174.83 | 171.64 |
| 4 | 182.38 | 187.69 |

Seed 2 misses the 167 MHz target on the event reader's ready chain, which this change did not touch and which the last run met on every seed (170.0 to 182.8 MHz). The chain has six LUT levels from the reader state through `evt_ready` back into the state:

```
posedge clk_eth -> posedge clk_eth   6.41 ns  transmit.reader_TRELLIS_FF_Q_3 -> transmit.reader_TRELLIS_FF_Q_2
```

## Not checked

nextpnr-ecp5 reports no hold analysis, so hold is unchecked. The clock-domain crossings are reported but not constrained: 1.38 to 1.66 ns from the address registers into their eth_rx copies and 1.07 to 1.35 ns from the FIFO write pointer into its first synchronizer flops, against the 8 ns bound of the specification. The RGMII input and output cells are stood in by flip-flops here, so the paths between the pins and the fabric are timed only in the full design, and the interface's timing budget with the PHY is not part of this run.

## After the endpoint analysis of the eleventh run

The endpoint analysis showed three more groups in the MAC. The register port decoded the bus address in the same cycle as the counter strobe, the PHY management write and the read multiplexer, behind a long net from the register bus (to -2.15 ns). The event reader's `evt_ready` was formed from the reader state and the stream's valid, so the valid came back from the event buffer through six LUT levels. Seed 2 of the last run here missed on that chain.

The register port now decodes an access into one-hot selects and a registered counter strobe where it arrives and answers a cycle later. A counter read is answered one cycle later than before. `evt_ready` is `evt_valid` gated by one register, `may_take`, which holds whether the reader would take a word as judged from the last cycle's state. It is cleared for a cycle after anything that may change that judgement, so a take can only come late and never early, and every state change that consumes a word is gated by `evt_ready`. A body word can therefore be refilled at the earliest two cycles after a take, which still leaves two of the word's four bytes. The body word now loads on `evt_ready` alone, and a word refilled after the datagram came up short is zeroed where it is taken (`body_short` set), so the refill's enable no longer drives the word's reset input. With `make eth-ooc` and `make eth-ooc ETH_SEEDS="3 4"`:

| Seed | clk_eth before (MHz) | clk_eth after (MHz) | eth_rx_clk after (MHz) |
|---|---|---|---|
| 1 | 169.35 | 183.59 | 182.98 |
| 2 | **155.96** | 183.79 | 186.95 |
| 3 | 174.83 | 181.72 | 196.73 |
| 4 | 182.38 | 184.74 | 183.79 |

The receive side was not changed, so its figures move with placement only. An intermediate run, before the body word change, had seed 4 at 163.9 MHz on the eth clock, on the refill enable into `body_word`'s reset input:

```
posedge clk_eth -> posedge clk_eth   6.10 ns  transmit.body_done_TRELLIS_FF_Q -> transmit.body_word_TRELLIS_FF_Q_4
```

The worst paths left are in the MDIO divider, the counter bank's scanner and the word select, each 5.4 to 5.5 ns.

## Register port behind its own input registers

The twenty-second full run had the eth clock missing on every seed (to
-0.92 ns), from the bus's address copy through the MAC's owned-range decode
into the reset input of `config_select`, and in the request handler from the
step count through the indexed byte select. The MAC now registers the
address, strobe, write flag and data where they arrive and forms each select
a cycle later, so an answer comes one eth cycle later. The bus allows an eth
slave 16 cycles and a counter read now takes about 8. The receive side's IP
header sum takes a kept copy of the byte flag, and the frame's verdict is
registered at its end with the CRC compare. With `make eth-ooc` and
`ETH_SEEDS="3 4"`, at f79218d and at 6a14e3c:

| Seed | clk_eth before | clk_eth after | eth_rx_clk before | eth_rx_clk after |
|---|---|---|---|---|
| 1 | 186.15 | 182.72 | 181.09 | **160.31** |
| 2 | 171.76 | 174.64 | 171.38 | 176.99 |
| 3 | 180.18 | 173.49 | 176.96 | 185.12 |
| 4 | 174.98 | 198.29 | 190.51 | 181.59 |

Seed 1 misses the receive clock's 167 MHz on the unchanged 48-bit `mac_ok`
compare, with 4.7 ns of routing; the same compare limits all eight receive
figures. The bus-to-MAC path is not timed here, because the register inputs
are ports of the unit.

The commits named above for runs 23 to 26 and their changes are not in the
repository's history. Their last state, cdf00b4, came back as commit d6901fe,
whose twenty-seventh run reproduced the twenty-sixth run's figures exactly.
