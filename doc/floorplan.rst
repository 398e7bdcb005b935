Floorplan
=========

The LFE5U-85F has its 208 block RAMs in four rows that span the die (tile
rows 22, 46, 70 and 82, 52 sites each) and its multipliers in three rows
(10, 34 and 58). The hit lanes use 144 of the board's 176 block RAMs, nine
a lane, and their pins sit on the upper halves of the left and right edges.
Left to themselves, the placer spread a lane's blocks over the whole die
height (lane 0 had its decoder on row 22 and its bank on row 82) and packed
the crossbar's return merges into one corner, where the router could not
finish.

We therefore fix every hit lane's block RAMs before placement and leave the
rest of the design to the placer. ``pnr/floorplan.py`` runs inside
nextpnr-ecp5 (``--pre-place``) and binds the blocks by instance name.

Lane blocks
-----------

Each lane has two groups of blocks:

- the front, next to its pins: the 8b/10b decoder table (``receiver``) and
  the lane FIFO (``fifo``), two sites at the edge of the die;
- the back, seven sites side by side in one row: the clustering table
  (``cluster``) and the bank's four cluster blocks and two status copies
  (``bank``).

Lanes are taken in the order of their pins from the top of their edge (left
7, 6, 5, 4, 3, 2, 1, 0 and right 15 down to 8), so that the two lanes whose
pins are highest get the highest rows.

=========  ==============================  ==============================  ==============================
Row        Front (left / right)            Back, left side                  Back, right side
=========  ==============================  ==============================  ==============================
22         lanes 7, 6 / 15-12              lanes 7, 6 (sites 8-21)          lanes 15, 14 (sites 30-43)
46         lanes 3-0 and 5, 4 / 11-8       lanes 5, 4 (sites 12-25)         lanes 13, 12 (sites 30-43)
70         none                            lanes 3, 2 (sites 0-13)          lanes 11, 10 (sites 38-51)
82         none                            lanes 1, 0 (sites 0-13)          lanes 9, 8 (sites 38-51)
=========  ==============================  ==============================  ==============================

The front of a right lane takes two of sites 44-51 of its row. The fronts
of left lanes 7 and 6 take sites 0-3 of row 22, those of lanes 3 to 0 sites
0-7 of row 46, and those of lanes 5 and 4 sites 8-11 of row 46. Lanes 5 and
4 have their pins at tile row 35, between rows 22 and 46; up to the
thirty-fourth run their fronts sat on row 22 and their backs on row 46, and
lane 4's receiver, spread between the two, set the worst hitl path on
three of that run's four seeds. Since the thirty-fifth run both lanes have front
and back on row 46. The free sites are 4-7 and 22-29 of row 22, 26-29 of
row 46 and 14-37 of rows 70 and 82, 64 in all, for the 32 blocks of the
event builder, the register blocks and the SRAM controller. The crossbar,
the engines and the readout units have no fixed sites.

Readout blocks
--------------

The Ethernet pins sit on the top edge at x 49 to 65, but in the twelfth and
thirteenth runs the MAC was placed in the top right corner (median x 110,
y 9), pulled by the transmit buffer's block at the bottom right, on top of
the receivers of lanes 12 to 15. The transmit buffer's block
(``event_buffer.tx_buffer.words``) and the register replies
(``register_bus.handler.reply_mem``) are therefore fixed at sites 26 and 25
of row 22, below the Ethernet pins.

Checks
------

The script fails the run when a lane does not have exactly two front and
seven back blocks, when a readout block is missing, when a block of a lane is left over, when two lanes would
share a site, or when a row does not have 52 sites. ``make floorplan-check``
packs the synthesized design, applies the floorplan without placing, and
runs it once more on a copy of the netlist from which one of lane 3's bank
blocks was renamed, which must fail.

Constant inputs
---------------

