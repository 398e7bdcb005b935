# Thirty-second full place and route of trg_top: flip-flop repair before routing

`make -k pnr cdc-check` from a clean clone of c72058f, four seeds side by
side without `--timing-allow-fail` (1,669-2,072 s a seed, 2,399 s in all).
Since the thirty-first run: the SRAM sender registers its no-read-in-flight
flag (9bb6756), and `pnr/ff_repair.py` runs between placement and routing
(a79eb03, c72058f; see the floorplan chapter).

## Cause taken on

The thirty-first run's committed seed, placed again unchanged at 11a7b78
(same netlist, same figures: hitl -0.569 ns through lane 4's word kind),
had 3,216 flip-flops more than 20 tiles from the median of the cells on
their small nets, against 435 LUTs. The two upper word-kind bits of lane 4
sat at X50/Y61 and X57/Y51; all eleven cells they connect to sat within
X14-20/Y8-24. Of the far flip-flops, 2,600 take their data through the
slice's M input and can move alone.

## Results

Every seed places and routes; no hold violation on any seed; `cdc-check`
passes on all four seeds (4 reports, 0 failures); 66,032 logic cells of
83,640. The repair moved 7,432, 7,357, 6,418 and 6,469 flip-flops.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | 77.0 | **80.3** | 79.4 | **83.6** |
| out (`dom_clk[1]`) | 120 | **136.9** | **143.3** | 118.5 | **129.2** |
| sram | 120 | **125.0** | **129.3** | **120.9** | **126.2** |
| hitl (`dom_clk[3]`) | 120 | **132.4** | 117.9 | 111.9 | **132.6** |
| hitr (`dom_clk[4]`) | 120 | **140.5** | **136.7** | **132.2** | **135.5** |
| trk (`dom_clk[5]`) | 120 | **148.1** | **140.2** | 119.1 | **148.7** |
| eth | 125 | **133.7** | **141.9** | **130.6** | **129.1** |
| eth_rx | 125 | **128.5** | 117.6 | **134.4** | **127.6** |

Seed 4 meets every clock. The committed seed 1 meets every clock but
match, so the release rule is not met. hitl on seed 1 went from 112.3 to
132.4 MHz.

Seed 1's match miss, 21 endpoints: 20 are the tail fields of lane 9's bank
(`tail_x`, `tail_span`, `tail_mark`, `tail_resync`), whose enables sit
behind the command decoder's whole chain:

```
clk_match  slack -0.490 ns  hits.g_lane[9]
    0.460 +0.460  cluster.cmd_TRELLIS_FF_Q_2/Q
    2.900         bank.dec_value (skid and control mux)
    4.750         bank step adder (dec_value + ~gen_complete)
   10.707         bank.dec_skip, after the step classes
   12.990 +1.172  bank.tail_x_TRELLIS_FF_Q_11/CE   (12 LUT levels, 9.85 ns of routing)
```

The 21st (-0.165 ns) is the dispatcher's regions register, which synthesis
had merged with the crossbar's post of the same regions: at X121/Y33 beside
crossbar slice 15, it reached engine 4 over a 6.6 ns net.

Seed 2 misses eth_rx by 0.50 ns (one endpoint in the receive MAC) and hitl
by 0.15 ns; seed 3 hitl (-0.60 ns), out, match (-0.09 ns, four bank
endpoints) and trk (-0.07 ns).

## Trials beside the run

- First form of the repair, on the thirty-first run's netlist (11a7b78),
  seeds 1 and 3 by hand: it pulled each flip-flop towards every cell on its
  nets of up to 16 loads, whatever their clock, and moved about 6,200 a
  seed. Seed 1: hitl 127.0, sram 126.5, out 127.5, trk 142.6, hitr 143.5,
  but match 78.85, eth 105.8 and eth_rx 122.0; seed 3: hitl 117.4, sram
  119.0, match 80.5, eth 130.1, eth_rx 121.4. The eth miss was a register
  bridge's read data pulled towards the other domain (its LSR net grew to
  4.5 ns). The committed form pulls only towards same-clock connections:
  the driver of each input and every load of the output
  (`trial_first_form_seed1_placement.png`).
- LUTs too (single logic LUTs and LUT and flip-flop pairs, about 12,000 to
  14,000 moves a seed), on the netlist of c72058f, four seeds by hand:
  match fell to 34.9-40.2 MHz on every seed. A LUT moved alone to the
  median of its connections landed between the two ends of the
  dispatcher's pick chain (X44/Y30 between cells at Y86-91), so that one
  path crossed the die four times (22.1 ns of routing). The LUT moves were
  dropped.

## Fix that followed

17c5619: the bank loads its tail fields at every decode and only the tail's
valid flag waits for the decision (the fields are read only while that
flag is set, and nothing is decoded while it is), so their enables are one
gate from the decode; `hit-lockstep` against the previous bank passes on
every seed. The dispatcher's job regions for the engines and its crossbar
post are two kept register copies, which the repair places towards their
own loads.
