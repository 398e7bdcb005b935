# Out-of-context timing of the matching crossbar

The crossbar (`match_xbar`: per-bank request tables and arbiters, the bank-side request and return registers, the engine-side return buffers and the eight per-engine merges) was synthesized and placed and routed alone. The match clock runs at 80 MHz in the design and was constrained at 107 MHz, a third above it, on the LFE5U-85F, speed grade 7, CABGA554, with seeds run side by side on one core each.

```
yosys -p "read_slang rtl/pkg/trg_pkg.sv <rtl/match/files.f> --top match_xbar; \
  synth_ecp5 -nowidelut -top match_xbar -json xbar.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
  --json xbar.json --freq 107 --seed <1|2|3>
```

`make match-ooc` runs the same steps for the crossbar and one engine and fails if no seed of a block meets 107 MHz.

## Result

All three seeds of the final RTL meet 107 MHz after routing.

| Seed | Fmax after routing (MHz) |
|---|---|
| 1 | 116.40 |
| 2 | 113.01 |
| 3 | 110.74 |

Yosys maps the crossbar to 8,617 LUT4, 480 carry cells, 64 distributed RAMs of 16x4 and 5,576 flip-flops, and nextpnr packs them into 10,219 logic cells and 64 RAM write cells. That is about three times the requirements' estimate of 3,200 LUTs. Most of it is the eight 16-to-1 merges of 38-bit beats (about 11 LUT4 a bit without wide-LUT muxes) and the two-entry return registers at each bank and at the engines (46 bits an entry).

The worst paths are the loop of the return merge, from a buffer's registered pop or count through the per-engine arbiter and back into the pop of another buffer:

```
seed 1  8.59 ns  far_pop_TRELLIS_FF_Q_12   -> far_pop_TRELLIS_FF_Q_15     2.82 ns logic, 5.77 ns routing
seed 3  9.03 ns  far_count_TRELLIS_FF_Q_23 -> far_next_TRELLIS_FF_Q_597   1.71 ns logic, 7.32 ns routing
```

## How it got there

The first crossbar merged returns with a two-entry slice per bank in front of each engine's arbiter, and the arbiter's grant popped the slice in the same cycle. That path ran from a slice's valid through the 16-way round-robin (two carry chains, one for the grant and one for the pointer), the OR of eight grants and the slice's enable, which fans out to 46 data flip-flops, and it reached 70 MHz. We changed one cause at a time:

- The merge grants a beat one cycle before it moves it. Each bank's engine-side buffer pops on a registered signal and offers its second entry while the head leaves, so a bank still streams one beat a cycle. This costs one cycle of return latency.
- The round-robin takes the lowest request above the pointer, else the lowest of all, from one carry chain over both halves, and the merge's pointer follows the registered grant. A bank can therefore win twice in a row, which is harmless because the vote does not depend on the order of returns.
- The bank's request arbiter, one-hot selection of the engine's crossing, the `bx + 1` adder and the builder selection were one path. The crossing and generation of each engine's job now sit in a distributed RAM per bank, written from one load bus, and the granted request is held one cycle before the bank-side register. To pay for that cycle the engines post their requests combinationally from the dispatcher's registers, so the request path keeps its length.
- The buffers keep their offers per engine in registers, which takes one LUT level out of the merge loop.

| Run | Change | Seeds | Fmax after routing (MHz) | Logic cells | Worst path |
|---|---|---|---|---|---|
| 1 | first crossbar | 1, 2 | 70.63, 70.44 | 10,732 | slice valid, arbiter, pop, slice enable (14.2 ns) |
| 2 | registered merge grant, buffer pops on it | 1, 2 | 87.88, 85.92 | 10,660 | arbiter grant into its own pointer |
| 3 | one-chain round-robin, pointer from the registered grant | 1, 2 | 91.68, 92.29 | 10,320 | bank arbiter, selection, adder, request register |
| 4 | job entries in distributed RAM | 1, 2 | 91.51, 90.43 | 9,508 | bank arbiter, RAM read, adder, request register |
| 5 | granted request held one cycle, requests posted from the dispatcher | 1, 2, 3 | 106.19, 94.50, 103.46 | 9,555 | merge loop, buffer count to pop (9.4 to 10.6 ns) |
| 6 | offers kept in registers | 1, 2, 3 | 116.40, 113.01, 110.74 | 10,219 | merge loop (8.6 to 9.0 ns) |

