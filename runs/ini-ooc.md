# Initiator out of context

The initiator of one port was synthesized alone with `synth_ecp5 -nowidelut -top initiator` and placed and routed with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static`, with clk_engine constrained to 111 MHz by a pre-pack script. Both steps are `make -C tb/unit/ini ooc SEED=n`. The final netlist meets 111 MHz on seeds 1, 2 and 3.

| Resource | Synthesis | Placed |
|---|---|---|
| LUT4 | 3,506 | 4,324 (with carry and RAM LUTs) |
| CCU2C | 217 | |
| TRELLIS_DPR16X4 | 64 | 64 RAMW |
| Flip-flops | 2,529 | 2,529 |
| DP16KD | 4 | 4 |

The four block RAMs are the in-flight table (two, 512 x 72), the message table (512 x 32) and the retransmit start times (128 x 24). The distributed RAM is the target search keys, the free slot list and the stream FIFO.

## Runs

The first netlist routed at 89.30 MHz. Its worst path started at the block RAM of the timer start times and went through a 24-bit subtract and compare into the expiry flag:

```
Info:   clk-to-q  4.10  4.10 Source timers.start_time.mem.0.0.DOA1
Info:      setup  0.00  11.20 Source timers.expired_index_TRELLIS_FF_Q_6.CE
ERROR: Max frequency for clock 'clk_engine': 89.30 MHz (FAIL at 111.00 MHz)
```

We registered the start time once more before the compare. In the same pass the ack walk was changed to count down the bytes left to the ack (a 9-bit compare against the block length instead of a 24-bit add and compare), and the frame sum became a plain 19-bit accumulation folded into ones' complement at the header.

The second run still reached only 89.36 MHz, with a 10.54 ns path from the row counter of the target search to its busy flag. The search had gained an early miss that added up the valid entries of each row and compared the total with an entry count, all in the cycle after the LUT RAM read. The search was split into two stages (read and compare a row, then decide), and the early miss became a test that no later row holds a valid entry. That run passed at 116.58 MHz, limited by the 128-bit bitmap of blocks held in a chain. The work queues provide desc_empty for a bad descriptor without blocks, which made that bitmap unnecessary, and it was removed. Seed 2 then failed at 108.66 MHz on the compare of the ack's source addresses with the entry, which fed the walk set-up in the same cycle. That compare is now registered every cycle (both operands settle at least two cycles before use).

Out of context the block table walk is not timed, because it leaves through bt_rd_block and comes back through bt_rd_entry. We placed the initiator together with the replay buffer to time it (`make -C tb/unit/ini ooc-pair`). That run failed at 103.15 MHz. The path went from the sequencer state through the decode of bt_rd_en and bt_rd_block (4.45 ns) into the replay buffer's LUT RAM read and its select of the newest next pointer, ending at the entry register (9.69 ns). The read is now steered by two flags and a block register that are set on entry to the reading states, which leaves one LUT between them and the table. The pair then passed at 117.59 MHz.

| Run | Change | LUT4 | Flip-flops | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| A | first netlist | 3,877 | 2,588 | 89.30 | | |
| B | timer compare registered, walk on bytes left, sum folded late | 4,073 | 2,640 | 89.36 | | |
| C | search in two stages | 3,982 | 2,646 | 116.58 | | |
| D | held-block bitmap removed | 3,485 | 2,519 | 120.83 | 108.66 | 115.25 |
| E | source compare registered | 3,450 | 2,520 | 120.93 | 117.51 | 121.85 |
| F | block table read steered by flags | 3,506 | 2,529 | 113.44 | 116.29 | 121.02 |

Frequencies are nextpnr's routed figures in MHz. The worst path of run F on seed 1 is 8.81 ns, from the window of the working copy through the sendable test into the round-robin scan pointer.

| Initiator with replay buffer | LUT4 | DP16KD | Seed 1 | Seed 2 |
|---|---|---|---|---|
| read decoded from the state | 4,123 | 20 | 103.15 | |
| read steered by flags | 4,123 | 20 | 117.59 | 116.35 |

## Not checked

- Out of context, paths from and to the ports are not timed. Only the block table walk was timed across the boundary, with the replay buffer. The paths from txi_pay_ready into the stream's FIFO, from the context results into the result registers and from rxa_* into the header registers close only in the full-device run.
- The LUT count is above the 3,400 estimate by 106 LUT4, or by about 920 when carry and RAM LUTs are counted as nextpnr does.
- Only seeds 1 to 3 were run alone, and seeds 1 and 2 with the replay buffer.

## Context grant kept off the state

On the whole device, 12 endpoints of the initiators' state missed on seed 1. The path started in the context cache (t_valid through fill_issue and the client priority to offer_valid, seven LUT levels) and ended at the state register's clock enable after three more in the initiator, 315 ps short. Only the cache's share of it can be seen there, but the initiator's share can be removed. The sequencer now goes to S_RES in the cycle it raises op_valid, and op_ready only clears op_valid and op_prio. A result can only follow an accepted request, so the wait is unchanged, and S_OP was dropped.

In the netlist, op_ready used to reach op_valid, op_prio and state, three LUT levels deep. Now it reaches only the resets of op_valid and op_prio, two levels deep (tb/unit/rb/boundary_depth.py). The unit test gives 22 passed, 0 failed. Its stalls are random, and its summary lines (rate_256 moved from 87 to 89 cycles) change with any edit to the sources, because Verilator orders its $urandom calls differently. We therefore ran a copy of the testbench that prints every port of the initiator each cycle, built against both versions. The two traces are the same for all 151,841 cycles. No cycle is added to the send path.

| Initiator alone | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| Before | 2,882 | 135.45 | 137.46 | 133.80 |
| Grant off the state | 2,869 | 121.46 | 131.70 | 128.82 |

    Info: Max frequency for clock 'clk_engine': 121.46 MHz (PASS at 111.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source e_window_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  8.23 Source rows_sendable_TRELLIS_FF_Q_5.DI

Every seed passes 111 MHz. The lower figures come from a different placement, because the worst path (the window test into the sendable rows) is not touched by the change. The pair with the replay buffer is in runs/rb-ooc.md (131.53 to 133.01 MHz). The cache's own seven levels before offer_valid are not changed here and still close only on the whole device.

## After the sending rule and the expiry turn (7d98d6c)

The initiator alone was run with `make -C tb/unit/ini ooc SEED=n` on seeds 1 to 5, on c493c92 and on 7d98d6c, which takes timer expiries and acks in turn and lets the timer scan hold. The pair with the replay buffer was run with `make -C tb/unit/ini ooc-pair` on seeds 1 and 2 of both. The change adds 4 LUT4 and one flip-flop.

| Run | Seed | c493c92 | 7d98d6c |
|---|---|---|---|
| Initiator alone | 1 | 108.35 (fail) | 118.69 |
| Initiator alone | 2 | 123.66 | 108.25 (fail) |
| Initiator alone | 3 | 110.07 (fail) | 110.10 (fail) |
| Initiator alone | 4 | 112.17 | 108.84 (fail) |
| Initiator alone | 5 | 107.22 (fail) | 109.95 (fail) |
| With the replay buffer | 1 | 111.02 | 116.39 |
| With the replay buffer | 2 | 115.29 | 113.43 |

The initiator alone misses 111 MHz on three of five seeds on both trees. Every worst path, before and after, runs from e_window or e_sent into rows_sendable, the window test that the sending rule of a0dabc6 lengthened (blocks open against five and against half the window). The pair with the replay buffer meets 111 MHz on both seeds it was run on, and the whole device meets 83.33 MHz. The timer paths changed here are not on any worst path, and no separate report of them was read. Hold was not reported.

## Window test registered (06a4c31) and frames in turn with acks (91d954d)

The seeds above were run on 7d98d6c. The target lookup change (9d80889) has since moved the placement, so all five seeds and the pair were run again on 385cb5c before the change. Seed 3 missed 111 MHz there, again on the window test:

    Info:   clk-to-q  0.40  0.40 Source e_window_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  9.23 Source rows_sendable_TRELLIS_FF_Q_3.DI
    Info: 2.97 ns logic, 6.26 ns routing
    ERROR: Max frequency for clock 'clk_engine': 108.28 MHz (FAIL at 111.00 MHz)

The path runs through the subtract and the two compares of the window test, then through the sendable bit, the new status row and its reduction into rows_sendable. The test only reads e_window and e_sent, so we now keep it in a register (e_room_ok). Every cycle it takes the test of the current values, and in the cycle that writes e_window or e_sent it takes the test of the values being written:

- e_window != 0 after a replay or a resend from una, which clear e_sent
- c_window != 0 for a new entry or a new connection
- the test of c_window and e_sent after a window update
- ack_room after an accepted ack and frame_room after a frame, both registered every cycle

ack_room and frame_room are two-cycle paths. They are read in S_FREE_END and at the S_FHDR handshake, at least four cycles after their operands last change. A simulation-only check in the initiator stops the run if e_room_ok differs from the test of the current values in S_STORE or S_FCHECK, the only states that read it. With the load of frame_room at S_FHDR removed from a copy of the RTL, the unit test stopped at once:

    [7938000] %Fatal: initiator.v:1229: Assertion failed in tb_ini.dut: initiator: stale window test in state 2

No cycle is added and the behaviour is unchanged. A copy of the unit testbench that writes every port of the initiator each cycle was built against 385cb5c and 06a4c31, and the two traces are equal for all 245,163 cycles (32 passed, 0 failed on both). Synthesis grows from 2,018 to 2,062 LUT4, 205 to 241 CCU2C and 1,895 to 1,914 flip-flops, and the placed design from 2,890 to 3,042 TRELLIS_COMB. On 06a4c31 the worst path of every seed starts at the state register and ends at a clock enable:

    Info:   clk-to-q  0.40  0.40 Source state_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  6.95 Source e_cur_block_TRELLIS_FF_Q_6.CE
    Info: Max frequency for clock 'clk_engine': 143.78 MHz (PASS at 111.00 MHz)

91d954d then lets a ready frame go before the next ack or reject after an ack or reject job (frame_turn). It adds 26 LUT4 and one flip-flop in synthesis and was run on the same seeds.

| Run | Seed | 385cb5c | 06a4c31 | 91d954d |
|---|---|---|---|---|
| Initiator alone | 1 | 116.96 | 138.01 | 142.80 |
| Initiator alone | 2 | 114.32 | 140.00 | 141.82 |
| Initiator alone | 3 | 108.28 (fail) | 143.78 | 139.26 |
| Initiator alone | 4 | 118.39 | 139.24 | 138.60 |
| Initiator alone | 5 | 118.78 | 135.39 | 140.15 |
| With the replay buffer | 1 | 119.90 | 138.08 | 130.79 |
| With the replay buffer | 2 | 113.51 | 134.41 | 130.04 |

Every seed meets 111 MHz, the lowest by 17% (130.04 MHz). On seeds 1 to 3 of 91d954d the window test is the worst path again, now ending at its own register with 1.8 ns to spare:

    Info:   clk-to-q  0.40  0.40 Source e_window_TRELLIS_FF_Q.Q
    Info:      setup  0.00  7.18 Source e_room_ok_TRELLIS_FF_Q.DI
    Info: Max frequency for clock 'clk_engine': 139.26 MHz (PASS at 111.00 MHz)

With the replay buffer the worst paths of 91d954d run from the initiator's rd_block into the block table's read register (7.65 ns, seed 1) and inside the replay buffer into its LUT RAM (7.69 ns, seed 2).

The unit test gives 32 passed, 0 failed on both commits. `make tb-smoke` gives 11 passed, 0 failed on 91d954d, with the first payload byte of smoke_latency 1,828.3 to 1,851.8 ns after the descriptor trailer beat. Four long cases that carry acks, rejects, dropped and duplicated acks and held acks were run on 91d954d with `JOBS=4 bash flow/run_cases.sh build/tb/top/Vtb_top build/tb/long4 7200` and the case files long_peer, long_cache, model_fail_then_send and model_reconnect_reclaim, and gave 8 passed, 0 failed with their reference checks. No case name contains rate (other than the rates cases), ack, retransmit or loss.

No unit case holds rxa_valid with acks while a frame is ready. A copy of the testbench that counts the dispatches showed that in the 32 existing cases a ready frame went ahead of a waiting ack 214 times, and that a ready frame waited at most 334 cycles while an ack waited.

Hold was not reported. The paths into ack_room and frame_room were not reported on their own, because neither is the worst path on any seed. The smoke and long top-level runs were made on 91d954d only, not on 06a4c31 alone.

## Dispatch of ed0dddb

ed0dddb keeps a descriptor and any expiry out of turn from going ahead of an ack that waits for a ready frame. `make -C tb/unit/ini ooc SEED=n` was run on its initiator for n = 1 to 5 and `make -C tb/unit/ini ooc-pair SEED=n` for n = 1 and 2, beside the release run of f54229a for the last four.

| Run | Seed | 91d954d | ed0dddb |
|---|---|---|---|
| Initiator alone | 1 | 142.80 | 134.55 |
| Initiator alone | 2 | 141.82 | 137.08 |
| Initiator alone | 3 | 139.26 | 144.22 |
| Initiator alone | 4 | 138.60 | 138.47 |
| Initiator alone | 5 | 140.15 | 136.86 |
| With the replay buffer | 1 | 130.79 | 136.11 |
| With the replay buffer | 2 | 130.04 | 131.54 |

Every run meets 111 MHz, the lowest by 18 % (131.54 MHz). The worst paths were not read, and hold was not reported.
