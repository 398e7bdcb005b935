# Out-of-context timing of the event builder

`evb_core` (accept queue, bank reader, sixteen return FIFOs, record assembly,
primitive log, record buffer and registers) was placed and routed alone with
`make evb-ooc`: yosys `synth_ecp5 -nowidelut`, then nextpnr-ecp5 0.11 with
`--out-of-context --placer static` on seeds 1 and 2. The match clock (80 MHz
in the design) was constrained at 107 MHz and the out and sram clocks
(120 MHz) at 160 MHz, through the SDC file that `mk/evb.mk` writes.
`tb/unit/evb/ooc_check.py` fails when a clock misses its target.

## Result

The out and sram clocks meet their targets on every run. The match clock
does not: the design as committed (run 12) reaches 95.8 and 95.4 MHz against
106.95 MHz, so it meets 80 MHz with 19 % to spare but not the third above it
that the flow asks for. After the area run below, which took the builder from
11,189 to 4,898 LUT equivalents, it reaches 104.0 and 97.6 MHz. The remaining paths are mostly routing:

```
run 12, seed 1: g_fifo[2].fifo.held -> assemble.left -> next bank -> assemble.upto   10.44 ns (2.69 logic, 7.75 routing)
run 12, seed 2: queue.ready -> group_best -> offer choice -> queue.offered           10.48 ns (2.33 logic, 8.15 routing)
```

The assembly talks to sixteen FIFOs whose block RAMs lie across the die, and
the queue's sixteen slots spread out as well. Cutting these further needs
the bank choice split over two cycles, or the FIFOs placed next to the
assembly, and a placement of the builder with the rest of the design.

Yosys maps the builder (run 12) to 8,114 LUT4, 1,522 carry cells, 7,487
flip-flops, 21 DP16KD block RAMs (sixteen return FIFOs, two for the record
buffer, two for the primitive log and one for its crossing marks) and 15
distributed RAMs of 16x4. nextpnr packs them into 12,318 logic cells.
That is well over the plan's 2,600 LUTs and 8 block RAMs for the output link,
builder and SRAM controller together. Most of the logic is in the accept
queue (16 slots, each with its window's ends, urgency and readiness, 1,250
LUT4 and 2,100 flip-flops when synthesized alone at run 3) and the assembly
(2,470 LUT4 alone at run 3, mostly 16-to-1 selections of the FIFO heads and
slot fields, since doubled by the second FIFO entry).

## Area

The whole board did not fit the device, and the builder alone took 11,189
LUT equivalents (LUT4 plus two for each carry cell and each 16x4 RAM) in the
out-of-context synthesis. Most of it was selection: every slot field that the
assembly, the offer or the send-range lookup needed went through a 16-to-1
multiplexer, every slot was judged every cycle with two twelve-bit
subtractions and three comparisons, the assembly chose among 32 FIFO entries
per bit, and yosys gave each return FIFO a 36-bit bypass for a read-write
collision that cannot happen.

The builder now keeps such fields in distributed RAM read at a registered
index, marks the FIFO RAMs `no_rw_check`, moves FIFO entries from the block
output to the second place and on to the first without multiplexers, and
steps the FIFO pointers as LFSRs. The reader packs each beat into 30 bits and
the assembly forms the record word once. A FIFO's first entry holds the beat
taken in the cycle before, so the assembly selects from sixteen first entries
a cycle after the take. Four checkers visit the slots and leave each one the
crossings it still has to wait, counted down between visits, so readiness is
registered in the same cycle as before. The counters sit in distributed RAM
behind a scanner.

| Synthesis of `evb_core` (flattened) | dfec734 | this run |
|---|---|---|
| LUT4 | 8,115 | 3,112 |
| CCU2C | 1,522 | 791 |
| TRELLIS_DPR16X4 | 15 | 102 |
| LUT equivalents | 11,189 | 4,898 |
| TRELLIS_FF | 7,487 | 3,926 |
| DP16KD | 21 | 21 |
| nextpnr logic cells (TRELLIS_COMB) | 12,319 | 5,864 |

