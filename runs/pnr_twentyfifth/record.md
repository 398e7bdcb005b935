# Twenty-fifth full place and route of trg_top: the first release run of make full

This run was `make -k -j5 full` from a clean clone of commit 75bfa0e, 2,180 s
in all. Its place and route is the usual four seeds side by side without
`--timing-allow-fail` (1,645-1,826 s a seed). Since the twenty-fourth run:
the receiver's entry kind flags, the SRAM header held a cycle on its
registered judgement and the controller's register port stage, the builder
queue's own copy of the match count, the record buffer's reset copy, the
statistics record's domain from the address and the receiver's two-step
destination compare.

## Results

Every seed routes and exits 1; no hold violation; `make cdc-check` passes on
all four seeds. Logic cells 65,975 of 83,640 (79 %), block RAMs 176 of 208.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| match | 80 | **80.4** | 77.0 | **84.3** | 78.2 |
| out (`dom_clk[1]`) | 120 | **125.4** | **127.9** | **124.9** | **121.3** |
| sram | 120 | 91.5 | 118.4 | 111.8 | 118.7 |
| hitl (`dom_clk[3]`) | 120 | 99.1 | 119.8 | 105.7 | 109.9 |
| hitr (`dom_clk[4]`) | 120 | **124.3** | **126.4** | **125.3** | 115.3 |
| trk (`dom_clk[5]`) | 120 | **143.4** | **140.6** | **153.6** | 117.6 |
| eth | 125 | 104.2 | 103.1 | 103.6 | 111.1 |
| eth_rx | 125 | 123.8 | **126.2** | **132.1** | 123.6 |

Seed 2 is the closest seed of any run so far: it misses eth (-1.70 ns, 4
endpoints), match (-0.48 ns, 1), sram (-0.11 ns, 1) and hitl (-0.012 ns, 1).
Every seed's eth miss is the statistics scanner's new domain decode, which
synthesis placed behind the counter list's block RAM output:

```
$glbnet$clk_eth  slack -1.702 ns  register_bus.statistics -> register_bus.statistics
```

The receivers' worst path left is the completion point's register, up to
5.8 ns away, into the idle step's carry and its classes (-1.75 ns on seed 1).
The SRAM misses are the register port's decode (-2.60 ns on seed 1) and the
fit flags across the die into the writer's decisions (-2.18 ns). The match
miss on seed 2 is a region bank's write hold into its command stage.

The rest of `make full`: `tb-full`, `tb-selftest`, `tb-4state`, `tb-cov`
(91.9 % of the RTL's lines), `rate-run`, `readout-rate` (`rate_readout` and
`rate_stall` pass), `physics`, `netlist-smoke` (495 s), `netlist-planted`,
`cdc-check`, `hit-ooc`, `match-ooc`, `evb-ooc` and `eth-ooc` pass. `pnr`
and so `bitstream` fail on timing. `out-ooc` fails on its seed 2 (out clock
156.2 MHz of 160), `sram-ooc` on both seeds (157.6 and 156.1 MHz of 160),
`regs-ooc` on its eth side (107.6 MHz of 167, the same domain decode).
`model` failed because rumur was still being installed when the run began,
and passed when run again in the same tree afterwards.

## Fixes that followed

The counter list holds each counter's domain beside its address (38dcf42).
The idle step is taken with the word's fourth symbol from the word's bytes,
the writer decides on its own kept copy of the fit judgement, and the SRAM
register range is compared in the port stage (cdf00b4).

The commits named above for runs 23 to 26 and their changes are not in the
repository's history. Their last state, cdf00b4, came back as commit d6901fe,
whose twenty-seventh run reproduced the twenty-sixth run's figures exactly.