Runs 1 to 5 failed the 107 MHz target on every seed. The unit testbenches passed after each change.

## Placement in the full device

Out of context the placer puts the bank ports wherever it likes. In the full device the banks sit in the four block RAM rows across the die, so each bank's request leaves from a register (`bank_req` from the request slice) and each return enters one (`bank_ret` into the bank slice), with registered ready in both directions. The engine side has its own registers: the engine-side return buffers and the merge output, and on the request side the dispatcher's job register and the per-bank request tables. Between the two sides cross the return beats into the engine-side buffers and their ready, each through at most two LUT levels, and the request load bus, which is a one-hot selection (about three LUT levels) of the starting engine's job. A parameter (`REQ_STAGES`) adds plain register stages on the request bus if the full-device routing asks for them, at one cycle each of the job budget.

## Not checked

nextpnr-ecp5 reports no hold analysis here, so hold is unchecked. The builder port is a port of the block in this run, so its logic is timed here, while in the design it is tied off until the event builder exists. The merge loop keeps about 3 to 9 MHz of margin and is mostly routing, so it should be watched in the full design.

## Area check and rerun

The crossbar was checked for area together with the engines (the figures and the lane study are in the engine's record). Its return storage is per bank, not per bank and engine pair: each bank has one two-entry slice at the bank and one two-entry buffer at the engines, and the engine id travels in the tag. The engine-side entry already holds only the beat fields the engines use (38 bits and an 8-bit one-hot target), and inside `match_core` synthesis drops the bank-side bits that nothing reads, because the builder port is tied off. The largest part is the eight 16-to-1 merges of 38-bit beats, about 11 LUT4 a bit as one-hot AND-OR trees without wide-LUT muxes, or 3,300 LUT4. We made no change to the crossbar.

`make match-ooc` was rerun with the new engine. The crossbar gave the same figures as run 6:

| Run | Change | Seeds | Fmax after routing (MHz) | Logic cells | Worst path |
|---|---|---|---|---|---|
| 7 | none (rerun beside engine run 3) | 1, 2, 3 | 116.40, 113.01, 110.74 | 10,219 | merge loop |

A shared merge that would save about 2,000 LUT4 is described in the engine's record. It was not built.

## Returns of aborted jobs

The top-level case `l4_abort` failed with every one of its 24 tracks timed out, also the 12 lighter tracks that must finish. We added temporary prints to the engines and ran the case. In every group the two heavy jobs (regions 2, 3, 10 and 11, 40 beats each) were aborted after 44 cycles as intended, but the follower on engine 0, which reads region 3 only, received its first beat 32 cycles after it started and was aborted with none of its two requests complete:

```
20712500  engine[1]  EXPIRED state=1 lasts=0 requests=8
20750000  engine[0]  START bx=3950 regions=0008
20850000  engine[1]  BEAT gen=1 mygen=2 take=0      (27 such beats until 21175000)
21150000  engine[0]  BEAT gen=2 mygen=2 head=1 take=1
21212500  engine[0]  EXPIRED state=1 lasts=0 requests=2
```

An abort cancels only the requests still pending in the bank's table. By the time a heavy job is aborted, all four of its requests to a bank have usually been granted, because a bank holds up to five beyond the table (the held grant, the two-entry request slice, and the bank's own held and active request). The bank still answers them, and the crossbar sent those stale beats through the aborted engine's merge, which moves one beat a cycle for all four banks of the job. So each bank ran at about a quarter of its rate for some 30 cycles after the abort, and a job that reads the same banks waits behind them. Nothing was blocked for good, but the wait was longer than the followers' budget.