Synthesis ties the data input of some flip-flops to a constant, for example
a flag that is only set and cleared, or the first stage of a reset
synchronizer. nextpnr connects every such input to one constant net with a
single driver, and the placer pulls these flip-flops towards that driver like
the loads of any other net. In the eleventh run the aligner flags of lane 15
sat 50 rows below its receiver, the head flag of lane 15's bank, which selects
every data bit of its return, sat 50 rows from the bank, and the one-stage
reset copies of lanes 10 to 15 sat together in the middle of the die, each
dragging its receiver or clustering after it. The receiver and the bank
therefore write such flags as logic, and the hit path's own register copies
(the lane state at each bank and the read-side reset of each lane FIFO) take
a real data input. For every other flip-flop with a constant data input, the
reset synchronizers' first stages among them (379 in the eleventh run's
netlist), ``syn/tie_cells.py`` gives the netlist for place and route a
constant LUT4 of its own, which nextpnr packs into the flip-flop's slice.
Its check allows no other change, and ``make tie-cells-check`` shows that a
tie of the wrong value and a tie shared by two flip-flops are caught.

Nets that leave a lane
----------------------

A lane's logic is placed around its blocks, but some of its nets end far
away: the match reset comes from the reset block, and the counter events go
to the register blocks, whose counters sit near the middle of the die. When
such a net ends in logic, the placer pulls that logic along the net and the
lane comes apart (in the eleventh run, 6 to 60 cells of each receiver were
placed 30 to 70 tiles from the rest, towards the error and traffic
counters). We therefore end or start every such net in a flip-flop of its
own:

========================  =============================================
Net                       Register in the lane
========================  =============================================
match reset to the bank   ``bank_reset``, a copy of the early reset
counter events            ``event_copy``, a second register after the
                          receiver's own
lane state to the bank    ``dead_copy``
FIFO read-side reset      ``fifo_reset``
========================  =============================================

The bank must take a request in the first cycle after the match reset, so
it cannot use a copy that leaves reset a cycle late. The reset block
therefore also gives out the early reset (``match_rst_early``), which is
released one cycle before the match reset, and makes the match reset itself
as a one-stage copy of it. Each bank's copy thus leaves reset in the same
cycle as ``match_rst``. The counter events reach the register blocks a link
cycle later than before, which no counter can see.

Inside the lane, the bank's command ready depends on its write hold, which
compares the write stage with the reader's held request. A skid register
(``cmd_skid``) between clustering and the bank gives clustering a
registered ready, so that path ends in the skid instead of in clustering's
pipeline enables. A command passes straight through while the skid is
empty, so the skid adds no latency.

Nets that cross the die
-----------------------

Some nets must run between units that the placer puts far apart, and there
the net itself takes most of the cycle. We start such a net at a flip-flop
and end it at one, with no more than a LUT at either end:

* The engines sit in the upper half of the die and the crossbar's slices in
  the lower half. The dispatcher therefore posts each job to the crossbar's
  job RAMs from its own registers (engine, regions, crossing and
  generation), instead of through an OR of the eight engines' requests. It
  keeps a copy of every engine's job generation, which steps with each
  start as the engine's does, and a simulation check compares the post with
  the engine's own request.
* Each crossbar slice keeps the OR of the engines' wants in a flip-flop, so
  the builder's ready no longer waits for the slice arbiter.
* The out reset is a single flip-flop in the out copy of the crossing
  number, set by the reset and cleared in the cycle the copy is first
  loaded, instead of an OR of the reset and the copy's valid flag.
* The receivers' silence count takes its clear a cycle late from a
  register. The count then stands one state behind, so the limit is read
  from the state before. Only the silent flag, a single flip-flop beside the
  parser, sees the clear directly. A simulation copy of the direct count
  checks the flag in every cycle.
* The receivers choose a FIFO entry's data fields from registered word
  checks, which agree with the entry kind on every entry that is written,
  instead of from the kind itself, the deepest logic of the parser.
* The aligner keeps its boundary flags in flip-flops loaded from the bit
  count's next value, so the realign decision and the decoder address
  start at registers.
