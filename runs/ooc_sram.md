# Out-of-context timing of sram_ctrl

The SRAM controller with its pin pipeline, transmit buffer and acknowledgement FIFO (`sram_ctrl`) was placed and routed alone with `make sram-ooc`: yosys `synth_ecp5 -nowidelut`, then nextpnr-ecp5 0.11 with `--out-of-context --placer static` on the LFE5U-85F, speed grade 7, CABGA554, seeds 1 and 2 side by side. Seeds 3 and 4 were run by hand on the same netlist with the same options. The sram clock (120 MHz in the design) was constrained at 160 MHz and the eth clock (125 MHz) at 167 MHz, through `syn/sram_ooc_clocks.py`. Out of context the ports have no I/O cells, so the recipe drops the `syn_useioff` attributes, the ODDRX1F of the SRAM clock and the 36 BB cells of the data pins before writing the netlist. Their registers stay in the fabric and are timed as fabric registers.

## Result

The sram clock misses 160 MHz on every seed, by 12 to 17 %, and meets the design's own 120 MHz with 11 to 17 % to spare. The eth clock meets 167 MHz on seeds 1, 3 and 4 and misses it by 0.1 % on seed 2.

| Seed | clk_sram (MHz) | clk_eth (MHz) |
|---|---|---|
| 1 | 140.25 | 167.67 |
| 2 | 137.23 | 166.83 |
| 3 | 136.65 | 167.22 |
| 4 | 133.58 | 167.22 |

Yosys maps the module to 2,219 LUT4, 701 carry cells, 2,018 flip-flops, 38 distributed RAMs of 16x4 (the descriptors and the acknowledgement FIFO) and one DP16KD (the transmit buffer).

The eth clock's worst path (seed 2) is the transmit buffer's block RAM output into the fabric register behind it: 5.05 ns clock to output in NOREG mode and about 1 ns of routing, against 5.99 ns. Only the RAM's own output register (REGMODE OUTREG) removes it, which means instantiating PDPW16KD instead of letting yosys infer the RAM. At the real 125 MHz the path has about 2 ns of slack.

The sram clock's worst paths are the acknowledgement's pointer check into the `acked` pointer and its users, the writer's decision on the word at the head of the input register (state, free-space flags, turnaround) into the command registers and pointer enables, and the 20-bit comparisons behind the read decision. Each is five to seven LUT levels with 0.5 to 2 ns routes, because the placer spreads the design over rows 4 to 65 with no I/O cells to hold it together.

## How it got there

Each step moved one reported path into its own cycle. Seed 2 is given where only that log was read.

| Step | clk_sram (MHz) | clk_eth (MHz) |
|---|---|---|
| First run | 80.9 / 81.6 | 132.5 / 122.8 |
| Ack judge registered before it is applied | 79.8 (seed 2) | 140.4 (seed 2) |
| Read room and free space a cycle ahead, read decided from registers | 93.2 (seed 2) | 146.1 (seed 2) |
| Eth side fed from a fetch queue, writer pointer step registered | 87.8 (seed 2) | 149.1 (seed 2) |
| Input register with the header's free-space comparison, eth datagram check registered | 99.2 (seed 2) | 165.5 (seed 2) |
| send_seq compared with high a cycle ahead | 108.8 / 104.1 | 166.8 / 169.4 |
| CRC from registers a cycle after each write | 108.1 / 110.4 | 167.5 / 167.2 |
| Timer running flag registered | 113.4 / 127.9 | 166.4 / 165.9 |
| Skid register behind the input register, last word flagged ahead | 114.3 / 111.2 | 165.7 / 163.8 |
| Transmit buffer free count registered | 134.3 / 134.9 | 167.8 / 167.1 |
| Free-space sum split over two cycles | 130.9 / 132.7 | 165.9 / 166.8 |
| Ack compared with the sender a cycle ahead | 131.7 / 136.3 | 166.4 / 166.7 |
| Order by the sign of a difference, gap to written registered | 118.0 / 132.2 | 167.7 / 167.7 |
| Bus counters counted from the issue register | 140.3 / 137.2 | 167.7 / 166.8 |

A further step decided the writer's handling of a word as it entered the input register. It moved the long path to the load side (120.6 / 119.3 MHz) and was taken out again.

The early runs also found two faults that the unit testbench then confirmed: the read-in-flight counter had three bits for up to eight reads, and the transmit buffer could overrun its sixteen descriptor slots with reads already in flight.

## Timing rounds after the eleventh full run

