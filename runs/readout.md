# Full-length readout runs

`make readout-rate` runs two cases that `model/gen_cases.py` generates,
marked full, against the RTL at the pins: the board, the SRAM model and the
PHY model with the host of the top-level testbench. Every record the host
delivers is compared bit for bit with the model's. `rate_readout` was run
at commit ac5ad66 and again at 1c7b0cc, with the same result, and
`rate_stall` last at 5c4f687.

## rate_readout: accepts at 100 kHz, host at line rate

Forty accepts, one every 400 crossings, with half-width 7 at 0.1 pile-up
clusters per region and crossing, so records are 58 words on average, and
tracks every 12 crossings. The run takes 17,000 crossings and 22 s.

```
PASS rate_readout primitives=1340 timeouts=0 mismatches=0 missing=0 expected=1340 latency=32..32 ...
  eth_frames_out=51 eth_min_gap=12 sram_writes=2315 sram_reads=2315 sram_faults=0 sram_timing=0
  records=40 duplicates=0 gaps=0 acks=40 ... records_compared=40 records_expected=40
```

Every record arrives once, in order and equal to the model's, with no
retransmission, and every primitive still leaves at exactly 32 crossings.

## rate_stall: the host stops until the full ring is full

The lanes are lost after their first 600 crossings, so every record holds
240 flagged empty blocks (245 words). The host stops acknowledging, the ring
of 2^19 words fills, records are reduced to their header and then dropped,
and the host resumes. The case is written into the build folder by `make
rate-stall-case` (its expected records are about 5 MB).

The first runs (at ac5ad66 and 2add405) failed mostly because of the case.
While the host is silent, the sender's 1 ms retransmit timer runs out and the
sender rewinds to `acked` and sends from there again, as the readout protocol
says. Records come about twice as fast as the line carries them, so every
pass gets through the same first 119 records, and the rest go out for the
first time after the resume. The model sent every record once and expected
the whole ring acknowledged 9.35 ms after the resume, where the line needs
about 17 ms, and the case ended 13.2 ms after the resume with 504 records
still to come.

The model's sender now has the timer. It rewinds to the acknowledged record
when the timer runs out or an acknowledgement passes it, and the host
acknowledges only datagrams it receives. The case allows a pass over the
full ring at line rate, one timer period and a tenth more after the resume
(21.06 ms), and reads `ACKED` only then. The derivation is in the readout
document, section Full ring at line rate. The comparison is unchanged: the
host drops duplicates by sequence number, and the records it delivers are
compared in order and bit for bit with the model's. It now also counts the
records that differ.

Run at commit 5c4f687 (RTL as at 608a5c4) with `make
BUILD=/var/cache/erlian-trg/stall rate-stall-case`, then `scripts/run_tb.py
--full --no-bitflip --jobs 1 --timeout 5400 --case-root
/var/cache/erlian-trg/stall/model/large_cases rate_stall`:

```
FAIL rate_stall record 125 differs (event 125) at word 0: e10200f6 expected e10200f5 ...
  eth_frames_in=3111 eth_frames_out=2076 sram_writes=524286 sram_reads=750145 sram_faults=0 sram_timing=0
  records=2182 duplicates=918 gaps=0 acks=2065 ... records_compared=2182 records_expected=2185 records_differing=16
- Verilator: $finish at 30ms; walltime 1488.407 s; speed 20.187 us/s
```

| Figure | Model | Board, old case (2add405) | Board, new case |
|---|---|---|---|
| run length after the resume | 21.06 ms | 13.2 ms | 21.06 ms |
| words written into the ring | 524,285 | 524,286 | 524,286 |
| header-only records (`HEADER_ONLY`) | 46 | 43 | 43 |
| dropped events (`EVENTS_DROPPED`) | 14 | 17 | 17 |
| records the host received | 2,185 | 1,681 | 2,182 |
| duplicates the host dropped | 922 | 917 | 918 |
| event datagrams sent | 3,107 | | 3,100 |
| event datagrams of the first timer pass | 119 | | 119 |
| datagram spacing after the resume | 8.464 us | | 8.48 us (median) |
| last event datagram, after the resume | 17.16 ms | | 17.15 ms |
| `ACKED` at the end | 0x7FFFD | | 0x7FFFE |
| records that differ | | from event 125 | 16 |

Every record the board wrote reached the host exactly once, in order, and
the ring was acknowledged in full before the end. The timing figures come
from a second run of the same case with `--plusarg host_verbose`, whose
host traces every frame (same records, same counts, 1,600 s). The board's
passes, duplicates and drain agree with the model's sender within eight
datagrams and 10 us, and the last datagram left 3.9 ms before `ACKED` was
read. The one remaining mismatch is the board's known issue
after a long lane loss, first at event 125. Events 125, 253, 381 and so on,
every 128th record (128 records of 160 crossings are five times 4096
crossings), carry one cluster word more than the model: block 120 (the
centre crossing, region 8) has count 1 and the cluster `0b3c462e`, which the
lane wrote before it was lost, in place of an empty block. The rest of each
record equals the model's. Sixteen of these records lie in the ring, so it
fills 16 words earlier, and the three header-only records that the model
still places (events 2182 to 2184) are dropped. `HEADER_ONLY`,
`EVENTS_DROPPED` and `ACKED` differ by exactly that amount, and every other
register read equals the model's. A 140-record cut of the case without the
stall gives the same first failure at event 125 in a run of 59 s.

The model's sender times are nominal: it takes a datagram to start once its
record is written and the line is free, and ignores the records already
committed to the transmit buffer when a rewind comes, so the duplicates and
the drain time are close figures, not exact ones. Lost frames while the ring
is full are still not modelled, and the generator refuses such a case.

### After the bank fix

From commit 86cef19 a bank uses no entry after a loss of more than 1,023
crossings until its lane aligns again (review row R10). The full case was
run again at commit 7892a69, from a clean export, with the same two commands:

```
PASS rate_stall primitives=8 timeouts=0 mismatches=0 missing=0 expected=8 latency=32..32 ...
  eth_frames_in=3114 eth_frames_out=2079 sram_writes=524285 sram_reads=750138
  records=2185 duplicates=918 gaps=0 acks=2068 records_compared=2185 records_expected=2185 records_differing=0
1 passed, 0 failed
1810.45 s
```

| Figure | Model | Board at 7892a69 |
|---|---|---|
| words written into the ring | 524,285 | 524,285 |
| records the host received, equal to the model's | 2,185 | 2,185 |
| duplicates the host dropped | 922 | 918 |
| records that differ | | 0 |

Every record arrives once, in order and bit for bit equal to the model's,
with the header-only and dropped records where the model puts them, and the
register reads at the end equal the model's. The case passes.