The fix drops stale returns at the bank side. The crossbar keeps the generation of each engine's live job (set by the request load, cleared by the abort). A return whose tag does not match is marked as it enters the bank slice and is then taken from the slice at once without entering the engine-side buffer. Each bank then clears its granted requests at one beat a cycle on its own. Granted requests are not withdrawn, because the bank may already have taken them. A beat whose job is aborted while it waits in the slice still goes to the engine, which drops it by its generation as before.

The first version made the check on the slice's output. It fixed the case but put the tag decode into the push of the engine-side buffer, and the crossbar fell to 91.73, 93.30 and 77.30 MHz (seed 3: 12.94 ns, 2.12 ns logic, from the slice's tag through the stale check and the buffer's push into `far_head`). Marking the beat on entry takes the check out of that loop. A job's first return cannot reach the slice before its load has set the generation, and an old generation never becomes live again, so an early mark can let a stale beat through but never drop a live one.

A unit test (`heavy abort` in the budget suite) sends two four-region jobs of 40 beats seven cycles apart and, once both are aborted, two one-region jobs of 10 beats on the same crossing. Before the fix both followers gave no result (`ERROR: heavy abort: a job after the aborts gave no result`); after it they took 34 and 36 cycles of the 44. The bank model needed no change, as it already holds a beat while `bank_ret_ready` is low and serves one request at a time. With the final crossbar and engine every top-level case passed (11 cases and the corrupted-expectation run of `smoke`), `l4_abort` with 12 results and 12 timed-out primitives, and the full case `b2_backtoback` with 1,000 results.

The followers keep only 8 to 10 cycles of margin here, and a job that reads banks still busy with another engine's live job waits as before (the specification's `W`).

| Run | Change | Seeds | Fmax after routing (MHz) | Logic cells | Worst path |
|---|---|---|---|---|---|
| 8 | stale returns dropped, checked on the slice's output | 1, 2, 3 | 91.73, 93.30, 77.30 | not recorded | slice tag, stale check, buffer push (12.9 ns) |
| 9 | stale mark taken as the beat enters the slice | 1, 2, 3 | 113.28, 110.18, 116.86 | 10,692 | request pending to `held_entry` (seed 1), buffer count to slice enable (seed 2) |