With the hierarchy kept (`read_slang --keep-hierarchy`), the parts went from
3,346 to 1,231 (assembly), 3,242 to 1,683 (queue), 1,327 to 1,088 (reader),
150 to 30 for each return FIFO, 579 to 160 (registers) and 155 to 31 (the
order of the records), 11,330 to 4,950 in all.

| Match clock, MHz of 106.95 | Seed 1 | Seed 2 |
|---|---|---|
| run 12 (recorded above) | 95.8 | 95.4 |
| dfec734, run again with this flow | 94.15 | 99.61 |
| this run | 104.00 | 97.59 |

```
seed 1: queue visit ages -> wait -> wait_now -> queue.ready                  9.61 ns (3.06 logic, 6.55 routing)
seed 2: assemble.beat -> fit check -> cut, keep -> buffer_write -> write_at  10.25 ns (3.18 logic, 7.07 routing)
```

Two paths that the first version of this run made critical were cut. The
readiness checks read the slot's RAM copy, subtracted twice and compared in
one cycle (85.2 MHz), and now take two cycles, the second allowing for a move
of the count. The skip of empty headers ran from the FIFO flags through the
priority chain to the bank step (92.8 MHz). It now takes the FIFO state of
the cycle before, and the next bank comes from a subtraction of one. The
scanner of the counters read, tested and incremented in one cycle and now
writes back a cycle later. The record's word count, room and write address
have their next values formed apart from the write decision. The out and
sram clocks still meet 160 MHz on both seeds.

The record words of every `evb-unit` test, and the cycle of every take by the
reader, are the same as at dfec734 (compared from the testbench's debug
output). The assembly starts a record a cycle later when its FIFOs run empty.
The lanes' distance behind the count is now found over four cycles, so seven
crossings are added to it where three were, and a window held back by a slow
lane is read up to four crossings later. A ready slot's readiness follows a
change of that threshold only at its next visit, up to three cycles later.
A register read is answered four cycles after its strobe instead of one.
The tree compares the slots' oldest crossings modulo 4096 in place of ages
saturated at 511, which orders them differently only when a ready slot has
waited more than 511 crossings. Hold is still not analysed.

## How it got there

Each run moved the worst match-clock path of the one before into its own
cycle or out of the way.

| Run | Seed 1 (MHz) | Seed 2 (MHz) | Worst path | Change that followed |
|---|---|---|---|---|
| 1 | 61.9 | 59.0 | bank FIFO block output (5.05 ns clock to output) into the assembly's choice of bank and crossing | FIFO head in flip-flops; late accepts offered to the reader directly; send range found from per-crossing marks |
| 2 | 57.2 | 60.1 | primitive log block output (4.85 ns) through the window check into the log's read enable | log entry registered in the fabric, matching entries queued for their two words |
| 3 | 63.8 | 59.9 | serial four-way urgency comparison (seed 1); free-slot search through the direct offer into the reader (seed 2) | direct offer registered, comparison as a tree of pairs, FIFO room flag registered |
| 4 | 56.3 | 63.4 | offered slot through the slot's crossing, x-h and the send range into the reader | offer registered with x-h and x+h |
| 5 | 67.7 | 69.0 | serial maximum of the lanes' distances behind the count | pipelined tree of pairs |
| 6 | 88.5 | 84.7 | record fit check and write address (seed 2); send-range checks after a 16-to-1 selection (seed 1) | room and write address kept in registers, send range latched before its check |
| 7 | 85.8 | 92.5 | free-slot search into the write enables of every slot's fields | free slot found a cycle ahead |
| 8 | 85.6 | 88.2 | assembly's bank step through the muxed head's count (seed 2); offer choice before its field selection (seed 1) | last beat marked in each FIFO entry; both offer candidates selected first |
| 9 | 85.6 | 87.7 | failing-accept check in the offer's validity, through the reader's take into the offer registers | failing offer withdrawn a cycle later |
| 10 | 96.7 | 92.9 | the assembly's pop across the die into the FIFOs' head registers, 7.4 to 7.9 ns of routing | pop registered in each FIFO, second entry shown to the assembly |
| 11 | 93.3 | 90.3 | fit check and write address of the record (seed 1), bank step (seed 2), 7.5 ns of routing each | current bank kept one-hot, fit check on the room's low bits |
| 12 | 95.8 | 95.4 | FIFO fill level through the bank step (seed 1); queue readiness into the offer (seed 2), 7.8 and 8.2 ns of routing | none |

