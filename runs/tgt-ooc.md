# Target engine out of context

The target engine (rtl/target_engine.v with rtl/tgt_segment.v and the common RAM cells) was synthesized alone and placed and routed out of context, with clk_engine constrained to 111 MHz, a third above its 83.33 MHz.

The run is `make -C tb/unit/tgt ooc`, with `SEED=2` or `SEED=3` for the other seeds. It synthesizes with tb/unit/tgt/synth.ys (synth_ecp5 -nowidelut), places and routes with

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --pre-pack tb/unit/tgt/clocks.py --json build/mac/ooc_tgt/tgt.json --sdf build/mac/ooc_tgt/tgt.sdf

and checks hold on the SDF. tb/unit/tgt/clocks.py holds the single line `ctx.addClock("clk_engine", 111)`.

## Result

The first run met timing, so nothing was changed. The same netlist was also placed with seeds 2 and 3.

    Info: Max frequency for clock 'clk_engine': 149.54 MHz (PASS at 111.00 MHz)

| Seed | clk_engine |
|---|---|
| default | 149.54 |
| 2 | 148.41 |
| 3 | 145.86 |

| Resource | Yosys | nextpnr |
|---|---|---|
| LUT4 | 553 | |
| CCU2C | 97 | |
| TRELLIS_DPR16X4 (LUT RAM) | 68 | 68 TRELLIS_RAMW |
| TRELLIS_COMB (all LUT sites) | | 1,225 |
| TRELLIS_FF | 835 | 835 |
| DP16KD | 4 | 4 |

The four EBRs are the 8 KB staging buffer (1,024 × 64 bits). The LUT RAM holds the 32-entry segment record queue (103 bits) and the four-word output queue toward the work queues.

The worst path runs from the staging read port (DOB, 4.26 ns clock to output) to the output queue's LUT RAM, 6.69 ns against 9.01 ns.

The unit is well under the requirement's estimate of 2,600 LUTs, because the accept, reject, generation and ack decisions are made by RECEIVE in the context pipeline. The engine only forms the arguments, copies the payload and builds replies and segment records.

## Hold

nextpnr 0.11 reports setup only. The hold checker (flow/check_hold.py) on the SDF of the default-seed run:

    check_hold: 2133 cells, 324 checked endpoints, 0 hold violations

The worst hold slack is 469 ps.

## Not checked

The unit was not placed together with the context cache, so the op and result buses between them are not timed here.

## Record queue in block RAM

The segment record queue (32 × 103) took 52 TRELLIS_DPR16X4 and a two-to-one multiplexer for every bit, 313 LUT4-equivalents of the 943. We moved it into a ram_sdp of three DP16KD. The RAM reads the queue head on every edge, so a record must be in the RAM one edge before tgt_segment can take it. Each block's record is therefore written one step early: block 0's in the cycle of the ACCEPT result, and every later block's with the last word of the block before it. copy_word is now cleared when the frame is latched, so that the result cycle sees block 0. The record becomes visible at the last word of its block as before, so a segment starts in the same cycle and seg_valid, rxd_pay_ready and the rest keep their timing.

A record written early can only land in a slot that holds no unread record, because the frame was accepted with room for all its blocks and the segment takes each record as soon as it is idle. A copy that writes the record with the block's last word, as the LUT RAM did, fails 39 checks, since the RAM then returns the slot's old contents. A copy that also writes ahead after the frame's last word passes all 289 checks. That write lands in the slot of the next frame's first record, which the next ACCEPT writes again, so this fault is equivalent and the guard stays only to keep one write per block.

In tgt_segment the 64-bit stage_word register became a 2-bit word kind. The header and record words are formed from the held record in the cycle after their issue, which is safe because a new record is taken only after the last data word has been issued.

    Info: Max frequency for clock 'clk_engine': 160.82 MHz (PASS at 111.00 MHz)
    Info:               DP16KD:       7/    208     3%
    Info:           TRELLIS_FF:     638/  83640     0%
    Info:         TRELLIS_COMB:     728/  83640     0%
    Info:         TRELLIS_RAMW:      16/  10455     0%

| Version | LUT4 | CCU2C | DPR16X4 | LUT4-equivalents | FF | EBR | TRELLIS_COMB | Seeds 1 and 2 |
|---|---|---|---|---|---|---|---|---|
| Records in LUT RAM | 477 | 97 | 68 | 943 | 695 | 4 | 1,149 | 156.23, 145.99 |
| Records in block RAM | 358 | 100 | 16 | 622 | 638 | 7 | 728 | 160.82, 151.33 |

Both rows were synthesized and placed with the same tools and commands (111 MHz, `--placer static`, seeds 1 and 2). The worst path on seed 1 runs, as before this change, from the staging read port (4.26 ns clock to output) to the output queue's LUT RAM, and on seed 2 from the held record through the release of a staging block to the free-block count. flow/check_hold.py gives 0 hold violations over 324 endpoints on both seeds, and all six planted faults of `make -C tb/unit/tgt mutants` are still caught.

`make -C tb/unit/tgt ooc` on the same netlist (nextpnr's default seed) gives 151.38 MHz and 0 hold violations.

Four instances save 1,284 LUT4-equivalents and 208 TRELLIS_DPR16X4 and take 12 more of the device's EBRs, 189 of 208 in all. The whole device was synthesized and packed with this change (runs/rb-ooc.md) but not placed or routed.

## Held-ack queue

With the held-ack queue of 16 entries and a head per target (review row M7), `make -C tb/unit/tgt ooc` was run again on commit 246838a, on seeds 1 and 2, one after the other, beside other runs on the machine.

| Version | TRELLIS_COMB | FF | TRELLIS_RAMW | EBR | Seeds 1 and 2 |
|---|---|---|---|---|---|
| Records in block RAM | 728 | 638 | 16 | 7 | 160.82, 151.33 |
| Held-ack queue | 1,242 | 989 | 61 | 7 | 162.87, 151.31 |

flow/check_hold.py gives 0 hold violations over 438 endpoints on both seeds. The unit still meets 111 MHz by more than a third.