Yosys maps the crossbar of run 9 to 9,090 LUT4, 480 CCU2C, 64 distributed RAMs and 5,640 flip-flops, against 8,617 LUT4 and 5,576 flip-flops in run 6. The 473 LUT4 are the sixteen generation checks (an 8-to-1 selection of the engine's live generation and a compare) and the wider slices. The worst paths after routing:

```
seed 1  8.83 ns  g_bank[12].pending_TRELLIS_FF_Q -> g_bank[12].held_entry_TRELLIS_FF_Q_14   2.54 ns logic, 6.29 ns routing
seed 2  9.08 ns  far_count_TRELLIS_FF_Q_4 -> g_return[11].bank_slice.spare_data_TRELLIS_FF_Q_43   1.50 ns logic, 7.58 ns routing
```

The generation check sits on the path from the bank's return register into the slice. Out of context that path starts at a port and is not timed, and in the device the slice is placed at the bank, so the route should be short, but it is unchecked until the board is placed and routed. Hold is unchecked here, as before.


## Area: one return buffer per bank

The whole board did not place, and the crossbar was about three times its estimate. Most of its return side was storage with muxes in front of it: a two-entry slice at each bank and a two-entry buffer at the engines, 46 bits an entry, with three-way next-state muxes in the buffer. We cut it to one buffer per bank and made the arbiters cheaper, without changing the grant rules or any latency.

- The engine-side buffer is four entries of distributed RAM, read at its registered pointer straight into the merge. The bank's ready counts credits for it: every beat takes one as it enters the slice and gives it back as it leaves the buffer, or the slice if it goes to the builder or is dropped as stale. An engine's beat therefore never waits in the slice, and the slice's spare entry only serves the builder's ready. Four credits cover the three cycles from the port to the pop, so a bank still streams one beat a cycle.
- The buffer's fill level is a thermometer of four bits, and the engine of its third entry is read from a small RAM of its own, so the two registered offers per engine are formed without a count.
- The round-robin arbiter (`match_rr`, also the results' arbiter) keeps its grant rule, but its pointer is an OR per position of the winner instead of a second carry chain. A SAT proof in yosys showed the same grant and the same next pointer for every request, pointer and one-hot winner, for 8 and 16 requesters.
- A job's two pending requests at a bank shift out, so bit 1 alone says that the engine still wants the bank.

The first version took a credit only for beats bound for the engines. That put the stale check into the credit count, and seed 1's worst path ran from `live_gen` through the check into `credits` (9.13 ns). Taking a credit for every beat moved the count off that path (run 12).

On the board the builder is always ready and reads neither the tag nor the stale mark, so synthesis removes the slice's spare entry and its mux. The figures below are given both for the crossbar alone and for a wrapper that ties `bld_ret_ready` high and leaves the builder's tag unread, as on the board. LUT equivalents count a CCU2C and a DPR16X4 as two LUT4s each. The packed cell counts come from `nextpnr-ecp5 --pack-only` on the same netlists.

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | LUT equivalents | TRELLIS_COMB packed |
|---|---|---|---|---|---|---|
| crossbar alone, before | 9,326 | 480 | 64 | 5,729 | 10,414 | 10,928 |
| crossbar alone, after | 8,319 | 352 | 240 | 4,417 | 9,503 | 10,625 |
| as on the board, before | 9,309 | 480 | 64 | 5,729 | 10,397 | 10,911 |
| as on the board, after | 7,489 | 352 | 240 | 3,649 | 8,673 | 9,663 |

The whole board was synthesized with `make synth` before and after, and the flattened netlist was split by instance as `syn/unit_stat.py` does, one level further down:

| `matching.xbar` in the board | LUT4 | CCU2C | DPR16X4 | FF | LUT equivalents |
|---|---|---|---|---|---|
| before | 11,057 | 576 | 64 | 5,657 | 12,337 |
| after | 9,131 | 448 | 240 | 3,577 | 10,507 |

The per-bank return logic went from 4,800 to 2,991 LUT equivalents, the request side from 2,843 to 2,605, and the merges from 4,400 to 4,601, because the offers' next-state logic is now charged to the merge's nets. These figures include some logic outside the crossbar whose nets carry its names (the bank's return mux ahead of the slice and the builder's reading of its returns). The whole board fell from 79,684 to 78,039 LUT equivalents (55,706 to 53,903 LUT4, 11,617 to 11,520 CCU2C, 372 to 548 DPR16X4).

Note that a DPR16X4 also takes a RAM write cell (TRELLIS_RAMW, 64 before, 240 after), whose slice cannot hold logic. The distributed RAM is still the cheapest store here: four entries of 38 bits in flip-flops need a four-way read mux of about 114 LUT4 a bank, against ten DPR16X4.

| Run | Change | Seeds | Fmax after routing (MHz) | LUT equivalents (alone) | Worst path |
|---|---|---|---|---|---|
| 10 | before, rerun | 1, 2 | 107.48, 111.25 | 10,414 | `far_count` into `far_next` (9.30 ns), merge loop |
| 11 | RAM buffer, credits, cheaper round-robin, pending bits shifted | 1, 2 | 109.55, 111.78 | 9,634 | `live_gen` through the stale check into `credits` (9.13 ns), merge loop |
| 12 | every beat takes a credit | 1, 2 | 117.76, 114.81 | 9,559 | merge loop |
| 13 | fill level as a thermometer | 1, 2, 3 | 111.88, 113.86, 116.90 | 9,503 | merge loop, `head_offer` or `served` to `far_pop` (8.94 and 8.78 ns) |

Run 10 is the crossbar at the commit before these changes, placed with the same flow (the reset copies kept, as `make match-ooc` does). It differs from run 9 because the crossbar has since gained its reset copies.

```
seed 1  8.94 ns  g_return[0].head_offer_TRELLIS_FF_Q_7 -> far_pop_TRELLIS_FF_Q_6   2.71 ns logic, 6.23 ns routing
seed 2  8.78 ns  g_merge[0].bank_arb.served_TRELLIS_FF_Q -> far_pop_TRELLIS_FF_Q_13   2.92 ns logic, 5.86 ns routing
```

The unit testbenches gave the same figures before and after (23 and 29 cycles for the empty jobs, an envelope of 20 beats, 34 and 36 cycles after the heavy aborts, 97 jobs aborted in the random run at rate). We also logged every beat that reaches an engine, with its cycle, in both crossbars under the same testbench. The logs of the budget suite are identical, and so are those of the functional suite up to the builder case, where the builder's ready starts to drop. So while the builder is always ready, as on the board, every return reaches its engine in the same cycle as before. A new case reads the builder port beside 100 random jobs with the builder's ready low in a third of the cycles, and checks every builder beat in order. A copy of the crossbar that lets builder beats leave the slice while the builder is not ready fails it (`make match-unit-mutant`).

The merges remain the largest part: eight 16-to-1 merges of 38 bits, about 3,300 LUT4 as one-hot AND-OR trees, every bit of which an engine reads. With the request side (about 150 LUT equivalents a bank: pending table, arbiter, crossing adder, builder selection and the request slice) the crossbar stays well above the estimate of 3,200, and the goal of about 7,000 LUT equivalents was not reached. Getting there would need a change at the engines' port, for example fewer beat bits through the merge or merges shared by engines, and each such change costs return latency or the engines' full rate. The credits and the stale check sit on the path from the bank's port into the slice and the bank's ready, which is not timed out of context. Hold is unchecked, as before.


## Congestion: merges built as LUT chains

The tenth place and route of the whole board did not route, and the most congested nets in its router2 report are the crossbar's registered one-hot grants (`ret_grant_q`). Each of those 128 nets drives the 38-bit AND-OR of one bank into one engine's merge, about 19 LUTs, and the merges and the far buffers behind them sit in one corner of the die. We changed the form of the merge, not what it does.

Every bit of an engine's merge is now two chains of four LUTs, one for banks 0 to 7 and one for banks 8 to 15, and an OR of the two chain outputs. A link of a chain takes one pair of banks and the chain so far. If its pair holds the granted bank, it picks one of the two with the incoming bit, which until then is the low bit of the bank number, and otherwise it passes that bit on. Without a grant in a chain the chain passes a zero, so the merge still gives zero when nothing is granted. A bit costs 9 LUTs instead of 11. Synthesis rebuilt the chains as mux trees (15 LUTs a bit in a test of one merge), so the links are LUT4 cells in the RTL, and `sim/cells/LUT4.sv` models them for the simulators.

The selects are the pair that holds the grant (eight bits) and the low bit of the bank number for each chain, registered from the arbiter's grant in the same cycle as `ret_grant_q`. Every group of ten beat bits has its own copy of them (`reg_copy`), so that no select drives more than 10 LUTs, and `ret_grant_q` itself only feeds the arbiter's pointer and the beat's valid. Synthesis keeps the copies apart in the same way as the reset copies, and `make synth` checks that every copy bit is still a flip-flop afterwards. `make reset-keep-check` shows that without the keep attribute four copies are merged into one.

The first version registered one low bit for both chains and a flag for the half that holds the grant, with a 2-to-1 mux at the end. Both are ORs of eight grant bits, two LUT levels after the arbiter, and that put the merge loop over budget on both seeds (96.61 and 96.24 MHz, seed 2 from `far_pop` through the arbiter into a select copy). With a low bit per chain, an OR of four grant bits, and the OR of the chain outputs the loop came back.

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | LUT equivalents | TRELLIS_COMB packed |
|---|---|---|---|---|---|---|
| crossbar alone, before | 8,319 | 352 | 240 | 4,417 | 9,503 | |
| crossbar alone, merge chains | 7,765 | 352 | 240 | 4,737 | 8,949 | |
| as on the board, before | 7,489 | 352 | 240 | 3,649 | 8,673 | 9,795 |
| as on the board, merge chains | 6,949 | 352 | 240 | 3,969 | 8,133 | 9,255 |

"As on the board" is a wrapper that ties `bld_ret_ready` high and leaves the builder's tag unread, and the packed counts come from `nextpnr-ecp5 --pack-only` on its netlist.

| Run | Change | Seeds | Fmax after routing (MHz) | Worst path |
|---|---|---|---|---|
| 14 | before, rerun | 1, 2 | 111.88, 113.86 | merge loop |
| 15 | merge chains, one low bit and a half flag | 1, 2 | 96.61, 96.24 | `far_pop` through the arbiter into a select copy (10.39 ns) |
| 16 | merge chains, a low bit per chain | 1, 2 | 113.52, 114.60 | merge loop into a chain's low bit (8.81 and 8.73 ns) |

```
seed 1  8.81 ns  g_return[0].second_offer_TRELLIS_FF_Q -> g_merge[0].merge.g_bit[0].g_link[4].from_TRELLIS_FF_Q
seed 2  8.73 ns  g_merge[2].bank_arb.served_TRELLIS_FF_Q_6 -> g_merge[2].merge.g_bit[10].g_link[0].from_TRELLIS_FF_Q   2.48 ns logic, 6.24 ns routing
```

We logged every output of the crossbar in every cycle (beats and their valid to the engines, requests to the banks, the readies and the builder's returns) under both unit suites, once with the crossbar as it was and once with the chains. The logs are identical, also through the builder case with its low ready. The chains add LUT levels to the data path from a far buffer's RAM to the engine's beat register (five instead of three), which is not the worst path here but is unchecked in the full device.

## Generation check from a RAM, offers registered after the pop

Each bank's stale check selected the live flag and the three-bit generation of the return's engine from the eight engines' registers and compared them, about 27 LUTs a bank with 32 register bits fanned out to all sixteen banks. Each bank now reads the generation from its own 8-by-3 distributed RAM, written from the load bus, and only the live flag is selected from registers. A load in the cycle of an abort writes the RAM too, but the engine is not live then and only a later load makes it live again, so the result is the same.

With the check moved, seed 3 failed (105.89 MHz), again in the merge loop, which runs from a far buffer's registered pop through the mux between its head and second offer, the merge's arbiter and the OR of the eight engines' grants back to the pop. The offer is now registered as it will be after the pop, so the loop starts at a flip-flop, and the choice between the two offers is made in the LUT level of the grant OR. Synthesis finished the OR first and put the choice in a level of its own, so those LUTs are cells too. The bank's request side then became the worst path, because its table update waited for the builder's choice after the arbiter. The table and the arbiter's pointer now take the grant whenever the builder does not claim the cycle, which is the same condition, since a grant exists exactly when an engine wants the bank.

| Run | Change | Seeds | Fmax after routing (MHz) | LUT4 | Worst path |
|---|---|---|---|---|---|
| 16 | merge chains (committed) | 1, 2, 3 | 113.52, 114.60, 111.25 | 7,765 | merge loop |
| 17 | generation from a RAM per bank | 1, 2, 3 | 116.74, 111.73, 105.89 | 7,449 | merge loop |
| 18 | offer registered after the pop | 1, 2 | 109.08, 109.99 | 7,443 | bank arbiter through the builder's choice into the table (9.17 ns) |
| 19 | table takes the grant when the builder does not claim the cycle | 1, 2, 3 | 113.19, 112.17, 112.70 | 7,419 | bank arbiter into its pointer or the job RAM's address (8.84 to 8.91 ns) |

```
seed 1  8.84 ns  g_bank[11].pending_TRELLIS_FF_Q_14 -> g_bank[11].held_entry_TRELLIS_FF_Q_6   2.90 ns logic, 5.94 ns routing
seed 2  8.91 ns  g_bank[4].pending_TRELLIS_FF_Q_13 -> g_bank[4].engine_arb.served_TRELLIS_FF_Q_3  2.81 ns logic, 6.11 ns routing
```

`make match-ooc MATCH_SEEDS="1 2"` gives the same crossbar figures from its own synthesis (113.19 and 112.17 MHz) and 121.73 and 127.73 MHz for the unchanged engine. In run 19 the merge loop is no longer the worst path on any seed. The bank's worst path runs through a chain of four LUTs that synthesis built for the arbiter's pointer (`upto`) and shares with the encoding of the granted engine.

## Tried and dropped

- Ending a job in the banks' tables with one shared signal per engine (abort or reset) instead of each bank's reset copy saved 98 LUT4, but with the RAM check the crossbar fell to 101.79, 101.74 and 102.11 MHz on seeds 1 to 3, and alone to 112.51 and 110.07 MHz. It was left out.
- Taking the select copies' reset into the flip-flops (`opt_dff` before the keep attribute, which otherwise stops it) saved 20 LUT4 but gave 96.54 and 99.19 MHz. The select ORs became plain ORs of two grant bits, and synthesis then built other grant bits from them, which put two extra LUT levels into the merge loop.
- The round-robin's carry trick was kept. By our count a LUT form of the same grant rule needs two prefix ORs and two LUTs a grant bit, about 90 LUTs for 16 requesters against 16 carry cells and 16 LUTs. It was not built.
- The far-buffer word keeps every field. Every bit of it reaches the engine's port, the generation of a beat cannot be rebuilt at the merge because a beat can outlive more than one job of its engine, and `d` and `last` are not known without it.
- One chain of eight links would save the OR, 304 LUTs, but it needs the low bit of the bank number over all eight odd banks (the OR of eight grant bits that failed in run 15) and puts eight LUT levels on the data path.

## Area after these changes

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | LUT equivalents | TRELLIS_COMB packed |
|---|---|---|---|---|---|---|
| crossbar alone, before | 8,319 | 352 | 240 | 4,417 | 9,503 | |
| crossbar alone, after | 7,419 | 352 | 256 | 4,713 | 8,635 | |
| as on the board, before | 7,489 | 352 | 240 | 3,649 | 8,673 | 9,795 |
| as on the board, after | 6,609 | 352 | 256 | 3,945 | 7,825 | 9,011 |

The RAM write cells grow from 240 to 256. The port logs of both unit suites were compared again for run 19 and are identical to those of the crossbar before this work.

The whole board was synthesized with `make synth` before (3700f3b) and after (cba7fd6), and the crossbar's cells were split by instance one level below `matching.xbar` as `syn/unit_stat.py` does:

| `matching.xbar` in the board | LUT4 | CCU2C | DPR16X4 | FF | LUT equivalents |
|---|---|---|---|---|---|
| before | 7,715 | 448 | 240 | 3,577 | 9,091 |
| after | 6,914 | 448 | 256 | 3,921 | 8,322 |

The whole board went from 63,000 to 62,360 LUT equivalents (42,950 to 42,332 LUT4, 9,366 to 9,339 CCU2C, 659 to 675 DPR16X4), and `make synth` found all 320 select copy flip-flops kept.

## Not checked

The five LUT levels of the merge's data path, the offer choice and the generation RAM's read on the path from the bank's return port into the slice are timed only out of context, where the bank ports are unconstrained. Whether the shorter select nets relieve router2's congestion was not measured, because the whole board was not placed and routed again. Hold is unchecked, as before.
