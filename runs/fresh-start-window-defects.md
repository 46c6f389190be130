# Fresh-start, window, scrub-count and crossing defects

Five defects were seen at the pins of the routed design of c8d0f59 and mended on efbcd31. Each mend has a testbench case that fails on 1071139, the tree before the mends, and passes on efbcd31. A sixth defect, in the host link's RUN entry, was found by the new host-link testbench and mended with them.

## Causes and mends

- **Stale packet after a fresh start begun by the controller.** In RUN, go_ready set send_state to NONE, but the sending block that follows the link-state case saw start_packet in the same cycle and set PREPARE with current_seq = snd. The header fetched before the clear then went out first after the next RUN entry, with its old sequence number and payload from replay-buffer words the clear had released. start_packet now excludes leave_run, peer_left and self_clear, so no packet starts in a cycle that leaves RUN.
- **Grants from before a fresh start.** The idle beat was formed from grant_valid in READY as well as in RUN. fresh_starts steps only at RUN entry, so in the last READY cycles the snapshot from before the fresh start still counted as current, and the idle beats formed then left first in RUN. Grants are now formed only in RUN.
- **RUN entry ahead of the ready decision.** enter_run could fire in the cycle a new RDY sequence reached clk_htx, while ready_hit and ready_value still held the decision for the previous one. The link then replayed from una or an older RDY sequence, and the controller received packets it already held. enter_run now also waits for ready_value to equal peer_ready_seq.
- **Probe with payload into a zero window.** A TIMEOUT with frames sent since the last rewind set the connect flag, and probe_connect then sent one block at una as CONNECT_DATA. That path existed because a REPLAY kept the window held before, which could be 0 while the new connection still owed its CONNECT_DATA. A REPLAY now sets window = FIRST_WINDOW (a write of 0 to FIRST_WINDOW is stored as 1), probe_connect is gone, and a probe is always a zero-length DATA frame at una.
- **Window update thrown away.** An ACK of a target without an in-flight entry was counted and ignored, so a window of 0 that arrived after the chain had emptied never reached the context, and the next SEND used the older window. Such an ACK now goes to the context as an ACK with the old-head flag clear. It changes only the window (WINDOW), and only when connection, target_gen and una match and the chain is empty. It is IGNORED or STALE otherwise and never starts a replay.
- **Scrub record 7.** scrub_fixed_count stepped on w_corrected whatever the status, so a context with a corrected word and an uncorrectable one was counted twice. It now steps only when the context was not uncorrectable.
- **Writeback level into clk_sram.** wb_urgent was the compare of a subtraction of two clk_engine pointers, synchronized straight into clk_sram. It is now registered in clk_engine first.

Removing probe_connect let Yosys build f_limit with a synchronous reset fed by the window subtractor, and the initiator alone fell to 109.84 MHz on seed 2. The frame limit is now registered every cycle one cycle ahead of S_FCHECK, with a simulation assertion that it is current in S_FCHECK.

## Tests

| Check | 1071139 (before) | efbcd31 (after) |
|---|---|---|
| tb/unit/hl, tb_fresh_restart (new) | 10 passed, 4 failed: wrong first packet after the controller's fresh start in 25 of 32 sweeps and after a return to RDY in 26 of 32, IDLE grant of counter 1 at 140 after RUN entry, a replay behind the RDY sequence in 4 of 32 retrain sweeps | 14 passed, 0 failed, 0 wrong first packets and 0 replays behind the RDY sequence in 112 sweeps |
| tb/unit/ini | 37 passed, 8 failed (six new cases, closed_window and reject_while_window_closed with their one-block probes) | 45 passed, 0 failed |
| tb/unit/ctx, replay window and window-only ACK (14 new cases) | 72 passed, 7 failed | |
| tb/unit/ctx, scrub counts (3 new cases) | 66 passed, 3 failed, record 7 detail 0x00050002 | |
| tb/unit/ctx, all cases | | 83 passed, 0 failed |
| tb/unit/reg, FIRST_WINDOW 0 read back | 71 passed, 1 failed | 72 passed, 0 failed |
| model self-test (four new tests) | three of them fail | 66 tests OK |
| flow/check_sync_inputs.py on the synthesized netlist (new, in CI) | FAIL on cache.urgent_sync, D driven by a LUT4 with 10 inputs from clk_engine | PASS on all 156 synchronizers |
| `make ci` | | 25 passed, 0 failed in 6 minutes 28 seconds |

With only the start_packet and grant mends, tb_fresh_restart ends 12 passed, 2 failed, both on the replay start behind the RDY sequence, which the enter_run mend removed.

    controller fresh start: 32 sweeps, 25 wrong first packets, collision met in 25
    FAIL controller fresh start: first packet is sequence 0 and queued after the clear
    power-up scrub: event 7 detail 00050002, events 1 and 2 0
    FAIL cache.urgent_sync.sync_reg[0] into clk_sram: D (cache.wb_urgent_e) is driven by LUT4 cache.urgent_sync.d_LUT4_Z

The structural check finds synchronizers by their async_reg nets and passed the 155 others on 1071139 as well, so the writeback level was the only one fed through logic. The reference model and the network monitor no longer accept a one-block probe into a zero window. The network monitor change was not run on 1071139.

## Out of context

| Unit | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| initiator, probe_connect removed | 111 MHz | 135.85 | 109.84 | 137.93 | 138.35 |
| initiator, frame limit registered (efbcd31) | 111 MHz | 135.21 | 136.22 | 143.99 | 140.57 |
| ctx_cache, clk_engine (data RAMs bound) | 111 MHz | 117.62 | 117.08 | | |
| ctx_cache, clk_sram | 167 MHz | 208.20 | 191.50 | | |
| hl_core, clk_htx, before the enter_run mend | 167 MHz | 177.59 | 175.87 | | |
| hl_core, clk_hrx, before the enter_run mend | 167 MHz | 180.25 | 170.53 | | |
| hl_core, clk_htx (efbcd31) | 167 MHz | 178.35 | 175.38 | | |
| hl_core, clk_hrx (efbcd31) | 167 MHz | 180.51 | 178.38 | | |

## Planted faults

Four rows of `make -C tb/unit/ini mutants` follow the new rules or lines that changed, and were run alone on efbcd31. The other rows were not run.

| Row | Fault | Result |
|---|---|---|
| probe_as_connect | a probe owed a CONNECT_DATA goes out as CONNECT_DATA | caught, 3 tests fail |
| replay_keeps_window | a REPLAY keeps the old window | caught by the initiator's stale-window assertion, which stops the run before any case fails |
| ack_without_entry_ignored | an ACK without an in-flight entry is ignored | caught, 3 tests fail |
| window_ignored | frames leave whatever the window test says | caught, 5 tests fail |

## Not run or open

- The window-only ACK costs a context operation for every ack of a target without an in-flight entry, where it used to cost a 20-cycle lookup. Its source address is not compared, because no entry holds the peer's address.
- A REPLAY sends up to FIRST_WINDOW blocks to a target whose last window on the old connection may have been 0.
- The stray-ack case of tb/unit/ini now leaves out the cycles its context operation is outstanding and allows 8 cycles more for issuing it, an estimate rather than a derived figure.
- The descriptor-wait probe (tb_ini_desc_wait.sv, outside CI) keeps its own context model with the old REPLAY window.
