# Replay buffer out of context

The replay buffer (replay_buffer, one of four instances) was synthesized alone and placed and routed out of context at the clk_engine target of 111 MHz.

    make -C tb/unit/rb ooc

The target runs `synth_ecp5 -nowidelut -top replay_buffer` and `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed 1` with a pre-pack file that adds clk_engine at 111 MHz.

## Result

The first version kept the block-table flags (committed, last of message, next valid, newest pointer) and an allocated bitmap in 128-bit flop arrays. Every flag had two or three writers and a 128-to-1 read multiplexer, and Yosys reported 3,159 LUT4 for one instance, more than three times the unit estimate. We moved every per-block field into LUT RAM. A flag with two writers is kept as two bits, one written by each side, and read as their XOR. A clear sweep of 128 cycles after reset replaces the flop reset, and alloc_valid stays low meanwhile. The allocated bitmap was dropped, and a free of a block that is not committed is now refused instead.

    Info: Max frequency for clock 'clk_engine': 151.26 MHz (PASS at 111.00 MHz)
    Info:               DP16KD:      16/    208     7%
    Info:           TRELLIS_FF:     253/  83640     0%
    Info:         TRELLIS_COMB:    1971/  83640     2%
    Info:         TRELLIS_RAMW:     200/  10455     1%

| Version | LUT4 | LUT RAM (DPR16X4) | FF | EBR | clk_engine |
|---|---|---|---|---|---|
| Flop flag arrays | 3,159 | 120 | 862 | 16 | not routed |
| LUT RAM flags | 699 | 200 | 253 | 16 | 151.26 MHz |

nextpnr run again on the same netlist with `--seed 2` and `--seed 3` gave 145.43 and 148.59 MHz. The data RAM maps to 16 DP16KD (4096 x 64). The critical path runs from the sweep's ready flag through the write-data multiplexer of a select-bit RAM (6.61 ns).

## Sum and slot in block RAM

Four instances at 1,971 TRELLIS_COMB each were twice the unit estimate, and 800 cells of each were LUT RAM. We first moved the whole block table into five EBRs per instance: one x36 table with lane enables for commit and link, and one each for last, the initiator's pointer, the slot and the free bit. Alone that placed at 160.18 MHz with 843 TRELLIS_COMB, but with the initiator (`make -C tb/unit/ini ooc-pair`, rebuilt under build/area) it failed:

    Info:   clk-to-q  4.10  4.10 Source rb.block_table.chain_table.0.0.DOA12
    Info: 5.72 ns logic, 6.39 ns routing
    ERROR: Max frequency for clock 'clk_engine': 82.60 MHz (FAIL at 111.00 MHz)

The initiator decides its next state from len, last, committed and the next pointer in the cycle after the read. A block RAM output arrives 4.1 ns into the cycle instead of 0.4 ns, which leaves too little for that logic. Only the sum and the slot feed short paths (an adder and the message table address), so only those two moved to block RAM (ram_sdp 128 x 16 and 128 x 7). The other fields stay in LUT RAM behind the entry register. RAMs with the same write port and read address now share DPR16X4 cells: the initiator's pointer with its select bit, and the length with the commit bit that the initiator reads.

    Info: Max frequency for clock 'clk_engine': 150.49 MHz (PASS at 111.00 MHz)
    Info:               DP16KD:      18/    208     8%
    Info:           TRELLIS_FF:     294/  83640     0%
    Info:         TRELLIS_COMB:    1454/  83640     1%
    Info:         TRELLIS_RAMW:     136/  10455     1%

| Version | TRELLIS_COMB | DPR16X4 | FF | EBR | Alone, seeds 1 and 2 | With initiator, seeds 1 and 2 |
|---|---|---|---|---|---|---|
| LUT RAM table | 1,971 | 200 | 253 | 16 | 151.26, 145.43 | 117.59, 116.35 |
| Whole table in EBR (not kept) | 843 | 56 | 360 | 21 | 160.18 | 82.60, fail |
| Sum and slot in EBR | 1,454 | 136 | 294 | 18 | 150.49, 148.30 | 125.41, 126.79 |

