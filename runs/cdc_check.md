# Clock crossings of the sixth and eighth routed runs against their bounds

`pnr/cdc_check.py` was run on the four seeds of the sixth full place and route
(commit 7310921, `runs/pnr_sixth/record.md`), then the latest complete routed
run on the machine, with the crossing table of `pnr/crossings.toml`. The
eighth run, which came later, is in its own section below.

```
python3 pnr/cdc_check.py --spec doc/specification.rst seed1/report.json seed2/report.json \
  seed3/report.json seed4/report.json
cdc_check: 4 reports, 22 failures
```

The fourth run's record had compared these paths with the bounds by hand. The
script found two crossings that the specification's table did not list: the
track clock toggle that the out domain samples on both edges (trk to out) and
the out phase check result (sram to match). Both were added to the table,
with the lane error pulses (hitl, hitr to match), which no worst path shows
but the RTL has. With those, every reported path between two domains belongs
to a listed crossing, and the table and the data file agree.

## Results

nextpnr reports the worst path of each pair of clock events only. The table
gives that path's routed delay in ns, from the source register's clock to the
destination's setup, with the crossing it belongs to.

| From | To | Crossing | Bound | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| hitl | match | lane words | 8.33 ns | 1.40 | 1.63 | 1.38 | 1.39 |
| hitr | match | lane words | 8.33 ns | 1.59 | 1.38 | 1.67 | 1.39 |
| match | hitl | lane words (reset), link domain reset | 8.33 ns | 2.50 | 2.67 | 3.29 | 2.49 |
| match | hitr | lane words (reset) | 8.33 ns | 6.62 | 6.57 | 6.52 | 5.22 |
| match | trk | link domain reset | 8.33 ns | 1.86 | 1.60 | 1.36 | 1.35 |
| trk | match | clock-alive toggle | 12.5 ns | 1.08 | 0.90 | 1.12 | 1.06 |
| trk | out | track words (reset) | 8.33 ns | 5.55 | 5.68 | 6.57 | 6.38 |
| trk | out, falling edge | track clock toggle | 4.17 ns | 1.16 | 1.05 | 0.90 | 1.20 |
| out | trk | track words (reset) | 8.33 ns | 2.99 | 2.81 | 4.09 | 2.60 |
| out | match | results (reset) | 8.33 ns | 2.68 | 2.52 | 3.39 | 2.56 |
| match | out | results (reset) | 8.33 ns | **9.70** | 6.75 | **9.43** | **9.55** |
| reference | match | 40 MHz PLL output | 12.5 ns | 1.06 | 1.06 | 1.06 | 1.65 |
| match | sram | crossing strobe | 8.33 ns | 3.07 | 1.05 | 1.08 | 3.05 |
| sram, falling edge | out | phase-0 strobe | 4.17 ns less skew | 1.06 | 0.90 | 1.12 | 1.30 |
| out | sram, both edges | out phase mark | 4.17 ns less skew | 1.11 | 1.13 | 1.42 | 1.32 |
| sram | match | out phase check result | 12.5 ns | 1.08 | 1.05 | 1.34 | 1.11 |
| match | unclocked | edge clock stop, divider reset | none | 3.08 | 3.03 | 2.94 | 2.96 |
| reference | aux | crossing-clock monitor | none | 1.32 | 1.33 | 1.09 | 1.11 |
| aux | match | lock | none | 2.27 | 1.93 | 1.92 | 2.04 |

The aux domain's path to the `eth_rst_n` pin (1.90 to 2.53 ns) is an output,
not a crossing.

## Failures

The run fails on two counts.

The match domain's reset reaches the write-side reset synchronizer of the
result FIFO in the out domain in 9.43 to 9.70 ns on seeds 1, 3 and 4, over the
FIFO's 8.33 ns bound:

```
resets.settle -> hits.g_lane[0].bank.rst (LUT) -> lock_rst (4.61 ns routing)
  -> output_path.result_fifo.sync_wr_rst.chain.LSR   9.70 ns   seed 1
```

This is the reset fanout across the die that also limits the match clock.
The assertion is asynchronous and its release is synchronized, so the delay
only holds the FIFO's write side in reset a fraction of a cycle longer. The
bound still applies as written, so either the reset tree must bring it under
8.33 ns or the table must give reset paths their own bound.

Because only the worst path of each pair is reported, the other crossings of
a pair are proven only while that path stays within their bounds too. On the
match to out pair the 9.4 to 9.7 ns reset path leaves the job FIFO, the master
crossing count, the copy reload, the builder's primitive log FIFO and the copy
mismatch counts unproven against their 8.33 or 8 ns. The last two are not in
the sixth run's design, whose table had no rows for the readout units yet; the
check judges a run by the table of the checkout it runs from. On the trk to out rising-edge pair the elastic buffer's reset
(5.55 to 6.57 ns) leaves the rising-edge sampler of the track clock toggle
unproven against 4.17 ns. Its falling-edge sampler, reported on its own pair,
takes 0.90 to 1.20 ns.

## Eighth run

The eighth run (commit b287441, `runs/pnr_eighth/record.md`, the rerun
without `--timing-allow-fail` in which seed 3 misses the match clock) came
after the sixth and was checked the same way with the merged table:

```
cdc_check: 4 reports, 5 failures
```

Every reported path belongs to a listed crossing. The result FIFO's reset
path is gone from the match to out pair, whose worst path is now 1.65 to
2.88 ns. Two problems remain:

