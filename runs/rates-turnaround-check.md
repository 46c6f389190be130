# SRAM turnaround count against the pins

The rates check of SRAM command and turnaround cycles (runs/rates-3.md) compares reads + writes + turnarounds with the specification's 49.5 %. A counter that misses every turnaround makes that figure smaller, so the row would pass it, as it passed the old counter that counted none. The only check of the count was a one-off match against the SRAM model's trace.

## Fix

- sram_turn_watch in tb_top counts changes of direction at the SRAM pins in its own way, from the gap between the last command of one direction and the first of the other, and takes those with exactly one idle cycle as turnarounds. Its window follows rate_sram's. The rate report prints a second SRAM line, and the testbench fails when the two turnaround counts differ:

      RATE sram cycles 25000 busy 13208 reads 5528 writes 5544 turnarounds 370
      RATE sram_pins turnarounds 370 changes 782 read_write 231

- flow/rates.py reads the new line. Every case gets the row "SRAM turnarounds, counter against the pins", which must be 0 and is missed (not measured) without the line. rates_bidir_miss also gets "SRAM turnarounds in the window", which must be at least 1.
- +rate_fault_turns (`--fault turns`) stops rate_sram's turnaround count, to show both checks failing.

## Runs

The full rates run was not made. `python3 flow/rates.py rates_bidir_miss` ran on a copy of the case in a scratch folder with a warm-up of 200 µs and a window of 200 µs (limit 4,000 µs), once without a fault and once with `--fault turns`.

| Run | Testbench | Counter | Pins | Counter against the pins | Turnarounds in the window | Command cycles | rates.py |
|---|---|---|---|---|---|---|---|
| No fault, 132 s | 277 passed, 0 failed | 370 | 370 | 0, met | 370, met | 45.8 %, met | exit 0, no figure missed |
| `--fault turns`, 117 s | 276 passed, 1 failed | 0 | 370 | 370, missed | 0, missed | 44.3 %, met | exit 1, case failed to run |

The command row met the 49.5 % with the faulty counter, as expected, and only the new rows and the testbench check caught it:

```
          1165784000 FAIL SRAM turnarounds in the window: 0 counted, 370 from direction changes at the pins
```

`--report-only` on the log of long_sram_turnaround, copied as rates_bidir_miss and edited:

| Input | Counter against the pins | Turnarounds in the window |
|---|---|---|
| Unchanged (116 and 116) | 0, met | 116, met |
| Pin count edited to 115 | 1, missed | 116, met |
| Without the sram_pins line | missed (not measured) | 116, met |
| Both counts edited to 0 | 0, met | 0, missed |

Every one of these exits with status 1, because the short log misses the frame, payload and miss-queue rows as well.

## Not checked

- The full-length rates cases were not run with the new testbench, so no release figure comes from it. rates_bidir_hit, rates_oneway, rates_receive and rates_latency were not run at all.
- The two counts share the NoBL command decode and the window signal. A fault in the decode or a wrong window would move both alike, and only the trace cross-check of runs/rates-3.md looked at the decode against the SRAM model.
- A window edge that falls on a clk_sram edge could in principle let the two counts differ by one, because both sample rate_open at that edge. It did not happen in these runs.
