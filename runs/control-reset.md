# Reset length of a CONTROL write

The specification derived the backlog of an SRAM reset at the full L2 rate from a reset of 1.16 µs, the length of a CONTROL transfer and the CS# high time after it. A CONTROL write sets a hold counter in `le_clocks` that keeps the domain's reset request high for 16 mgmt_clk cycles (320 ns), and the request then releases the domain's reset synchronizer three of its clock edges later. A reset by one CONTROL write is therefore about 0.34 µs long, whatever the SPI timing.

The scenario `control-hold` was written by `model/gen.py build/cases/control-hold --variant l2 --seed 308 --dist uniform --lookups 20000 --rate-mlps 120 --updates 0 --resets sram_a@60000,core@120000` and run on the L2 testbench at commit fc494fe with `+watchdog_us=3000`. Both resets were CONTROL writes from the SPI host. `model/check.py` passed it.

```
61080100 ps window 0 opens: sram_a
61421700 ps sram_a reset released
61728900 ps first access of SRAM A after its reset, 36.9 sram_clk cycles after the release
121080100 ps window 1 opens: core
121100000 ps status pins 1110, irq_n 1
121433400 ps core reset released
121460000 ps status pins 1001, irq_n 1
```

| Figure | Value |
|---|---|
| SRAM A reset synchronizer output high | 341.6 ns |
| core reset synchronizer output high | 353.3 ns |
| `status[0]` low after the CONTROL write of bit 2 | 360.0 ns |
| replies in the microsecond from 61 µs, SRAM A reset at 61.08 µs | 98, against 120 offered |
| replies in each of the next two microseconds | 131 |
| worst latency from 61 to 64 µs | 1,293 ns |

The reset left 22 lookups behind, which matches 45 M/s over the 0.5 µs in which the picker grants one fetch per cycle, and the host made them up within 2 µs at the link's peak. The interface now gives the CONTROL reset's length, and the specification derives the backlog from it. The transmit and receive resets were not run here, and the one-fetch period was not seen directly, only through the replies.
