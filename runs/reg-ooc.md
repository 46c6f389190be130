# Completions, time and registers out of context

The completions, time and register unit (regs_cpl) was synthesized alone and placed and routed out of context with clk_engine at 111 MHz and clk_core at 167 MHz.

    make -C tb/unit/reg ooc

The target runs `synth_ecp5 -nowidelut -top regs_cpl` and `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed 1` with a pre-pack file that adds both clocks.

## Result

The first synthesis used two MULT18X18D and 4,573 LUT4. The multipliers came from indexing the 48-bit port MAC addresses with `48*port`, which we replaced by case statements. The error log kept a 54-bit record for each of its eleven sources and drained them through an 11-to-1 multiplexer, so it now keeps only the fields that each source really has. That brought the unit to 3,501 LUT4.

The first routed run failed at 106.36 MHz on the completion intake, where the round-robin pick fed the enable of the 32-bit completion counters. The counters now count one cycle late and the FIFO room is a registered flag with a margin of two entries, which passed at 116.05 MHz. A later change (a time-out on the time-read wait) moved the critical path to the register read multiplexer at 114.05 MHz, so the multiplexer was split over two cycles. The next run (113.75 MHz) was limited by the error log's write pointer feeding the lost-event counter, and its room flag and lost pulse are now registered too. Yosys also warned of conflicting drivers on a loop variable that the error log shared between a combinational and a clocked block, and each block now has its own.

    Info: Max frequency for clock   'clk_core': 249.81 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock 'clk_engine': 139.22 MHz (PASS at 111.00 MHz)
    Info: Max delay posedge clk_core   -> posedge clk_engine: 2.61 ns
    Info: Max delay posedge clk_engine -> posedge clk_core  : 1.99 ns
    Info:               DP16KD:       4/    208     1%
    Info:           TRELLIS_FF:    2590/  83640     3%
    Info:         TRELLIS_COMB:    4638/  83640     5%

| Run | Change | clk_engine | clk_core |
|---|---|---|---|
| 1 | First version | 106.36 MHz, fail | 237.59 MHz |
| 2 | Completion counters one cycle late, FIFO room registered | 116.05 MHz | 238.78 MHz |
| 3 | Time-read time-out added | 114.05 MHz | 248.08 MHz |
| 4 | Read multiplexer over two cycles | 113.75 MHz | 233.43 MHz |
| 5 | Error-log room and lost pulse registered | 137.08 MHz | 232.29 MHz |
| 6 | Error-log loop variable and arrays cleaned up | 139.22 MHz | 249.81 MHz |

nextpnr run again on the netlist of run 6 with `--seed 2` gave 136.02 MHz (clk_engine) and 219.88 MHz (clk_core), and with `--seed 3` 135.06 and 248.32 MHz.

The clk_core path is the 48-bit seconds increment. The two crossing delays are those of the time set and snapshot handshakes, well under the 8 ns period of clk_core. Yosys reports 3,662 LUT4, 253 CCU2C, 58 DPR16X4 and 2,590 FF. The four EBRs are the completion FIFO (512 x 144).

## Read path without multiplexers

Under `-nowidelut` the read multiplexer cost about 1,500 LUT4, of which about 1,000 were the 36-way choice of a port counter with an index of nine counters a port. We measured this by synthesizing reg_file with the counter read tied to 0 (2,351 down to 1,335 LUT4). Three changes replace the multiplexers:

- Every readable word except the port registers is captured in ST_READ into flip-flops that are held at 0 unless the word is addressed, and ST_SELECT ORs them. The one-hot select is registered at acceptance, so the read response still comes three cycles after acceptance.
- The port registers are read from a 16 x 32 LUT RAM copy written alongside the configuration flip-flops, with a flag per register for the reset value.
- Completions ok and failed moved from eight 32-bit registers into an 8 x 32 LUT RAM with one incrementer and a second copy for the register read. The RAM is cleared in the eight cycles after reset. The intake waits for that, and the two counters read 0 meanwhile.

The capture flip-flops take their data straight from the counters and use the synchronous reset as the select, so they cost no LUTs of their own. The unit now has 1,191 more flip-flops than before.

    Info: Max frequency for clock   'clk_core': 252.08 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock 'clk_engine': 131.89 MHz (PASS at 111.00 MHz)
    Info: Max delay posedge clk_core   -> posedge clk_engine: 2.42 ns
    Info: Max delay posedge clk_engine -> posedge clk_core  : 1.80 ns
    Info:               DP16KD:       4/    208     1%
    Info:           TRELLIS_FF:    3781/  83640     4%
    Info:         TRELLIS_COMB:    3380/  83640     4%

| Version | TRELLIS_COMB | LUT4 | FF | EBR | clk_engine, seeds 1 and 2 | clk_core, seeds 1 and 2 |
|---|---|---|---|---|---|---|
| Run 6 | 4,638 | 3,662 | 2,590 | 4 | 139.22, 136.02 | 249.81, 219.88 |
| Gated read, port copy, counters in LUT RAM | 3,380 | 2,286 | 3,781 | 4 | 131.89, 136.07 | 252.08, 236.97 |

The clk_engine critical path (7.58 ns) is unchanged logic. It runs from the error log's write pointer through the record merge and the completion FIFO's pop into the read enable of its block RAM.