In the eleventh full run the sram clock reached only 80 to 85 MHz. Its worst
paths began outside the controller: the register bus bridge's address and
the domain reset from the reset block crossed the die (3.9 to 4.3 ns nets)
and then went through the register decode, the counter bank's read index,
the writer's input stage and the skid register's enable. Two rounds put a
register at the controller's end of each such net and shortened what came
after it.

The first round read the record buffer through a fabric register, made the
writer's fit compares on both input registers, and registered the ring size
change flag. The second round made these changes:

- The register port decodes an access into a one-hot select where it
  arrives and answers a cycle later, as the other register blocks do. A
  counter read goes to the counter bank from the decode register. Reads of
  the pointers and settings now answer two cycles after the access and
  counter reads six to eight.
- The controller runs on its own one-stage reset copy (`reset_stage`, kept
  in synthesis), which releases a cycle after the domain reset. The record
  port's valid flags and the register decode stay on the domain reset, so a
  header and a register access in the first cycle after a reset are still
  taken. The skid register loads with no handshake or reset in its enable,
  and the transmit buffer's eth side has its own copy of the eth reset.
- The reduced header is put in whenever a header does not fit, so
  `in_first` and `fits_header` no longer reach `crc_part`.
- An acknowledgement is held in a register, its ring offset from `acked` is
  registered a cycle before the compare with `high_span`, and no
  judgement is made in an apply cycle or the one after. This also fixed an
  old inexactness: `high_span` could be one apply behind `acked`, which let
  a pointer up to that step past `high` pass.
- The writer's head moves on with a free slot or a discard, because every
  state wants exactly the words it does not discard. `high`'s update leaves
  out the rewind, which can never meet `take_last`. The read room is formed
  for both outcomes from registers and picked by this cycle's read. The
  ring mask and span are decoded from the ring size bit by bit.

The unit testbench gave the same counts (words moved, datagrams, rewinds)
before and after the exact rewrites, and it passes after every change.

Figures from `make sram-ooc` (seeds 1 and 2, sram clock at 160 MHz, eth
clock at 167 MHz, last report of each clock). The first line was made from
a copy of the tree at 67567ff, the design of the eleventh run.

| Commit | clk_sram seed 1 | clk_sram seed 2 | clk_eth seed 1 | clk_eth seed 2 |
|---|---|---|---|---|
| 67567ff, before the rounds | 134.25 | 134.25 | 195.89 | 196.35 |
| bb1c508, after the first round | 140.39 | 132.86 | 194.10 | 189.86 |
| 2429666, register port, reset copy, header, ack hold | 132.38 | 131.27 | 220.26 | 215.47 |
| c11a7d5 without the offset stage (not committed) | 148.02 | 150.90 | 224.37 | 194.67 |
| c11a7d5 | 143.99 | 142.27 | 214.18 | 213.72 |
| 5c084b2, mask and span decoded | 140.75 | 140.04 | 183.59 | 204.08 |

The figures move by up to 10 MHz between runs whose changes are small,
because the placer spreads the design differently each time and 75 to 80 %
of every worst path is routing. The worst sram paths of the last run are
7.1 ns long with about 1.5 ns of logic: the head word's `in_first` through
the read decision into `in_flight` (seed 1), and `rd_valid` through
`take_last` into `high_ptr`'s set/reset input (seed 2):

```
clk-to-q  0.46  0.46 Source phy.rd_valid_TRELLIS_FF_Q.Q
...
setup     0.36  7.14 Source high_ptr_TRELLIS_FF_Q_4.LSR
1.86 ns logic, 5.28 ns routing
```

Yosys maps the controller to 1,789 LUT4, 471 carry cells, 2,028 flip-flops,
46 distributed RAMs and the PDPW16KD (1,896, 435, 1,899 at 67567ff). The
design's own 120 MHz is met with about 15 % to spare out of context. What
the long nets to the bridge and the reset block do in the full design is
left to the next full run.

## Round after the fifteenth full run

The fifteenth full run left three groups of failing sram endpoints at the
controller: the domain reset through the record port's ready into the
record buffer's enables, the writer's issue decision into `write`, and the
read word into the sender's length decode. Four changes followed:

- The record port runs on its own one-stage copy of the sram reset,
  `rec_rst`, and the record buffer's sram side takes the same copy.
- Whether a header is kept, in full or reduced, is registered as the word
  enters the head, and `write` and the commit line take `write + 1` under
  the issue as an enable.
- The CRC's start value goes in a cycle later, with the fold of header 0.
- The read word passes a second fabric register, so a read returns eight
  cycles after the issue register.

