# Link unit testbench options

The link unit testbench failed on every seed with the host clock 50 ppm fast (`+ppm=50`, "no room counter stays zero") and with a run of 50 requests (`+requests=50`, "the exchange after the noise drops unacknowledged frames"). Both causes lie in the testbench, and the RTL was not changed. Neither option needs a scenario that the specification or the interface document excludes. "Before" is the tree of commit bebe1ff and "after" the tree of commit 2314b50, which changes only `tb/unit/link/tb_link.sv` and `tb/unit/link/mutants.py`. Every run was made in Verilator 5.046 unless Icarus is named.

## Host clock 50 ppm fast

The directed timeout case forces the transmit framer's `note_pop` low until the replay timeout fires, about 512 cycles, and the host makes no new request frames meanwhile. The device goes on sending reply frames during the hold, and the host acknowledges each one in its idle frames. Every new acknowledgement becomes an ACK note of its own, and the queue held eight of them when the hold ended. After the release the transmit side takes one acknowledgement every 10 cycles, because the comparison, the six cycles of clears for its frame and the wait for the map's ready flag hold the next note, as the specification's sections Receive buffering and Tag map describe. The host's frames had all been acknowledged before the hold, so it sent new request frames back to back as soon as it was released, each with three TAGS notes and an ACCEPT. The queue grew by about three notes a frame until a frame met a note room below the ten that the receive side asks for. A scratch copy of the testbench that printed the note queue showed, for seed 1 (kinds 0 ACK, 1 TAGS, 2 ACCEPT):

```
45989576000 PROBE requests_held 0 host base 46 next 46
45993743000 PN P kind 0 seq 20 base 20 next 28 clear 20
46077076000 PN P kind 0 seq 21 base 21 next 28 clear 21
46166400000 PN F data 1 seq 46 ack 27 accept 1
46208065000 PN W kind 2 seq 46 room 24
46583046000 PN F data 1 seq 51 ack 27 accept 1
46666375000 PROBE no_room seq 52 rxq_room 123 note_room 7
```

The refusal is the device's specified behaviour, and the host resent the frame without loss. The check that the no-room counter stays zero is right for the traffic the host normally makes, but the testbench's own hold had put a backlog in front of it that the design never builds. Otherwise the transmit side holds its notes only for an acknowledgement and its clears, at an exchange and in a transmit reset, and it sends no data frame in the last two, so acknowledgements do not pile up.

With the host clock 100 ppm slow, the default, the hold began on each of seeds 1 to 6 with the host's last request frame unacknowledged. On seed 1 that frame's ACCEPT was among the held notes, and the host's replay timeout fired about 0.5 us after the release. The frames it then resent were duplicates, which add no TAGS or ACCEPT notes, so the queue drained in time. With the host clock 50 ppm fast the host's window was empty at the start of the hold on each of seeds 1 to 6, and the lowest note room after the release was 7 or 9. The option passed in run `link-unit` on commit 769d4d7, before the hold of every note. An export of commit a15f2c6, which brought in the hold, failed on seed 2 of seeds 1 to 3, and exports of commit d8dcb4a, which added the acknowledgement stage, and of commit 337bdad failed on all three.

After the release the host now keeps its new request frames back until the note queue is empty (`note_valid` low at the transmit side). The check is unchanged.

## Fifty requests

The check that the exchange after the noise drops unacknowledged frames came with commit d8dcb4a, together with the rule that the host loses every reply frame between the noise and the retrain. It needs a reply frame that the device has sent and the host has not acknowledged when the noise begins. In a run of 50 requests the scaled place of the noise is the 5th request frame sent, and on each of seeds 1 to 6 the noise came before the device had sent its first data reply frame, which left only after the retrain. On seed 1 the noise began at 37.50 us, the first accepted frame's notes were taken from 37.64 us and framing stopped at 37.79 us with the next and base numbers both 0, so the exchange had nothing to drop and the check reported exactly that. Exports of commits 738070f and a15f2c6, which predate the check, passed the option on seeds 1 to 3.

Once its place is reached, the noise now waits for a new reply frame on its way in to the host, one whose number is the one the host expects. The host loses that frame, so the exchange always has a frame to drop. Two further conditions came from intermediate versions of the change. With the noise waiting only for a new reply frame, 50 flow requests on seed 1 had the noise before the bad and lost reply frames were resent, and the check that reply frames were resent after the nak and the timeout failed (1 resent). The noise therefore also waits until both have been resent and the directed timeout case has run, which is the order of a 900-request run. With that wait, 50 L2 requests on seed 6 had every reply in three reply frames before the noise was armed, and the run waited until it timed out. One request is therefore kept back until the noise is armed, so that a reply frame still follows. The earlier fallback, which started the noise once only the nak case's three requests were left and every request frame was acknowledged, now takes the same conditions in place of the acknowledged frames.

