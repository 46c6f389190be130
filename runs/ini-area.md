# Initiator at 2,659 LUT4-equivalents

One initiator synthesized to 3,966 LUT4-equivalents (LUT4 + 2 CCU2C + 4 TRELLIS_DPR16X4) with `synth_ecp5 -nowidelut -noflatten -top initiator`, against the requirements' estimate of 3,400. The four copies are part of the engine logic, where the whole device does not route.

Most of the area was the bookkeeping of the 128-entry in-flight table. The valid and sendable bits were two 128-bit flop vectors, and every reader selected from them with its own wide multiplexer (the target lookup, the retransmit timers twice, the sendable scan twice and the expiry check), while every write decoded a single bit. The slot free list, the per-block lengths handed to the payload stream and the collision bypass of three block RAMs came next.

| Block | Before (LUT4-eq / flops) | After |
|---|---|---|
| initiator.v, with the status rows from run 3 | 2,821 / 1,971 | 2,018 / 1,668 |
| Slot free list (128 × 7 distributed RAM) | 114 / 0 | removed |
| ini_cam with its key banks | 441 / 59 | 286 / 59 |
| ini_timer | 335 / 79 | 135 / 79 |
| ini_stream | 255 / 122 | 220 / 77 |
| Total | 3,966 / 2,231 | 2,659 / 1,883 |

The flattened synthesis that the device flow and the out-of-context run use gave 4,169 LUT4-equivalents and 2,529 flops before and gives 2,656 and 1,894 now. The difference before was the collision bypass that Yosys adds when both ports of a RAM share one clock. Per-module synthesis does not add it, because there the two clocks are separate ports.

## What changed

- The valid and sendable bits live in 16 × 8 distributed RAM, one copy per reader, with a flop per row that is set while the row holds a set bit. The lookup reads a row at its search position, the timers and the sendable scan read a row at their own counters, and a store rewrites the row of its entry. The RAM has no reset, so the sequencer starts in S_CLEAR and clears the 16 rows before it takes a descriptor or an ack, and the timers are held in reset meanwhile.
- A store that removes an entry pulses the timer restart as well. The timers therefore read the valid bit only once, at the scan, and the dispatch no longer checks the valid bit of an expired entry.
- A message's slot is its last block. That block is held until the message completes or fails, and the completion reads the slot before the sequencer takes another descriptor, so the free list and its counters are gone. Word 2 of a slot keeps only bits 15:8 of the message sequence, the only part a header uses.
- The stream gets the frame's blocks and total length only. Every block but a message's last is full, because the work queues mark a chain with a short inner block as bad, so the read moves to the next block after 32 words.
- The entry table, the message table and the timer start times use `OLD_DATA_ON_COLLISION(0)`. The sequencer never reads the two tables in the cycle it writes them, and a timer read that meets a restart of the same entry is cancelled.
- The lookup compares key bits two to a LUT and keeps those pairs as nets, because the mapper otherwise spent about 19 LUTs on each 16-bit compare. The same treatment of the 100-bit source compare of acks made the initiator 24 LUTs larger and was dropped.

| Run | Change | LUT4 | CCU2C | DPR16X4 | LUT4-eq | Flattened | `make -C tb/unit/ini` |
|---|---|---|---|---|---|---|---|
| 0 | committed | 3,276 | 217 | 64 | 3,966 | 4,169 | 21 passed, 0 failed |
| 1 | slot is the last block | 3,182 | 205 | 48 | 3,784 | 3,995 | 21 passed, 0 failed |
| 2 | stream without block lengths | 3,114 | 202 | 48 | 3,710 | 3,903 | 21 passed, 0 failed |
| 3 | status bits in distributed RAM | 2,109 | 201 | 58 | 2,743 | 2,917 | 21 passed, 0 failed |
| 4 | no collision bypass | 2,109 | 201 | 58 | 2,743 | 2,743 | 21 passed, 0 failed |
| 5 | message word 2 narrowed | 2,077 | 201 | 58 | 2,711 | 2,723 | 21 passed, 0 failed |
| 6 | key compare in kept pairs | 2,025 | 201 | 58 | 2,659 | 2,656 | 21 passed, 0 failed |