* The timing block takes its own kept copy of the crossing strobe, whose
  flip-flop sits beside the reference clock's input.
* The builder's reader loads its job and its sixteen bank steps on a take
  alone. Only its busy and done flags see the match reset.

Flip-flop repair before routing
-------------------------------

The static placer's legalisation leaves some flip-flops far from every cell
they connect to. In the thirty-second run's committed seed (11a7b78, placed
again unchanged), 3,216 flip-flops lay more than 20 tiles from the median of
the cells on their small nets, against 435 LUTs; the two upper bits of lane
4's word kind sat at X50/Y61 and X57/Y51 while all eleven cells they connect
to lay within X14-20/Y8-24, and that lane's sync-reset net of 4.6 ns was the
only hitl miss of the thirty-first run. Such flip-flops gather at a few
spots of the die where a slice had room for their clock, reset and enable
when the lane's own area had none.

``pnr/ff_repair.py`` runs inside nextpnr-ecp5 after placement
(``--pre-route``). For every flip-flop fed through its slice's M input, so
not paired with the LUT that drives it, it takes the median of its
same-clock connections: the driver of each input (data, enable, reset) and
every load of its output. The clock, the constant nets and cells of another
clock (clock crossings) do not pull. A first form that took every cell on
the flip-flop's nets of up to 16 loads, whatever their clock, moved
register-bus flip-flops towards the other domain and cost seed 1 of the
trial 20 MHz of eth (105.8 MHz); its figures are in the thirty-second run's
record. A flip-flop more than 8
tiles from that median moves to the free flip-flop site nearest it that
nextpnr's slice test accepts, searched ring by ring and never further than
it already is; three passes are made, since a move shifts its neighbours'
medians. A flip-flop whose data come straight from a block RAM output is
pulled to the block RAM instead of the median: the block's clock-to-output
without its output register is about 5 ns, and the flip-flop's own output
has the whole period to reach its loads. In seed 4 of the thirty-seventh
run 876 of the 1,705 such flip-flops lay more than 8 tiles from their block
RAM, the crossbar's return data up to 74 tiles, and the record buffer's
output register 37 tiles, which set the sram clock's worst path on several
seeds. The report gives how many of these are left further than 8 tiles.
The script then tests every flip-flop's slice and fails the run if
one is invalid or a cell is unplaced. It writes its lines to
``ff_repair.txt`` in the seed's folder, and the summary fails a seed whose
report lacks the closing line.

``make ff-repair-check`` places and routes the SRAM controller alone three
times: as in the full flow; with every flip-flop off its median moved
(hundreds of moves, which must all leave valid slices); and with those
moves made without the slice test, which the script's own check must catch.
The summary must also fail the last run for its missing closing line.

Endpoint analysis
-----------------

nextpnr prints one critical path per clock, so a run that misses a clock
shows only its worst path, and the next run shows the one behind it. Each
seed of ``make pnr`` therefore also writes its routed delays as SDF, and
``pnr/sta.py`` times every endpoint from that file and the routed netlist.
It lists, per clock, the failing endpoints and their total negative slack,
and groups them by the units at the two ends of their worst path, with that
path step by step (``endpoints.md`` in each seed's folder).

The analysis takes each arc's maximum delay and the setup time of each
register, launches at the clock edge that the cell's clock multiplexer
selects and ignores clock skew, as nextpnr does. The worst path into each
endpoint from every other clock goes to the clock-crossing check
(``crossings.json``). The SDF gives the upper half of a slice the
carry arcs of the lower half, while nextpnr times that half from the
internal carry (no delay to the carry out, 0.349 ns to the sum), so the
script uses nextpnr's figures there. Every same-clock path that nextpnr
prints must end with the same delay in the analysis, within 0.02 ns, or the
seed fails ``make pnr-endpoints``; on the four seeds of the eleventh run
every clock agreed. ``make sta-check`` routes a small design and runs the
analysis on its SDF, on a copy with every wire a tenth slower, on a copy
with one unreadable line and on a missing file, and the last three must
fail.