In a 900-request run the retrain comes about 4 us later than before (the host sees training at 53.7 instead of 49.4 us on seed 1).

## Runs that are refused

A run of fewer than 40 requests now stops at the start with `refused: 39 requests, the fault schedule needs at least 40` and exit status 1, in Verilator and in Icarus. Its reply faults fall on reply frames 1 and 2, and the noise needs a new reply frame after both resends. With 35 requests, 6 of 24 runs (L2 and flow, seeds 1 to 12) had too few reply frames and timed out, and 40 and 45 requests passed on seeds 1 to 12. The limit is taken from these runs and is not derived. Before the change, runs of 10 requests timed out and runs of 20 failed the exchange check.

A run with `+full` holds every reply until the outstanding limit is reached, so it is refused below the limit plus the four requests kept back (`+full +requests=147` is refused, 148 passes on seeds 1 and 2, and 144 timed out before the refusal was added). Neither limit comes from the specification.

## Results

Checks passed on each seed. Every "before" run of `+ppm=50` and `+requests=50` failed exactly one check, the one named above, and every other run failed none.

| Option | Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|---|
| none | bebe1ff | 3,262 | 3,244 | 3,244 | 3,259 | 3,256 | 3,246 |
| none | 2314b50 | 3,300 | 3,289 | 3,300 | 3,300 | 3,302 | 3,300 |
| `+ppm=50` | bebe1ff | fail, 3,247 | fail, 3,224 | fail, 3,261 | fail, 3,289 | fail, 3,235 | fail, 3,259 |
| `+ppm=50` | 2314b50 | 3,261 | 3,259 | 3,274 | 3,328 | 3,252 | 3,302 |
| `+requests=50` | bebe1ff | fail, 265 | fail, 250 | fail, 252 | fail, 250 | fail, 250 | fail, 250 |
| `+requests=50` | 2314b50 | 268 | 266 | 266 | 268 | 268 | 266 |

| Run on 2314b50 | Seeds | Result |
|---|---|---|
| `+flow`, `+full`, `+full +outstanding=400` | 1 to 3 | pass, 3,060 to 3,964 checks |
| `+ppm=50 +flow`, `+ppm=50 +full` | 1 to 3 | pass, 3,090 to 3,929 checks |
| `+ppm=100`, `+ppm=0`, `+ppm=-50` | 1 to 3 | pass, 3,261 to 3,315 checks |
| `+requests=50 +flow`, `+requests=50 +ppm=50` | 1 to 12 | pass, 266 to 309 checks |
| `+requests=40`, `+requests=40 +flow`, `+requests=45` | 1 to 12 | pass, 233 to 274 checks |
| Icarus, none, `+ppm=50`, `+requests=50` | 1 to 3 | pass, 3,261 to 3,287, 3,250 to 3,341 and 266 to 268 checks |

After the change the no-room counter is 0 and exactly one exchange drops frames in every run above except `+full +outstanding=400`, whose refusals for room are intended.

## Planted faults

`tb/unit/link/mutants.py` catches all 24 faults on both trees, each by the same first check. The new fault `note_room_overstated` asks the receive side for 28 free notes of 32 and is caught with `+ppm=50` by "no room counter stays zero" (no room 29). It is meaningful only after the change, because the unchanged testbench fails that option without it.

Each part of the change was also taken out of a scratch copy of the testbench to show that the failure comes back:

| Taken out | Run | Result |
|---|---|---|
| the wait for an empty note queue | `+ppm=50`, seeds 1 to 6 | fail, "no room counter stays zero" |
| the wait for a new reply frame | `+requests=50`, seeds 1 to 6 | fail, "the exchange after the noise drops unacknowledged frames" |
| the request kept back | `+requests=50`, seeds 1 to 6 | fail, "run finished in time" |
| the wait for the resent reply frames | `+requests=50`, L2 and flow, seeds 1 to 6 | pass |
| the flag of the lost reply frame's resend | default and `+requests=50`, seed 1 | fail, "every fault was applied" |

The wait for the resent reply frames changed no result once the noise also waited for the timeout case, which itself starts after the bad reply frame's resend. It is kept because it states the order the fault checks need, but no run has shown it necessary on its own.

## Not run or not shown

- `make lint`, `make sim-ci` and `make test` were not run, because no RTL or shared file changed.
- Icarus ran only the default and the two options on seeds 1 to 3.
- The shortest run of 40 requests rests on seeds 1 to 12, and a seed whose replies fit in fewer frames would time out rather than pass.
- The hold of the directed timeout case still builds a backlog of acknowledgements that the design never sees, and the testbench now waits it out instead of avoiding it.