The four instances go from 7,884 to 5,816 TRELLIS_COMB and from 64 to 72 EBRs, so the design takes 8 of the 54 free EBRs. Yosys keeps the read-old-data rule of ram_sdp by registering the write data and address and bypassing the output, which costs 61 flip-flops for the two new RAMs. The entry register loses the 23 bits that now come straight from the block RAM.

## Not checked

At 1,454 TRELLIS_COMB one instance is still about 45% above the 1,000-LUT estimate. The full device was not synthesized or placed with this change, and hold was not analysed because nextpnr reports setup only.

## Flags four to a word

Each one-bit flag of the block table (set, clear, last, and the two select bits) had one 128 × 1 LUT RAM per read port, and every such RAM took eight TRELLIS_DPR16X4 while using one of the four bits in each. There were eight of them, 64 cells and 112 LUT4 of read and write-enable logic. We now keep every flag four blocks to a word in 32 × 4 LUT RAMs of two cells each. A write reads the word at its own address in the same cycle and replaces one bit. The clear words take that read from the copy already read at the free port, and the set, last and select words each have one extra copy read at their write address. The sweep after reset then zeroes the flags one bit a cycle, except the clear words, which it writes as whole zero words because their merge copy is read at the free port.

The length is now stored in eight bits with 256 kept as 0. The NIC drops a payload packet outside 1 to 256 bytes (interface specification, section Host link), so no block is committed empty and the value read back is the same. The commit bit that the initiator reads moved from the length RAM into a third copy of the set words, and the length RAM is two cells wide instead of three.

The entry, its read timing and the sweep length are unchanged. The unit test has six new checks on blocks that share a flag word (42 checks). A copy that writes the new bit into all four positions of the clear word passed the old 36 checks and fails one of the new ones, and so does one that does the same to the work-queue select word (runs/rb-unit.md).

    Info: Max frequency for clock 'clk_engine': 136.95 MHz (PASS at 111.00 MHz)
    Info:               DP16KD:      18/    208     8%
    Info:           TRELLIS_FF:     152/  83640     0%
    Info:         TRELLIS_COMB:    1121/  83640     1%
    Info:         TRELLIS_RAMW:      90/  10455     0%

| Version | LUT4 | CCU2C | DPR16X4 | LUT4-equivalents | FF | EBR | Alone, seeds 1 and 2 | With initiator, seeds 1 and 2 |
|---|---|---|---|---|---|---|---|---|
| One flag a word | 490 | 23 | 136 | 1,080 | 152 | 18 | 151.06, 152.49 | 124.01, 112.69 |
| Four flags a word, 8-bit length | 509 | 23 | 90 | 915 | 152 | 18 | 136.95, 141.24 | 112.01, 118.36 |

The figures are from `synth_ecp5 -nowidelut -top replay_buffer` and from nextpnr with `--placer static` at 111 MHz, every run on the same tools. The first row is the previous version run again, and its alone figures differ slightly from the table above. Alone, the worst path now runs from the sweep's ready flag through the merge of a select word to the write data of its copy. With the initiator (the sources of `make -C tb/unit/ini ooc-pair`), the worst path of the previous version started at the block table's entry register, and it now lies inside the initiator (in-flight entry to f_sum on seed 1, the timer compare on seed 2). flow/check_hold.py on the SDF of seeds 1 and 2 gives 0 hold violations over 102 endpoints.

Four instances save 660 LUT4-equivalents and 184 TRELLIS_DPR16X4, with no change in EBRs. The whole device, with this change and the target engine's record queue change (runs/tgt-ooc.md), was synthesized with flow/synth.ys and packed (`nextpnr-ecp5 --pack-only`) but not placed or routed.

| Whole device | TRELLIS_COMB | TRELLIS_RAMW | TRELLIS_FF | DP16KD |
|---|---|---|---|---|
| Before | 58,095 | 1,399 | 36,120 | 177 |
| After both changes | 55,362 | 1,007 | 35,876 | 189 |

## Registered boundary