## Not checked

At 3,380 TRELLIS_COMB the unit is still about 880 cells above the 2,500-LUT estimate. The rest is spread over the OR of the 54 captured words (by our estimate about 500 LUT4), the context data registers and their load multiplexer, the completion intake and packet multiplexers, and the error log's LUT RAM. The full device was not synthesized or placed with this change, and hold was not analysed.

## Unit boundaries on clk_engine

The seed 1 routed run of the whole device met clk_engine only at 63.36 MHz, and 268 of its failing endpoints were in this unit (registers.mdio 130, registers.errlog 104, registers.collect 28, registers.registers 6). None of them showed out of context, because each path entered or left the unit through a port:

- The work queues' request head, a LUT RAM read, went through the address decode into read_select, the port-register clock enables and the MDIO start, and on into the phase, rising and frame flops of the MDIO master.
- bad_desc_valid came out of the ingress decode and drove the clock enables of the error log's desc_* registers and its pending bits.
- The error log's write pointer went through the subtraction for "records stored" and the record merge into rec_valid, then through the egress pick and a target segment's pop, and came back as rec_ready into the completion FIFO's RAM read enable and read pointer.

```
-3581 ps registers.errlog.desc_target_TRELLIS_FF_Q_10/CE
 -927 ps registers.mdio.frame_TRELLIS_FF_Q_29/LSR
-1219 ps registers.collect.entries.unchecked.mem.0.2/CEB
   from registers.errlog.write_pos_TRELLIS_FF_Q
     -> registers.busy_LUT4_C_D_LUT4_Z_D_CCU2C_S0_CIN_CCU2C_COUT_S1_CCU2C_S1$CCU2_COMB0
```

We now register the unit at both edges:

- A register request is captured as it arrives, and reg_ready is a flop that returns once the response has been taken. The decode, read_select and every write enable work from the captured request, and the MDIO start is a flop of its own. A write is answered two cycles after acceptance and a read four (one more than before).
- Every event input of the error log (cache, bad descriptor, fresh start, target drops) is registered before the pending and capture logic.
- The record merge feeds a two-entry skid buffer, so rec_valid, rec_data and rec_last are flops and rec_ready only reaches the output and skid registers. Records leave one cycle later.
- The non-empty flags of the error log and of the completion FIFO are registered, so no carry chain feeds the merge.
- Each initiator hands its completion to a holding register, and cpl_ready is that register's empty flag.

The same change adds the MISS_QUEUE register and error record 9 for the context cache's miss-queue flag.

`make -C tb/unit/reg ooc` now checks the rule on the netlist before placing it. boundary_levels.py counts LUT levels (a carry input counts none, a distributed RAM read one) from every input other than clocks and resets to the first flop or RAM port, and from the last flop or block RAM to every output. On the netlist of b51db13 it reports 1,455 violations, with 7 levels after an input and 6 before an output. The new netlist has none.

    boundary_levels: worst input 3 levels (limit 3), worst output 0 (limit 1), 0 violations
    Info: Max frequency for clock   'clk_core': 248.39 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock 'clk_engine': 128.45 MHz (PASS at 111.00 MHz)

| Netlist | LUT4 | FF | CCU2C | DPR16X4 | Boundary violations | clk_engine, seeds 1, 2, 3 | clk_core, seeds 1, 2, 3 |
|---|---|---|---|---|---|---|---|
| b51db13 | 2,185 | 3,485 | 234 | 82 | 1,455 | 140.39, 135.87, 143.37 | 246.00, 238.32, 239.12 |
| Registered boundary | 2,212 | 4,141 | 245 | 82 | 0 | 128.45, 125.96, 127.03 | 248.39, 237.30, 252.40 |

The three seeds were run side by side with `make -C tb/unit/reg ooc SEED=n` after `make -C tb/unit/reg ooc-synth`. The new clk_engine critical path (7.78 ns on seed 1) starts at the completion FIFO's block RAM, which has no output register (4.26 ns clock to output), and runs through the word select and the merge into the record output register. The old one was the coarse tick compare.

The miss-queue flag and high-water mark add 22 flops and no LUT4 to the context cache (7,488 LUT4 in both netlists). Out of context its clk_engine critical path is still the block RAM read through the syndrome tree at H, not the new logic. The cache netlist of b51db13 gives 117.01 MHz on seed 2, and the new one 112.13 MHz on seed 2 and 111.14 MHz on seed 4, so its margin at 111 MHz is now 0.1 % to 1.0 %. The critical path of both new runs is the tag read through the tag compare into h_hit1. An earlier build of the same change, which differed only in its loop variables (7,493 LUT4), gave 113.44 and 113.57 MHz on seeds 1 and 2. Seeds 1, 3 and 5 of the new netlist, and seed 1 of the old one, did not finish placement. The static placer stayed at 23.5 % RAM overlap, and the runs were stopped after 12 to 21 minutes.

Yosys warned of conflicting drivers on the loop variables that reg_file and cpl_collect shared between a combinational and a clocked block, as the error log once did, so each block now has its own.

The whole device was not placed again with this netlist, so the 268 endpoints are not yet confirmed closed. The neighbours' side of each boundary (the request head, rec_ready from the egress pick) is changed in the work queues at the same time. Hold was not analysed.