The first run had the record assembly's bank choice fed straight from the
block RAM outputs:

```
clk-to-q  5.05  5.05 Source g_fifo[5].fifo.mem.0.0.DOB1
...
setup     0.00 16.15 Source assemble.step_TRELLIS_FF_Q_3.CE
7.75 ns logic, 8.40 ns routing
```

The direct offer and the registered offer each cost a cycle of the reuse
margin. A late accept's first header now reaches the builder ten cycles
after `acc_start`, where the first design took seven (nine until the slot
write moved a cycle later in the timing rounds below), and the accept rules of the
specification (Bank reuse and accepts) were measured with that design.

## Timing rounds after the eleventh full run

The eleventh full run put the match clock's worst builder paths at the long
nets from the register bus, the timing block's half-width setting and the
engines' status into the queue's and the register block's logic. Two rounds
moved each of them behind a register where it arrives. In the first, the
half-width is registered at the builder and the accept's window ends are
formed at `acc_start`, so the slot is written a cycle later; the record
buffer is read through a fabric register; the reader keeps a request
register per bank and judges the crossing marks a cycle earlier; and the
return FIFOs flag their own room. In the second, the register block
(`evb_regs`) registers the counter events and the access decode as they
arrive, and answers five cycles after the strobe instead of four. A read
still counts every event up to its strobe, because both sides moved by the
same cycle.

The figures are from `make evb-ooc` (seeds 1 and 2, match clock at
106.95 MHz). The first line was made from a copy of the tree at 67567ff, the
design of the eleventh run.

| Commit | clk seed 1 (MHz) | clk seed 2 (MHz) | sram_clk (MHz) | out_clk (MHz) |
|---|---|---|---|---|
| 67567ff, before the rounds | 104.00 | 97.59 | 212.9 / 247.5 | 294.2 / 340.3 |
| fc007c9, after the first round | 104.25 | 109.28 | 166.3 / 165.5 | 349.3 / 316.9 |
| a20bb8f, after the second round | 111.48 | 109.29 | 166.7 / 167.8 | 372.7 / 329.9 |

The builder now meets 106.95 MHz on both seeds. The worst match-clock paths
left are the arrival's wait in the queue (seed 1, 8.97 ns), where
`write_newest` goes through the two carry chains of the age and the limit
compare into `slot_wait`, and the assembly's cut and keep decision on a beat
into `write_at` (seed 2, 9.15 ns):

```
clk-to-q  0.46  0.46 Source assemble.beat_TRELLIS_FF_Q_16.Q
...
setup     0.00  9.15 Source assemble.write_at_TRELLIS_FF_Q_7.DI
```

The sram clock fell from above 210 MHz to 166 MHz in the first round.
Before it the record buffer's block RAM output left the builder untimed, and
now it goes into a fabric register inside the builder, so the block's
5.05 ns clock to output and about 1 ns of routing set the clock. It still
meets 160 MHz. The primitive window test
in the assembly, its IDLE load from the slot fields and the queue's pick
tree were not changed in these rounds. None of them is the worst path
on either seed.

## Not checked

Hold is not analysed by nextpnr-ecp5. The crossings into and out of the sram
and out domains are reported but not constrained; their routed delays here
were 0.6 to 0.9 ns into the first synchronizer flop. The builder has not been
placed with the rest of the design, where its sixteen FIFOs sit beside the
crossbar's bank ports across the block RAM rows.