The whole-device run on seed 1 (runs/pnr-full-6.md) missed 240 endpoints in the free lists and 192 in the block tables of the four replay buffers. Every one of those paths began in another unit. The work queues' packet decode fed alloc_take straight into the carry chain of free_count, and their commit, link and last strobes decoded the LUT RAM write enables and addresses of the block table. The initiator's free went through the committed check and on into the free list's write enables. Out of context none of this was timed, because it starts at input ports.

We now register every write into the block table and the free list at the replay buffer's inputs (commit, link, last, the initiator's link, free and abort), and the accepted returns once more before they reach the queue and the count. released and free_error come from flops, and the next free block waits in an output register, so alloc_take only steers clock enables and the select of two sums formed from flops. Slot writes, data writes and all reads still go straight to their RAMs. The block table read is left combinational, because the initiator follows a chain one block per cycle, and it is timed with the initiator below.

A return now shows on released two cycles after the free and can be handed out in the fourth cycle. free_count takes a return in the cycle that released shows it and a take at once, so a grant set from it at a fresh start never counts a block twice and never exceeds the blocks really free. No cycle is added to the descriptor path or the send path. A block table write is seen by a read from the second cycle after it, and the initiator's first read of a message's blocks comes four cycles after the descriptor push at the earliest.

A new script, tb/unit/rb/boundary_depth.py, counts LUT levels (LUT4, each CCU2C, a LUT RAM read) between each port and the nearest flop or RAM write port in the synthesized netlist. `make -C tb/unit/rb boundary` runs it, and `ooc` depends on it. It allows three levels from an input and one to an output, with bt_rd_block exempt as explained above. On the previous netlist it fails 13 ports (free_block 10 levels, bt_commit_valid 7, alloc_take 5, released 5 and combinational from free_valid). On the new one every port passes, alloc_take at 3 levels and bt_rd_block at 6.

    Info: Max frequency for clock 'clk_engine': 152.28 MHz (PASS at 111.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source commit_valid_TRELLIS_FF_Q.Q
    Info:      setup  0.00  6.57 Source block_table.select_wq_b.mem.0.1$DPRAM_COMB0.WD
    Info:           TRELLIS_FF:     263/  83640     0%
    Info:         TRELLIS_COMB:    1130/  83640     1%

| Run | TRELLIS_COMB | FF | Ports over the limit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| Alone, before | 1,121 | 152 | 13 | 136.95 | 141.24 | 154.51 |
| Alone, registered boundary | 1,130 | 263 | 0 | 152.28 | 154.97 | 161.58 |
| With initiator, before | 4,013 | 2,056 | | 132.59 | 122.17 | 131.61 |
| With initiator, registered boundary | 4,022 | 2,157 | | 133.01 | 131.53 | 131.54 |

Frequencies are nextpnr's routed figures in MHz at 111 MHz, from `make -C tb/unit/rb ooc SEED=n` and `make -C tb/unit/ini ooc-pair SEED=n`. The before rows are the previous sources run again on the same tools. The worst path alone now runs from the registered commit strobe through the merge of a select word into its LUT RAM, and with the initiator it lies inside the initiator (e_idx into the clock enable of rd_block, 7.52 ns).

The unit test has two more checks (44), and its waits after a free, an abort and a write before a read grew by the added register. The work queues' test waits two cycles longer before its two payload grant checks. `make -C tb/unit/rb`, `make -C tb/unit/wq`, `make -C tb/unit/ini`, `make lint` and `make tb-smoke` pass.

Not checked: the whole device was not synthesized or placed with this change, hold was not analysed, and the race of an abort with a fresh start was not tested. An abort still gives no credit, so an aborted block that reaches free_count just after a fresh start stays out of the grants until the next one, as it did before within one cycle.

## Initiator priority change

After the initiator began to drop its operation priority a cycle after the request (b94db63), `make -C tb/unit/ini ooc-pair` was run again on commit 246838a, on seeds 1 and 2, beside other runs on the machine. The pair (4,014 TRELLIS_COMB, 2,157 FF, 22 EBR) reaches 129.50 and 118.81 MHz against 111, where it reached 133.01 and 131.53 before. The placer's estimate on seed 2 was 107.23 MHz, and routing recovered it. Hold was not analysed.