The second and third are exact rewrites. The unit testbench gave the same
trace of the SRAM pins, the record port and the datagrams, cycle by cycle,
before and after each of them. The first moves the record port's release
by a cycle and the fourth the read return, so the testbench's counts change
with them.

Figures from the `make sram-ooc` recipe (sram clock at 160 MHz, eth clock at
167 MHz). The line before the round was made from a copy of the tree at
90ac3df, and seed 1 of both lines was also routed with an SDF for
`pnr/sta.py`.

| Commit | clk_sram seed 1 | clk_sram seed 2 | failing sram endpoints, seed 1 |
|---|---|---|---|
| 90ac3df, before the round | 139.74 | 144.82 | 127 |
| 762a5da, after the round | 147.62 | 153.30 | 22 |

Before the round the worst paths of seed 1 ran from `phy.rd_valid` through
`take_last` into the set/reset inputs of `high` and `write + 1`, and from the
writer's state through the read decision into `read`. After it the worst
path is the rewind decision (`rewind_pending` and the in-flight count, four
LUTs) into `read` and `sent`:

```
clk_sram  slack -0.524 ns  rewind_pending_TRELLIS_FF_Q -> read_ptr_TRELLIS_FF_Q_2
    4.671 +0.208  rewind_now_LUT4_D/F
    6.774 +0.122  read_ptr_TRELLIS_FF_Q_2/DI
```

That path has about 1.5 ns to spare at 120 MHz. Yosys maps the controller
to 1,788 LUT4, 473 carry cells and 2,065 flip-flops (1,806, 469 and 2,028
before). The 37 new flip-flops are the read word's stage, the record port's
reset copy, the kept flag and the CRC start flag. Out of context the
record port has no far reset and the read word no far pins, so only the
next full run can show what the first and fourth changes do there.

## Not checked

nextpnr-ecp5 reports no hold analysis, so hold is unchecked. The paths to and from the pins are not part of this run. The clock-domain crossings (gray pointers of the transmit buffer and of the acknowledgement FIFO, the eth reset synchronizer) are reported but not constrained. Seeds 3 and 4 were run only on the final netlist.

## Headers judged from the head register

The twenty-second full run showed four sram groups: the record's length word
arriving from the builder's record buffer over a 4 ns net into the free-space
carry chains (to -1.98 ns), the sram reset through the register bridge's
strobe gate into the controller's register selects (to -0.57 ns), the read
word over a 5.8 ns net into `one_left` (-0.74 ns), and the writer's state
through the kept-header flag into `in_flight` (-0.69 ns).

A header is now judged against the free space in its first cycle in the head
register and taken from the second, so the far net ends at a flip-flop. Each
record waits one cycle more at the record port, and no decision changes,
because nothing is written while a header waits and acknowledgements can only
free space. Whether the head word is written or discarded is registered a
cycle ahead. The PHY flags a read word whose length field is two a stage
early, so `one_left` loads from a flip-flop. The bridge clears its strobe
through the flip-flop's own reset input, and the controller's register decode
no longer reads the sram reset. With `make sram-ooc` at f79218d and at
f22b0ba (seeds 3 and 4 by hand on the same netlists):

| Seed | clk_sram before (MHz) | clk_sram after (MHz) |
|---|---|---|
| 1 | 145.94 | 158.28 |
| 2 | 156.23 | 158.18 |
| 3 | 147.95 | 164.04 |
| 4 | 136.50 | 158.03 |

The target of 160 MHz is still missed on seeds 1, 2 and 4, by about 0.07 ns,
on the acknowledgement timer and the rewind decision, which were not changed.
Yosys maps the controller to 1,708 LUT4, 405 carry cells and 2,029
flip-flops (1,775, 469 and 2,065 before). The read word still reaches the
`remaining` and `record_end` adders over the same far net, which no run has
reported failing.

In the release run at cdf00b4, after the header's judgement was registered
and held before the writer decides on it, a kept copy of it was given to the
writer and the register range was compared in the port stage, `make
sram-ooc` met 160 MHz on both seeds: 161.63 and 160.51 MHz.

The commits named above for runs 23 to 26 and their changes are not in the
repository's history. Their last state, cdf00b4, came back as commit d6901fe,
whose twenty-seventh run reproduced the twenty-sixth run's figures exactly.

At 751a07e (thirty-first run) the writer's copy of the header judgement is
loaded from the judgement's flip-flops and the ring clear is a net of its
own, so the pointers' reset inputs no longer share a LUT with the high
pointer's load enable. `make sram-ooc`: 161.0 and 158.2 MHz of 160; the
second seed misses by 0.08 ns on the rewind decision into the send
sequence, which has not been changed.
