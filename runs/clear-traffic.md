# CLEAR under traffic

A CLEAR writes the 8,192 buckets with one write token each, and the update engine places the next token only once the bank has written the last, so a token leaves the engine every 14 core cycles. The dispatch takes a token only with `enq_ready` low, so each token stops the lanes for a cycle. The unpack stage steps through a request frame two slots per cycle whatever the slots hold, six cycles for an L2 frame and four for a flow frame. The host sends data frames back to back whenever a lookup is due, so at a low rate the L2 frames are sparse and still cost six cycles each, and the link's 12 M frames/s take 72 of the 75 M core cycles/s. One cycle in 14 for the CLEAR is more than the three left, so the receive FIFO fills and the replies wait behind it. The flow image needs 48 M cycles/s for its frames and is not affected.

`model/gen.py` has no CLEAR command kind, so it cannot place a CLEAR under traffic. Each scenario below was written by `model/gen.py` with `--updates 1`, and its `commands.txt` was then replaced by one line, a CLEAR not before 300 µs (400 µs in `clear-l2-20`). In the two `four` scenarios `lookups.txt` was also rewritten to cycle over four loaded keys of banks 0 to 3. The folders stayed in the build folder and nothing was added to `tests/cases`. The testbench and RTL were those of commit fc494fe, built by `make tb-l2` and `make tb-flow`, and every run took `+watchdog_us=3000`, because the SPI host gives up on a command after the watchdog time. The first run of `clear-l2-20` with the default 200 µs failed with `error: spi: command 0 did not complete (CMD_STATUS 80000000, sequence before 0)` while the CLEAR still ran.

| Scenario | `model/gen.py` arguments besides `--updates 1` |
|---|---|
| `clear-l2-20` | `--variant l2 --seed 301 --dist uniform --lookups 45000 --rate-mlps 20` |
| `clear-l2-120` | `--variant l2 --seed 302 --dist uniform --lookups 150000 --rate-mlps 120` |
| `clear-flow-75` | `--variant flow --seed 303 --dist uniform --lookups 150000 --rate-mlps 75` |
| `clear-l2-four-20` | `--variant l2 --seed 305 --dist uniform --lookups 30000 --rate-mlps 20`, four keys |
| `clear-l2-four-120` | `--variant l2 --seed 305 --dist uniform --lookups 180000 --rate-mlps 120`, four keys |
| `clear-l2-120-slow` | `--variant l2 --seed 306 --dist uniform --lookups 150000 --rate-mlps 120 --host-ppm -100 --lane-skew-ps 8000` |
| `clear-l2-120-drain` | `--variant l2 --seed 307 --dist uniform --lookups 360000 --rate-mlps 120` |

Every CLEAR took 1,530.9 µs from the COMMAND write to the status read that showed it done (`commands_out.txt`, for example `0 309140 1840030 0 0 ...`), which is 186.9 ns or 14.0 core cycles per bucket, at every load tried. Latency is from the request frame's first bit to the reply frame's last, as the testbench logs it, and the figures during the CLEAR leave out its first 60 µs.

| Scenario | Before the CLEAR | During the CLEAR | Carried during it | Peak outstanding | No room (0x33) |
|---|---|---|---|---|---|
| `clear-l2-20` | 1,002 ns mean, 1,044 ns max | 2,227 to 3,060 ns, 2,698 ns mean | 20.0 M/s | 62 | 84 |
| `clear-l2-four-20` | 1,002 ns mean, 1,044 ns max | 2,227 to 3,044 ns, 2,759 ns mean | 20.0 M/s | 62 | 83 |
| `clear-l2-120` | 1,003 ns mean, 1,127 ns max | 1,151 to 1,452 ns, 1,328 ns mean | 104.7 M/s | 144 | 0 |
| `clear-l2-four-120` | 1,003 ns mean, 1,127 ns max | 1,201 to 1,435 ns, 1,328 ns mean | 104.7 M/s | 144 | 0 |
| `clear-l2-120-slow` | 1,011 ns mean, 1,135 ns max | 1,114 to 1,464 ns, 1,323 ns mean | 104.8 M/s | 144 | 0 |
| `clear-l2-120-drain` | 1,003 ns mean, 1,127 ns max | 1,118 to 1,468 ns, 1,327 ns mean | 104.8 M/s | 144 | 0 |
| `clear-flow-75` | 1,001 ns mean, 1,044 ns max | 893 to 1,094 ns, 998 ns mean | 75.0 M/s | 87 | 0 |

In `clear-l2-20` the CLEAR was taken at 409.1 µs. The first reply above 2 µs came at 439.0 µs, and the worst latency climbed by about 165 ns every 5 µs to 3,010 ns at 465 µs. It stayed between 2.2 and 3.1 µs until the CLEAR ended at 1,940.0 µs and was back at 1,044 ns 45 µs later. The receive FIFO refused 84 frames for room, with at most 62 requests outstanding, and the frames behind each refused one were discarded as out of sequence (495) and resent. At 120 M/s the host sat at its 144 outstanding requests (cover `outstanding_limit` 13,816), its frames carried 9.2 requests on average over the run (150,000 in 16,253 frames), and 104.7 M/s were carried with no frame refused. The remaining 15 M/s waited in the host. In `clear-l2-120-drain`, whose lookups run on for 1.2 ms after the CLEAR, the host's wait peaked at 193.8 µs (about 23,000 lookups) as the CLEAR ended, and the backlog then drained at the link's 132 M/s, the wait falling from 182 µs to 91 µs over the next 1,000 µs, so it would have been gone about 2.1 ms after the CLEAR. The lookups ran out 3.03 ms into the run, before it had drained, and the last one left 68 µs after it was due. The flow image kept 75.0 M/s within 1,094 ns through its CLEAR.

`model/check.py` passed every run with `--latency-limit-ns 0`. With the default 2,000 ns limit it failed the two runs at 20 M/s (`FAIL 30355 replies exceed 2000 ns, worst 3060.0 ns` in `clear-l2-20`, 23,744 replies in `clear-l2-four-20`) and passed the others. The documents now give the unpack stage's cost per frame, the buffer's room in sparse frames, and a CLEAR's effect on lookups, and tell the host to stop traffic for a CLEAR.

Not reproduced here is a collapse to about 50 M/s at 120 M/s offered, with frames refused for room: every 120 M/s run settled at 104.7 to 104.8 M/s with no refusal. Not run are a CLEAR under hot keys of one bank, a CLEAR in the flow image above 75 M/s, and a CLEAR on a netlist. The drain time after a CLEAR at 120 M/s is extrapolated from the rate at which the wait fell.
