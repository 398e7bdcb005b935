# Tenth full place and route of trg_top: the whole board places

This run was made at commit 7892a69 from a clean export of the tree, with
`make -k pnr bitstream` and no allow-fail option, after the area work that
followed the ninth run. A second copy of the same netlist and placements was
routed with `PNR_FLAGS="--placer static --router router2"` on the command
line, to see whether the other router would finish sooner.

## Area

The ninth run stopped at placement with 106 % of the logic cells. Between
the two runs every large unit was rebuilt for area with its function and
every record, primitive and register value unchanged (the 24 CI cases, the
unit tests and the planted bugs pass, CI at 7892a69: 29 targets passed in
19.5 minutes), and the synthesis flow now builds the ends of the carry
chains itself (`syn/carry_ends.py`):

| Unit | Ninth run (9a59a9a) | Tenth run (7892a69) | Main change |
|---|---|---|---|
| matching path (crossbar, engines, extrapolator) | 26,408 | 23,002 | crossbar returns in one buffer of distributed RAM with credits, cheaper round-robin |
| hit path (16 lanes) | 26,215 | 21,409 | 8b/10b decoding from a block RAM per lane, the receiver's window as a mask, the bank's clusters read without a select |
| event builder | 10,516 | 4,637 | slot fields, send ranges and counters in distributed RAM, per-slot wait counters, FIFO words packed |
| SRAM controller | 3,397 | 2,736 | counters in a LUT RAM bank, constant compares as logic |
| MAC | 3,098 | 3,023 | counters in a LUT RAM bank |
| register bus and blocks | 4,495 | 4,206 | link and match counters in block RAMs; lane word and frame counters and the new registers added |
| timing block | 1,201 | 505 | seen bits of the duplicate check in LUT RAM |
| total | 79,686 | 63,000 | |

LUT equivalents count a carry cell or a LUT RAM as two LUT4s, from
`syn/unit_stat.py`, whose attribution of nameless logic changed between the
runs (the guards' 900 LUT equivalents in the ninth run belonged to the match
register block). Synthesis gave 42,950 LUT4, 9,366 carry cells, 659 LUT
RAMs, 47,384 flip-flops, 176 block RAMs and 33 multipliers in 697 s.

nextpnr added a feed-in cell in front of every carry chain whose carry input
is a net (every chain, since constants count) and a feed-out cell behind
every chain whose last carry output is a net, read or not: two logic cells
each, 8,136 of the ninth run's 89,292. `syn/carry_ends.py` now gives each
chain with a constant carry input a first half-slice that makes the carry,
brings a read last carry out as a sum, and leaves both ends unconnected in
the netlist for nextpnr. On the ninth run's netlist that alone takes the
packed logic cells from 89,310 to 84,556. On this run's netlist it rebuilt
1,626 chains for 1,255 more carry cells.

```
Info:     Total LUT4s:     68146/83640    81%
Info:         logic LUTs:  42950/83640    51%
Info:         carry LUTs:  21242/83640    25%
Info:           RAM LUTs:   2636/10455    25%
Info:      Total DFFs:     47384/83640    56%
Info: 	        TRELLIS_COMB:   68148/  83640    81%
```

Every seed placed, in about 11 minutes of simulated annealing after the
static placer.

## Routing does not finish

After placement nextpnr estimated every clock far below its target on every
seed (the sixth run's estimates of 49-58 MHz for the match clock routed to
74-78 MHz):

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | 48.5 | 47.2 | 45.5 | 48.7 |
| out (`dom_clk[1]`) | 120 | 60.7 | 53.5 | 52.1 | 43.0 |
| hitl (`dom_clk[3]`) | 120 | 64.3 | 50.5 | 63.7 | 53.9 |
| hitr (`dom_clk[4]`) | 120 | 74.9 | 61.5 | 63.1 | 63.7 |
| trk (`dom_clk[5]`) | 120 | 99.7 | 85.7 | 90.1 | 69.3 |
| sram | 120 | 61.2 | 58.4 | 58.6 | 55.2 |
| eth | 125 | 61.5 | 76.1 | 63.4 | 58.2 |
| eth_rx | 125 | 118.1 | 79.9 | 98.3 | 80.8 |

Router1 then worked through 294,000 arcs far more slowly than in the
eighth run, whose seeds finished in 22 to 25 minutes all told. The run was
stopped after about 87 minutes of routing, with the arcs still to route:

| Seed | Arcs | Router time (s) | Arcs left when stopped |
|---|---|---|---|
| 1 | 293,888 | 5,213 | 59,585 |
| 2 | 293,883 | 5,452 | 110,136 |
| 3 | 293,938 | 5,365 | 67,064 |
| 4 | 293,859 | 5,357 | 155,152 |

The count left fell by 10,000 to 25,000 arcs every 50,000 router
iterations and was still falling on every seed, so router1 might finish,
but not within a run of a few hours.

router2, on the same placements (nextpnr places alike for the same seed),
brought the overused wires down and then up again, and was stopped after
about 50 minutes:

| Seed | Overused wires by iteration |
|---|---|
| 1 | 96,669, 63,488, 44,177, 32,908, 27,023, 23,531, 21,853, 20,949, 20,544, 20,486, 20,941, 21,311, 22,469, 23,787, 24,978, 26,570 |
| 2 | 102,610, 69,039, 50,971, 41,047, 36,223, 34,183, 33,396, 34,350, 35,692, 37,031, 38,817 |
| 3 | 100,732, 66,413, 47,056, 37,424, 32,942, 30,894, 30,071, 30,635, 31,582, 33,271, 35,486, 37,748, 39,464 |
| 4 | 102,311, 69,321, 51,196, 41,910, 36,733, 34,653, 33,546, 33,746, 34,831, 37,003, 39,796 |

So there is no routed figure for any clock, no hold result, no bitstream and
no clock-crossing check for this run, and `pnr/summary.py` has no reports to
read. `seed1_placement.png` is seed 1's placement from a `--no-route` run of
the same netlist and seed. The placement fills the whole die, so the banks,
engines and crossbar that talk to each other lie far apart. A heap placement
of the same netlist (two seeds, `--placer heap --no-route`) had about 30 %
more wire (772,577 and 794,444 against 592,758), so the placer is not the
change to make.

## Cause and what follows

The board now fits, but at 81 % of the logic cells its wiring is too dense
for the router. Which wires are congested was not measured (no congestion
map was written); the likeliest are the crossbar's return merges (eight
16-to-1 selections of 38-bit beats, each from all sixteen banks) and the
lanes' 144 block RAMs spread over four rows. The eighth run, at 69 % and without the
readout units, met every clock. The next changes with the most behind them
are a floorplan that keeps each bank and its lane next to its block RAM row
and the engines and crossbar between them, fewer bits through the merges,
and more area back (the engines' sixteen parallel hypotheses and the
crossbar are now the largest parts, 12,800 and 10,500 LUT equivalents).

The carry-chain ends that `syn/carry_ends.py` builds were proved on a set of
adders and comparisons and simulated on the whole netlist (netlist smoke
test at 7892a69), but no routed design was simulated, and whether nextpnr's
LUT input permutation keeps the new first half-slices right was not
checked.