Runs 0 and 6 were checked with the Makefile's own build, and runs 1 to 5 with the same sources and testbench built with `-O1`. Recoding the sequencer one-hot (by making `state <= ret_state` a choice of constants) gave 2,839 and was not kept.

## Unit test

The head parity case finds valid entries through the status RAM and flips the bit in the entry table's unchecked memory, which are the new names of the same things. A case was added, timer_expiry_at_removal, with a retransmit timeout of one cycle and 48 messages to six targets. Every timer check is then an expiry, and expiries often wait while the ack that empties their entry is handled. Three faults were planted in copies of the new logic:

| Fault | Result |
|---|---|
| sweep_skipped (reset goes to S_IDLE) | caught by engine_reset_mid_traffic |
| removal_keeps_timer (restart only on a restart, as before) | not caught by the 21 cases, caught by timer_expiry_at_removal with 6 errors (frame while the context holds no chain) |
| slot_is_first_block | caught by most cases (frames with the wrong message id) |

The added case passes on the committed initiator and on the new one. A first version with a timeout of 40 cycles and 24 messages caught the same fault with only two errors. The three faults were added to tb/unit/ini/mutants.sh. With slot_is_first_block the frames carry unknown message ids, which the testbench does not count, so engine_reset_mid_traffic waits for ever for its fourth frame. The script therefore stops a run after 1,200 s and counts it as caught, since it has not passed.

## Results

| Check | Result |
|---|---|
| `make -C tb/unit/ini` | 22 passed, 0 failed (21 passed, 0 failed before the added case) |
| `make -C tb/unit/ini mutants` | 12 of 12 caught. The nine earlier faults fail 1, 4, 3, 18, 14, 1, 2, 1 and 2 cases, sweep_skipped and removal_keeps_timer one each, and slot_is_first_block was stopped after 1,200 s with 12 cases failed. |
| `make -C tb smoke` | 11 passed, 0 failed |
| smoke_latency | 1,804.9 to 1,812.3 ns, as before |
| `flow/lint.sh` | 0 warnings and errors |
| `flow/fourstate.sh` | 110 passed, 0 failed |
| Full design, `synth_ecp5 -nowidelut -noflatten -top rnic_top` | 2,645 LUT4-equivalents, 1,883 flops and 4 DP16KD per initiator (was 3,954, 2,231 and 4). The design falls from 54,944 to 49,736 LUT4-equivalents. |

In the same two full runs ctx_pipe came out 28 LUT4 larger (7,634 against 7,606) although its source did not change, which we take as the mapper's variation between runs.

Out of context (`make -C tb/unit/ini ooc`), clk_engine constrained to 111 MHz, post-route MHz:

| Seed | Before (Initiator window and zero-window probes, section Timing) | After |
|---|---|---|
| 1 | 118.41 | 135.45 |
| 2 | 116.31 | 137.46 |
| 3 | 122.85 | 133.80 |

The worst path on seed 1 is 7.38 ns from e_window through the sendable test into rows_sendable, and on seed 2 7.28 ns from the stream's busy flag into the enable of rd_block. The initiator with the replay buffer (`make -C tb/unit/ini ooc-pair`) reaches 121.85 MHz on seed 1 and 129.07 MHz on seed 2 (117.59 and 116.35 in Initiator out of context). Its worst path on seed 1 lies inside the replay buffer's block table. The pair has 22 DP16KD, the same as the committed initiator gives with today's replay buffer (the earlier record gives 20).

## Not checked

- The long top-level cases and the gate-level smoke run were not run on this change.
- Seed 3 was not run with the replay buffer.
- After an engine reset the initiator now refuses descriptors and acks for 16 more cycles, and the work queues and the MAC hold their requests meanwhile as at any port that is not ready. Only engine_reset_mid_traffic and the smoke cases exercise it.
- The four-state, out-of-context, pair and full-design runs used the tree before the label of S_CLEAR was added to initiator.v. The unit test, the smoke cases and the lint were run again on the final tree.
- Not reduced: the zero padding of the last payload word, the 32-bit counters, the entry write (a four-way word select, about 160 LUTs), the sources of e_cur_seq (about 140) and the binary sequencer state (about 120).
