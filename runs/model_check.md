# Model check of the readout protocol

Both Murphi models were checked with rumur v2025.02.02-1 (Debian package
`rumur` 2025.02.02-1) on a 2.0 GHz Xeon, two verifier threads each. The
command is `make model` (targets `murphi-<model>` and `murphi-seeded-<model>`), which for each model runs

```
rumur --deadlock-detection stuck --threads 2 --output build/murphi/<model>.c model/murphi/<model>.m
cc -O2 -mcx16 -o build/murphi/<model> build/murphi/<model>.c -lpthread
timeout 300 build/murphi/<model>
```

and then the same with the seeded bug (`ACK_EXTRA : 1`, an acknowledgement
that frees one record, or one word, more than it acknowledges), which must
fail. The whole target took 23 s including compilation.

## Results

| Model | Size | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| readout_msgs | ring 2, 4 records, 2 requests, 2 in flight, 2 losses, 1 duplicate | 460,794 | 3,062,225 | 9 s | no error, all 6 covers hit, liveness holds |
| ring_pipeline | ring 4 words, records 1 or 2 words, 4 events | 8,433 | 46,311 | < 1 s | no error, all 6 covers hit, liveness holds |
| readout_msgs, seeded bug | as above | 152 | 264 | < 1 s | `invariant "pointers ordered" failed` |
| ring_pipeline, seeded bug | as above | 125 | 167 | < 1 s | `invariant "pointers ordered" failed` |

Wider runs, made by hand with the constants changed in a copy, also passed:

| Model | Size | States | Time | Result |
|---|---|---|---|---|
| readout_msgs | ring 3, 5 records | 1,763,419 | 36 s | no error |
| ring_pipeline | ring 5 words, records up to 3 words, 6 events | 628,455 | 46 s | no error |

## Counterexamples found while writing

The first draft of the protocol text counted every register request other
than the last two as a protocol error. The message model, run with that rule,
stopped after 1,450 states with `error "request from the future"` on a late
copy of request 0 that arrived after request 1 had been executed. Such copies
are normal after a host timeout, so the rule now drops them silently.

Four more design rules were checked by removing each from a copy of a model
and running it. Each copy failed, so each rule is needed.

| Rule removed | Model | Failure | States |
|---|---|---|---|
| host acknowledges duplicates | readout_msgs | liveness "everything delivered and acknowledged" violated (board retransmits forever after the last acknowledgement is lost) | 276,623 |
| an acknowledgement that passes `sent` moves `sent` | readout_msgs | invariant "pointers ordered" failed | 123 |
| `written` moves only after the data phase | ring_pipeline | assertion "read of an unwritten word" | 17 |
| a rewind waits for reads in flight (rewind in the request cycle, no discard) | ring_pipeline | assertion "read returned a word of another record" | 309 |

Each counterexample has a test case with its trace in `tests/cases/readout/`.

One removal did not fail. With a rewind that takes effect one cycle after its
request and keeps the returning read data, the pipeline model still passed
(6,570 states). At a two-cycle SRAM latency the one-cycle delay already lets
the last read return before the rewind, so either the wait or the discard
alone is enough. Both stay in the design so that a deeper read pipeline stays
correct, but this is only argued, not checked.

## Not checked

The models keep sequence numbers below their run length, so wrap-around and
aliasing of old datagrams are not checked. There is no reset of either end,
only one host, and a network of at most two datagrams per direction. The
pipeline model uses a single clock for the acknowledgement, writer and
sender.
