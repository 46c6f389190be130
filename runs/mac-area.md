# MAC at 1,973 LUT4-equivalents

One MAC synthesized to 3,764 LUT4-equivalents (LUT4 + 2 CCU2C + 4 TRELLIS_DPR16X4) and 2,898 flops with `synth_ecp5 -nowidelut -noflatten`, against the requirements' estimate of 2,500. Four copies were a large part of why the whole device did not route.

| Block | Before (LUT4-eq / flops) | After |
|---|---|---|
| mac_tx_frame | 1,653 / 815 | 971 / 776 |
| mac_rx_parse with its CRC | 1,098 / 587 | 376 / 319 |
| mac_rx_split | 179 / 465 | 83 / 303 |
| async_fifo 68 × 512 and 1 × 16 | 325 / 372 | removed |
| mac.v (counters, configuration, I/O, now the transmit FIFO) | 118 / 215 | 227 / 398 |
| mac_tx_serial with its CRC | 192 / 69 | 159 / 69 |
| mac_rx_fifo | 187 / 126 | 145 / 126 |
| Total | 3,764 / 2,898 | 1,973 / 2,246 |

## What changed

- The transmit checksums are formed by a first pass through the same word selector that writes the header. Acks and rejects are read in place, which removes a 288-bit source selector.
- The transmit FIFO and its start-token FIFO became one FIFO in mac.v whose Gray-coded write pointer is published only once a frame's 12th or last entry is written.
- Received bytes land in the FIFO lanes in place, the checksums use 16-bit accumulators with end-around carry, and the payload is presented straight from the RAM output register.
- Position, lane and CRC flops that every preamble clears have no reset.

## Results

| Check | Result |
|---|---|
| `make -C tb/unit/mac` | 335 passed, 0 failed |
| `make tb-smoke` on the integrated tree | 11 passed, 0 failed |
| smoke_latency | 1,804.9 to 1,812.3 ns (was 1,835.8 to 1,852.9) |
| `flow/fourstate.sh` on the MAC's working tree | 110 passed, 0 failed |

Out of context (`make -C tb/unit/mac ooc`), post-route MHz, hold checked with flow/check_hold.py with no violation:

| Seed | clk_core (167) | clk_engine (111) | rgmii_rxc (167) |
|---|---|---|---|
| default | 186.08 | 142.92 | 207.34 |
| 2 | 188.50 | 145.31 | 188.04 |
| 3 | 184.23 | 145.05 | 197.59 |

An earlier netlist missed rgmii_rxc at 166.50 MHz on the default seed through a lane enable built from 17 position flags, and registering that flag fixed it.

## Not checked

The unit's fault table (tb/unit/mac/mutants.py) was re-anchored to the rewritten lines with the same faults and the same faults added on the new FIFO. It catches 18 of 20. The two misses are start-rule faults, which no testbench case exercised by holding back payload word 1 (runs/mac-start-rule.md adds those cases and brings it to 20 of 20). The long top-level run was not repeated on this MAC alone.
