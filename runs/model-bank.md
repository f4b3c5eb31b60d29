# Bank pipeline model

The model is `model/murphi/bank.m`, checked with rumur 2025.02.02 by `model/murphi/run.sh build/murphi` (the `make model` target), compiled with `cc -O2 -mcx16`, on a shared 15-core machine at a load average near 40.

## Result

| Check | Size | States | Time | Result |
|---|---|---|---|---|
| `bank` | 1 bank, 1 bucket of 1 way, 2 keys, 3 results, queue 2, SRAM queues 3, 1 SRAM reset, 1 core reset | 4,240,938 | 45 s | no error, no deadlock, every cover hit |

The covers reached are two lookups sharing a fetch (80,448 times), a read served after its slot was rewritten (269,448), an SRAM read aborted by a reset (560,178), a mirrored write replayed (3,088,368), and a core reset with a write pending (190,152).

## Seeded bugs

| Copy | Caught as | States |
|---|---|---|
| `bank_token_paired` | lookup compared against another version of its bucket | 1,303 |
| `bank_pending_write_reset_with_core` | invariant "result word matches the table when no write is pending" failed | 856 |
| `bank_sram_reset_seen_late` | lookup reads another record than its fetch saw | 70,085 |
| `bank_write_at_fetch` | lookup reads another record than its fetch saw | 33,221 |

**Token paired with a lookup.** The host deletes key 0 while lookups of key 0 arrive every cycle. The write token is flagged together with the lookup behind it, both are fetched in one cycle, and the lookup compares against the bucket as it was before the delete, so it hits a key that its place in the queue says is gone. Rule: update tokens never set or accept the same-bucket flag.

**Pending write reset with the core.** The host inserts a new result for key 0, and a core reset falls after the write token's bucket write and before its SRAM write entered the queues. The bucket then holds the new entry and both SRAMs the old result. Rule: the pending mirrored write is held outside the core reset and replayed before any lookup can read the slot.

**SRAM reset seen late.** SRAM A is reset while the insert's write waits in its queue, and in this copy the core learns of it only when the aborted write's return arrives. A lookup fetched after the write token is routed to SRAM A in the meantime and reads the old result. Rule: the core learns of an SRAM reset before that SRAM's request queue takes anything new, and from then no read goes to that SRAM until the missed write is queued to it again.

**Write at fetch.** The insert's SRAM write enters both queues at its fetch. A lookup of key 0 that sits between the read token and the write token in the queue is fetched before the write but reads after it, so it returns the new result although its fetch saw the old entry. The interface allows either result of the same key, so this trace is only a breach of the queue-order rule the model checks. At the model's pipeline depth the same overtaking cannot reach a delete and re-insert of another key, which is where it returns another key's record. Rule: the write enters both SRAM queues at the stage where hits enter.

## Runs that decided the model's size

| Model | States | Outcome |
|---|---|---|
| queue 3, SRAM queues 4, history of three table versions with an age per lookup | over 18,000,000 | cut at 300 s |
| same with queue 2, SRAM queues 3 | over 10,900,000 | cut at 240 s |
| expectation taken at fetch instead of ages, queue 3, SRAM queues 4 | over 12,900,000 | cut at 300 s |
| expectation at fetch, queue 2, SRAM queues 3, no reset | 494,859 | 10 s |
| the same with one SRAM reset | 1,451,918 | 32 s |
| the same with one core reset | 1,163,910 | 19 s |
| both resets | 3,479,504 | 45 s |
| room counted once per fetch ahead | 3,504,022 | 110 s, `bank_write_at_fetch` now caught |
| SRAM returns taken on their own clock | 4,240,938 | 68 s, `bank_sram_reset_seen_late` now caught |

Two model faults hid seeded bugs at first. The grant's room check counted the fetch ahead of the batch twice, which serialised the pipeline so that no lookup could sit between a write's fetch and its SRAM stage. And the core took SRAM returns in the cycle after they were served, so it always saw an aborted write before it could route another read. With both fixed, every seeded bug is caught.

## Not checked

The model has one bank, so the picker's age order and its two grants to distinct banks are not exercised, and a second bank would only compete for the SRAM queues. The bucket has one way, so a torn multi-way bucket is not modelled. The bucket write is atomic by construction. Only insert and delete are issued. Clear, search and read-slot are left out, and so are the result word's code and parity. Lookups arrive at most one per cycle. A lookup dropped by the core reset is not followed, since the link's tag map answers it. Liveness is not checked beyond rumur's deadlock detection.