| From | To | Worst path | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Bound |
|---|---|---|---|---|---|---|---|
| match | hitr | match reset into a lane FIFO's read-side reset synchronizer (`hits.g_lane[9].fifo.sync_rd_rst`) | **8.78** | 7.73 | 8.26 | 8.06 | 8.33 ns |
| trk | out | track reset into the elastic buffer's write-side synchronizer, which leaves the rising-edge toggle sampler unproven | **4.57** | **5.14** | 3.84 | **4.73** | 4.17 ns |

The lane FIFO path exceeds its bound on seed 1 and leaves the link domain
reset of that pair unproven. The falling-edge toggle sampler takes 1.06 to
1.14 ns on its own pair. All other worst paths are at most 5.19 ns against
bounds of 8.33 ns and more, or 1.41 ns against the 4.17 ns of the phase
marks.

## Eleventh run

The first routed run of the whole board (commit 992468b,
`runs/pnr_eleventh/record.md`) stopped the check at its clock names: nextpnr
now calls the divided clocks `$glbnet$dom_clk[1]` (out), `[3]` (hitl), `[4]`
(hitr) and `[5]` (trk), and the PHY receive clock
`$glbnet$eth_rxc$TRELLIS_IO_IN`. The data file gained those names, a list of
I/O cells whose paths are pin paths (the `$tr_io` cells and the MDIO
tristate buffer `mdio_buffer`), and a row for the two-flop synchronizers of
the `STATUS` and `OUT_STATUS` bits, which the specification's table now
states too. With that every reported path belongs to a listed crossing:

```
python3 pnr/cdc_check.py --spec doc/specification.rst seed1/report.json seed2/report.json \
  seed3/report.json seed4/report.json
cdc_check: 4 reports, 23 failures
```

Every failure comes from the match domain's reset: it reaches a lane FIFO's
reset synchronizer in 8.76 to 11.48 ns (bound 8.33 ns) on every seed and the
match bridge's reset synchronizer in 8.20 and 9.02 ns on seeds 3 and 4
(bound 8 ns), and the same worst paths leave the link domain reset, the
statistics tick and the copy mismatch counts of those pairs unproven. On
seed 2 the track reset into the elastic buffer (4.53 ns) again leaves the
rising-edge toggle sampler unproven against 4.17 ns. The table by seed is in
the run's record.

## Every endpoint of the eleventh run

The eleventh run's four seeds were read back into nextpnr-ecp5 without
placing or routing, to write their SDF (`--no-pack --no-place --no-route
--sdf`), and `pnr/sta.py` wrote the worst path into every endpoint from
every other clock (2,582 on seed 1; every path of nextpnr's report between
clocked cells ends with the same delay there). With those lists the check
judges each endpoint against its own crossing, and no crossing is left
unproven. It found four crossings whose paths nextpnr had never shown,
because a slower path of the same pair hid them: the eth addresses' copies
in the eth_rx domain (the row's cell names were out of date), the
PLL-level reset into the sram domain, the out reset sequence's hold into the
out domain, and the track link's aligned flag and read phase into the
register blocks of match and trk. The specification's table and the data
file gained two rows and one pattern for them.

```
python3 pnr/cdc_check.py --spec doc/specification.rst seed{1,2,3,4}/report.json \
  --endpoints s1_cross.json ... --endpoints s4_cross.json
cdc_check: 4 reports, 138 failures
```

Every failure is again the match domain's reset: 130 endpoints of lane FIFO
reset synchronizers (worst 11.48 ns against 8.33) and 8 of the match
bridge's (worst 9.02 ns against 8). The pairs the report alone left
unproven are within their bounds: copy mismatch counts 2.44 ns (match to
out) and 2.14 ns (sram to match) of 8, the track clock toggle 1.92 ns of
4.17, the link domain reset 4.94 ns of 8.33 and the statistics tick 1.53
ns of 8.

## Runs seventeen to twenty-two

`make cdc-check` ran after each of these runs in the same clone. The out
reset, an OR of the out count copy's reset and its valid flag until the
fifteenth run (8.99 ns of 8.33 to the job FIFO's match-side synchronizer on
one seed), is now a flip-flop in the copy and takes 1.67-2.38 ns to the job
FIFO and the primitive log. Every endpoint of every seed passes in runs 17
to 20. On seed 1 of the twenty-first run the match reset reaches the reset
synchronizers of the primitive log's out side in 8.39-8.41 ns, over the
bound of 8.33 ns. Every endpoint of every seed passes again in the twenty-second run (00525f6). The primitive log's match-side reset was not changed in between, so the twenty-first run's miss is a placement that can recur.

## Runs twenty-three to twenty-six

`make cdc-check` failed on seed 1 of the twenty-third run (cb4c564): the match
reset reached the record buffer's sram-side reset synchronizer in 8.33 ns,
at its bound of 8.33 ns. The record buffer and the primitive log now take
their own one-stage copies of the match reset beside them (cabcec1,
3359d4d). Every endpoint of every seed passes in the twenty-fourth (efbc3e7),
twenty-fifth (75bfa0e) and twenty-sixth (cdf00b4) runs.

## Not checked

The skew between two outputs of the lower-left PLL is not in nextpnr's
report, so the two 4.17 ns bounds are compared without it. The crossings are matched by cell patterns taken from the RTL's instance
names, so a renamed register shows up as an unlisted path, as the eth
address copies did. The endpoint lists give one path per endpoint and
launching clock, the worst; a crossing is recognised by that path's start or
end cell.

The commits named above for runs 23 to 26 and their changes are not in the
repository's history. Their last state, cdf00b4, came back as commit d6901fe,
whose twenty-seventh run reproduced the twenty-sixth run's figures exactly.

Every endpoint of every seed passes again in the twenty-seventh (d6901fe),
twenty-eighth (04ffbb5), twenty-ninth (8caad02), thirtieth (8f8ac04) and
thirty-first (751a07e) runs.
