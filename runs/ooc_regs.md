# Out-of-context timing of the register bus

The eth side of the register bus (`reg_master`: request handler, statistics, bus and the eth halves of the eight bridges, with the domain halves in their own clocks) and the match register block (`reg_match_block`) were placed and routed alone with `make regs-ooc`: yosys `synth_ecp5 -nowidelut`, then nextpnr-ecp5 0.11 with `--out-of-context --placer static --seed 1` on the LFE5U-85F, speed grade 7, CABGA554. nextpnr's `--freq` puts one constraint on every clock, so the eth side and all bridge clocks were asked for 167 MHz (eth runs at 125 MHz) and the match block for 107 MHz (match runs at 80 MHz). The bridge clocks need only 160 MHz (out, sram, links), 107 MHz (match) or 33 MHz (aux).

## Result

The match block meets its target and the domain halves of the bridges meet theirs, but the eth clock misses the third above 125 MHz. It reaches 149.8 MHz against 167 MHz, 20 % above the clock it must run at.

| Clock | Target (MHz) | Routed (MHz) |
|---|---|---|
| eth (`clk`) | 167 | 149.8 |
| match bridge (`dom_clk[0]`) | 107 | 226.2 |
| out, sram, hitl, hitr, trk bridges (`dom_clk[1]` to `[5]`) | 160 | 204.9 to 240.9 |
| eth_rx bridge (`dom_clk[7]`) | 167 | 234.4 |
| aux bridge (`dom_clk[8]`) | 33 | 235.2 |
| match block | 107 | 141.7 |

Yosys maps the eth side to 1,466 LUT4, 124 carry cells, 2,377 flip-flops and 4 DP16KD (the reply buffer, the record buffer and the last values of the scanner), and the match block to 1,083 LUT4, 237 carry cells and 665 flip-flops.

The eth clock's worst path now runs from the handler's record count through the drain decision to the clock enable of the reply's data word, which has five sources:

```
posedge clk -> posedge clk   6.68 ns  handler.records_TRELLIS_FF_Q_1 -> handler.data_TRELLIS_FF_Q_22.CE
```

## How it got there

The first run reached 99.4 MHz on the eth clock and 78.3 MHz on the match block. On the eth clock the statistics scanner compared a counter with its last value straight from the block RAM's output, which arrives 4.85 ns after the clock, and used the result as the block's write enable. On the match block the search for a residual window multiplied the trial radius by the weight in a MULT18X18D (3.5 ns) and compared the product in the same cycle.

We then moved each long path into its own cycle, one cause at a time:

- The scanner copies the last value into a register and compares it a cycle later, and records a cycle after that.
- The window search takes two cycles a bit, the product formed in shifts and adds and then the compare.
- The request handler compares the request's number for equality with registered copies of the last and next numbers, and decides whether a dropped request came from the future from a registered sign.
- The bus ORs the bridges' answers, which are zero without their ack, instead of a priority chain, and decodes the domain from the registered address a cycle before the strobe.
- Each bridge flags the sixteenth cycle of its wait from a register, and the statistics registers decode their address a cycle ahead.
- The handler registers each request with its comparisons before judging it, and a drain stops on a registered empty flag.

| Step (seed 1, routed) | eth clk (MHz) | match block (MHz) |
|---|---|---|
| First run | 99.4 | 78.3 |
| Registered last value, two-cycle window search | 139.4 | 141.7 |
| Equality compares of the request number | 139.7 | 141.7 |
| ORed answers | 137.9 | 141.7 |
| Domain decoded a cycle ahead | 134.1 | 141.7 |
| Early time-out flag, statistics address decoded ahead | 136.8 | 141.7 |
| Request registered before it is judged | 139.7 | 141.7 |
| Registered empty flag | 130.3 | 141.7 |
| Request compares registered with the request | 152.5 | 141.7 |
| Statistics registers decoded by equality | 141.6 | 141.7 |
| Registered empty and full flags of the record buffer | 149.8 | 141.7 |

Between the middle steps the figure moved by placement as much as by the change, because each step removed one path and the next worst was only a little shorter.

## After the eleventh full place and route

In the whole board the register blocks missed their clocks on nets of 3.2 to 3.8 ns from the bridges, which sit by the register bus, into a read multiplexer or a counter RAM's scanner. The out, link, track and aux blocks and the eth_rx registers now decode an access into registered selects where it arrives and answer a cycle later. A link block's counter RAMs see registered reads, and each counter RAM decides a scanner visit from two registers and takes its own registered copy of the domain reset. Each bridge synchronizes a registered copy of its domain's reset made in the domain clock. With `make regs-ooc` (seed 1), and the out block alone by the same commands at 160 MHz:

| Unit | Target (MHz) | Before (MHz) | After (MHz) |
|---|---|---|---|
| eth side (`clk`) | 167 | 158.7 | **165.8** |
| bridge domain halves | 107 to 167 | 206.5 to 251.6 | 206.8 to 243.4 |
| match block | 107 | 153.1 | 148.3 |
| link block | 160 | 206.7 | 206.8 |
| out block | 160 | 201.5 | 240.6 |

"Before" is the same flow on the files as they stood at the start of this round. The match block's worst path is the residual-window search in both, which this round did not touch, so its difference is placement.

The eth side still misses its target by 1.2 MHz, on the statistics buffer's block RAM read straight into the handler's record register, which leaves 2 ns at 125 MHz:

```
posedge clk -> posedge clk   6.03 ns  statistics.buffer.0.0 (DOB6) -> handler.record_TRELLIS_FF_Q_24
```

Alone these blocks never had the long nets, so the figures here show only that the new stages cost nothing; the gain is for the lead's full run.

## Not checked

Only seed 1 was run. nextpnr-ecp5 reports no hold analysis. The bridges' handshake flops, the request and answer words held across the clocks and the domain resets synchronized into the eth side are reported but not constrained; their routed delays here are 1.4 to 1.6 ns into the first flop. The register blocks of the out, link, track and aux domains were not timed alone. They hold only counters and a read multiplexer.

## After the endpoint analysis of the eleventh run

The endpoint analysis added four groups on the eth side. The bus address fed the domain decode and, through logic that synthesis shared with it, the MAC's and the handler's own decodes (to -0.56 ns). The handler selected a reply byte and wrote it into the reply buffer in one cycle (to -0.82 ns), and loaded the record on an enable decoded from its step count. The eth timeout went through a long net into the answer logic (-0.2 ns). On the out clock, the out domain reset reached every flip-flop of the bridge's domain side (-0.94 ns).

The bus now gives the eth slaves their own copy of the address (`eth_address`, a `reg_copy`), taken a cycle after the access and still ahead of the strobe, and the handler's registers decode an access where it arrives. The eth timeout is flagged a cycle ahead. Reply bytes are registered before they are written, and the last header byte is written in the cycle `rp_valid` rises, long before the transmit side reads it. The record is taken on a registered flag. The statistics buffer is now two block RAMs read through their output registers (`reg_ebr512x36`, which the counter RAM uses too), so the record leaves the buffer from a register. The record shows the word at the read pointer two cycles late, and the handler takes it three cycles after it saw the buffer not empty, one cycle later than before. In simulation `reg_stats` counts every pop whose record in the cycle before was not the word at the read pointer, and `tb_regs` fails its statistics section on any. A planted fault that loads the output register only at a pop is caught. The bridge's domain side runs on its registered copy of the domain reset, and the out domain's crossing counter takes its own copy of the out phase (`bx_phase` in `top_out_phase`), equal to the count from the first out clock edge on. Neither is in these out-of-context runs.

With `make regs-ooc` (seed 1):

| Unit | Target (MHz) | Before (MHz) | After (MHz) |
|---|---|---|---|
| eth side (`clk`) | 167 | 165.8 | 167.1 |
| bridge domain halves | 107 to 167 | 206.8 to 243.4 | 189.3 to 227.1 |
| match block | 107 | 148.3 | 150.9 |
| link block | 160 | 206.8 | 220.7 |

With the buffer copied to a fabric register instead of its output register, an intermediate run reached 161.2 MHz, limited by the bare read:

```
posedge clk -> posedge clk   6.20 ns  statistics.buffer.0.0 (DOB11) -> statistics.record_TRELLIS_FF_Q_37
```

The eth side now meets its target by 0.06 MHz. Its worst path is the scanner's read of the last recorded value, a block RAM read straight into a fabric copy, which needs the RAM's output register to gain more:

```
posedge clk -> posedge clk   5.99 ns  statistics.last_value.0.0 (DOB8) -> statistics.previous_copy_TRELLIS_FF_Q_25
```

## Reply bytes from shift registers

The handler now shifts the header and each record out a byte a step instead
of selecting the byte by its index, addresses records from a running drain
address, which also gives the reply length, and keeps the record limit as a
registered flag. The operation is decoded where the request is registered.
With `make regs-ooc` (seed 1) the eth side stays short of its 167 MHz:
159.57 MHz at f79218d and 157.18 MHz at 47f529e. Before, the limit was the
handler's request address into the bus data's enable (6.27 ns); now it is
the statistics scanner's counter list, a block RAM read without its output
register into `statistics.bus_addr` (6.36 ns). Alone at 167 MHz the handler's
`put_byte_q` went from +0.34 to +3.01 ns of slack and `put_addr_q` from +1.63
to +3.02 ns (`pnr/sta.py` on seeds 1 and 2).

Decoding the statistics record's domain from the counter list's word fell
to 107.56 MHz in the release run at 75bfa0e, because synthesis put the
decode behind the block RAM's output. The list now holds each counter's
domain beside its address (38dcf42), and the eth side reaches 166.75 MHz of
167 (at 38dcf42 and again at cdf00b4), limited by the last-value block read
into its copy (6.0 ns).

The commits named above for runs 23 to 26 and their changes are not in the
repository's history. Their last state, cdf00b4, came back as commit d6901fe,
whose twenty-seventh run reproduced the twenty-sixth run's figures exactly.

The statistics scanner now reads its last values through the block RAM's
output register and registers the end of its scan, and the request handler
loads the waiting count on every drain check, which took the record limit
out of its data load enable (163.35 MHz of 167 before that change). `make
regs-ooc` in the thirty-first run (751a07e): eth side 176.0 MHz of 167.
