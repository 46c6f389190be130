# Context cache out of context

The context cache was synthesized alone with `synth_ecp5 -nowidelut -top ctx_cache` (parameter IO_CELLS = 0, so the SRAM registers stay in the fabric) and placed and routed with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static`. The pre-pack script sets clk_engine to 111 MHz and clk_sram to 167 MHz. Seeds 1 and 2 were run side by side for every netlist, on one core each.

## Result

The last netlist meets both clocks on both seeds.

| Item | Seed 1 | Seed 2 |
|---|---|---|
| clk_engine Fmax (target 111 MHz) | 112.51 MHz | 111.94 MHz |
| clk_sram Fmax (target 167 MHz) | 194.17 MHz | 186.81 MHz |
| nextpnr wall time | 1:16 | 1:17 |

| Resource | Used |
|---|---|
| LUT4 (Yosys) | 10,771 |
| TRELLIS_COMB (nextpnr) | 13,069 of 83,640 |
| TRELLIS_FF | 7,440 |
| TRELLIS_DPR16X4 (distributed RAM) | 291 |
| DP16KD | 17 (16 data, 1 MRU) |

Yosys took 33 s. The critical paths of the last run:

```
Info:   clk-to-q  4.26  4.26 Source pipe.data_way0.unchecked.mem.0.0.DOB13
Info:    routing  2.26  6.53 Net pipe.data_q0[31] (33,46) -> (31,48)
...
Info:                          Sink pipe.e_syndrome_TRELLIS_FF_Q_6.DI
Info: 4.80 ns logic, 4.09 ns routing
```

On seed 1 the clk_engine path is the block RAM output through the syndrome tree at H. On seed 2 it is the grant of the round robin into the busy flags (2.76 ns logic, 6.17 ns routing). Both have under 0.2 ns of slack.

## What failed and why

The first netlist used 14,301 LUT4 and four MULT18X18D. Every variable part-select of the form `x[72*k +: 72]` had become a shifter across the whole 288-bit line. Writing them as case statements brought the unit to 11,644 LUT4.

The first routed run reached 54.7 MHz on clk_engine and 89.8 MHz on clk_sram. Both critical paths were bookkeeping, not the context loop:

```
Info:   clk-to-q  0.40  0.40 Source pipe.wbq_wr_TRELLIS_FF_Q.Q
...
Info:                          Sink pipe.mq_head[15]_TRELLIS_FF_Q_2.DI
Info: 4.28 ns logic, 14.00 ns routing
```

The writeback-queue room check fed the re-entry pop, which fed a distributed-RAM lookup of the next parked client and the head update of every miss-queue entry. On clk_sram the fill-data room check fed the burst start and an 8:1 word select. Routing of 0.5 to 2 ns a hop means about seven LUT levels fit at 111 MHz, so each fix below takes a path that started at one register and ran through a select into a wide fan-out, and splits or reorders it.

| Netlist | Change | Engine (seeds 1, 2) | SRAM (seeds 1, 2) | LUT4 |
|---|---|---|---|---|
| 1 | Part-selects as case statements | 54.7, 53.4 | 89.8, 89.9 | 11,644 |
| 2 | Room check, park, fill lookup and argument capture registered or off the grant. SRAM room check registered, write line shifted. | 73.6, 74.4 | 138.1, 144.8 | 11,132 |
| 3 | Round robin on the carry chain (x & -x), stall after the grant, shift without reset | 85.5, 83.2 | 162.9, 147.0 | 11,232 |
| 4 | One held fill command per priority on the SRAM side, miss-queue match at H | 89.1, 91.0 | 182.3, 184.7 | 11,017 |
| 5 | ECC flags of both ways decoded before the way select | 96.5, 102.0 | 168.3, 171.7 | 11,024 |
| 6 | A way-select copy per word, locks at T, registered new-entry pick | 102.7, 99.5 | 185.8, 170.6 | 11,215 |
| 8 | Re-entry candidate from the next state of the miss queue | 105.9, 96.6 | 195.7, 174.7 | 11,289 |
| 9 | Stall before the grant (reverted) | 92.5, 89.4 | 187.1, 171.7 | 11,292 |
| 10 | Tags in distributed RAM, compared at T. Idle tests of C on both candidate contexts. | 100.8, 105.3 | 179.9, 183.5 | 11,653 |
| 11 | Kept four-input XOR trees in the syndromes, ECC flags selected at C | 107.9, 100.6 | 168.0, 184.9 | 11,557 |
| 12 | One-hot pick and re-entry candidate | 103.9, 105.6 | 182.1, 171.9 | 11,452 |
| 13 | Data and MRU RAMs without the collision bypass | 112.5, 108.8 | 171.4, 160.8 | 10,750 |
| 14 | First word address of a burst taken while idle | 112.5, 111.9 | 194.2, 186.8 | 10,771 |

Netlist 7 split the syndromes into two halves finished at E, which moved the path into E (99.0 and 98.6 MHz), and was undone in netlist 11. The unit test passed (35 passed, 0 failed) after every change listed, and 37 passed, 0 failed on the last netlist once the order check and the single-target load test were added. One change in between, a pick that could take back an entry that had just left NEW, failed it with 240 mismatches from a duplicated fill, and was corrected before its netlist was run.

Removing the collision bypass relies on the data RAMs never being read usefully at the address being written. For the same target the recent-write table replaces the data, and a reader of the way a fill is writing goes to the miss path. The testbench's RAM model returns old data, so simulation does not show what the EBR does on a collision.

## Not checked

- The IO_CELLS = 1 build cannot be placed out of context, because nextpnr rejects IOLOGIC on pads without a pin. Its register packing was checked on a pin-constrained wrapper of the pad module only.
- Hold time is not reported by this nextpnr run, and the routed delays of the crossing cells were not examined.
- Only two seeds were run, and both have under 0.2 ns of slack on clk_engine. The full design will take some of that back.
- The LUT count is about 2.4 times the estimate of 4,500 for the unit. The line-wide selects of the bypass and recent-write paths, the per-client argument registers with their select, the syndrome logic of both ways at H and E, and the two copies of the writeback lines take most of it.

## Second round: SRAM clock, address folding, context rules

The second round changed the SRAM clocking and four behaviours of the unit. Each behaviour got a unit-test case, and each new case was run once against the previous RTL (with the testbench's clock port and code initialization put back to the old form) and failed there:

| Unit-test case | Previous RTL | This RTL |
|---|---|---|
| scrub counts the eight unreadable contexts in event 7 and posts nothing else | FAIL (7 events 2, 1 event 1, detail 0) | PASS |
| CONFIG_WRITE stores send_state CLOSED, no head or tail and una = nxt | FAIL | PASS |
| an all-zero context is uncorrectable under every index | FAIL (10 of 32 indices read as corrected) | PASS |
| a word read from another word's place is uncorrectable | FAIL (status OK) | PASS |
| a fill-priority SEND waits only for the burst in progress | FAIL (35 SRAM cycles, SEND 984 ns) | PASS (1 cycle, SEND 672 ns) |

The unit test now ends with 42 passed, 0 failed. On the previous RTL the model of the testbench also disagrees with the old CONFIG_WRITE, so most of the random-load cases fail there as well.

### SRAM clock

sram_clk left its ODDRX1F on clk_sram, so it rose together with every command change and the top-level testbench's SRAM model counted a hold violation on nearly every edge. The ODDRX1F now runs on a new input, clk_forward, which rnic_top connects to clk_core. Every pad register stays on clk_sram, and clock_reset gets SRAM_CLOCK_PHASE = 0 and SRAM_CLOCK_FINE_PHASE = 7, so CLKOS3 lags CLKOS by 1.75 ns and sram_clk rises 6.25 ns after each command at our pins. READ_DELAY = 5 and WRITE_DELAY = 2 still hold with this phase. The EHXPLLL model adds CPHASE above DIV − 1 in VCO periods and FPHASE in eighths as a delay, which is how the Trellis PLL tool writes a positive phase, so the model was not changed. The top-level testbench now puts 1.0 ns (assumed board figure) on sram_clk and on DQ in each direction, and none on address and controls.

| Smoke case | SRAM setup or hold violations, before | After |
|---|---|---|
| smoke_faults | 4,113 | 0 |
| smoke_latency | 14,906 | 0 |
| smoke_registers | 3,861 | 0 |
| smoke_sizes | 4,193 | 0 |

`make -C tb smoke` went from 6 passed, 5 failed to 10 passed, 1 failed. The remaining failure is smoke_faults.reference ("segment (3, 11, 3) offset 0 comes from no frame delivered intact"), which fails the same way on the previous RTL.

### Address folding in SECDED

With an all-zero SRAM, contexts 7, 14, 19 and others decoded as a corrected single-bit error, because an odd sum of the weight-5 index columns can equal a data column. The index and the word number are now folded in with weight-4 columns that all have check bit 7 set. An address fault then gives a zero or an even syndrome and is never corrected into wrong data. The fold has rank 7, so 2,047 of the 262,143 wrong addresses of a word (0.78%) are not detected, none of them with fewer than four wrong address bits.

### CONFIG_WRITE

CONFIG_WRITE now stores send_state CLOSED, head and tail invalid and una = nxt whatever the written words hold, because the initiator may already have freed the blocks of a restored chain.

### Scrub events

The scrub no longer posts event 1 or 2 for each context. It counts uncorrectable and corrected contexts and posts both counts in the detail of event 7 ([15:0] uncorrectable, [31:16] corrected), so event 7 is no longer queued behind one event per context after power-up.

### Fill priority

A fill-priority command now goes before any writeback on the SRAM side whatever the writeback queue holds, and the miss queue hands fill-priority entries to the SRAM side ahead of older ones.

### Timing

The first netlist of this round failed on seed 2 at 102.0 MHz on clk_engine and 166.8 MHz on clk_sram:

```
Info:   clk-to-q  0.40  0.40 Source pipe.miss_state[8]_TRELLIS_FF_Q_2.Q
Info:                          Sink pipe.miss_prio[8]_LUT4_C.B
...
Info:                          Sink pipe.pick_first_LUT4_D_Z_LUT4_Z_D_CCU2C_S0_CIN_...
```

The priority test of the miss-queue pick sat in front of its carry chain. The candidate vector is now registered with the priority already applied, so a stale pick is checked again when taken, as before. On clk_sram the staging register's full test (stage_count == 5) fed the burst choice, and it is now a flag of its own.

The second netlist met clk_engine on seed 1 only (113.7 MHz) and missed on seeds 2 to 4 (109.1, 107.4, 107.8 MHz), each time in the arbitration at A:

```
Info:   clk-to-q  0.40  0.40 Source pipe.busy_TRELLIS_FF_Q_4.Q
...
Info:                          Sink pipe.busy_TRELLIS_FF_Q_7.CE
Info: 2.41 ns logic, 6.75 ns routing
```

busy also gates the argument registers of its client, so the arbiter now reads its own copy (busy_arbiter), and the scrub index advances at the scrub result instead of at its grant. The third netlist met clk_engine on seed 2 and missed on seeds 1, 3 and 4, again at A (writeback_room to t_target on seed 1, t_target through the re-entry choice to miss_ready on seed 3). The netlist from before this round, rerun on seeds 3 and 4, misses there too (108.9 and 109.8 MHz), so the spread between seeds is larger than what any of these changes moved.

| Netlist | clk_engine, seeds 1 to 4 (MHz) | clk_sram, seeds 1 to 4 (MHz) | LUT4 | TRELLIS_FF |
|---|---|---|---|---|
| Before this round | 112.5, 111.9, 108.9, 109.8 | 194.2, 186.8, 180.5, 169.5 | 10,771 | 7,440 |
| First of this round | 105.7, 102.0, not run, not run | 193.5, 166.8, not run, not run | 10,906 | 7,440 |
| Registered pick, staging flag | 113.7, 109.1, 107.4, 107.8 | 173.7, 185.3, 173.2, 190.2 | 10,747 | 7,457 |
| Arbiter copy of busy, scrub index at the result | 104.0, 112.3, 108.6, 108.6 | 188.7, 171.8, 201.3, 198.7 | 10,716 | 7,457 |

The last row is the RTL as it stands. The runs use `make -C tb/unit/ctx ooc SEED=n`, which also constrains clk_forward at 167 MHz because the fabric build of the pad module toggles a register on it.

### Not checked in this round

- clk_engine meets 111 MHz on one seed of four. Closing A robustly needs a change to the arbitration itself, which we did not attempt, and the LUT count was not reduced.
- The top-level contention check did not catch a planted fault. With the controller driving DQ all the time (in a scratch copy), smoke_registers reported no contention and passed, with the new DQ wiring and with the old direct wiring alike. The unit test's check did catch a planted fault (no turnaround cycle gives "FAIL no bus contention at any turnaround", 41 passed, 1 failed).
- The SRAM model of the top-level testbench holds read data until 3.0 ns after the next edge and does not use its 1.3 ns hold figure, so the read capture also passes there without the board delay.
- The IO_CELLS = 1 build was not placed, and the routed delays of the crossings were not examined.

## Third round: size and the arbitration

In the first whole-device runs the cache was 10.8 k LUT4 against an estimate of 4,500, and router2 found most of its overuse in the middle of the device on the cache's argument, context and miss-queue nets. Out of context it met 111 MHz on clk_engine on one seed of four, and every failing seed had its critical path in the arbitration at A. This round made four changes to ctx_pipe and none to its ports or to the operation rules.

- The writeback queue keeps its two copies of the lines (one read port for the SRAM path, one for fills served from the queue), but in block RAM instead of 144 DPR16X4 cells. The send copy is addressed from writeback_send, which holds still while a line is sent. The fill copy is addressed from the registered lookup result, and a copy waits one cycle more than a lookup for the RAM output. Neither RAM has a collision bypass, because a push only lands on a slot that holds no live line.
- The hit way is known from the tags at H, so only its four data words are registered into E (256 flops instead of 512). The syndromes of both ways are still formed and registered, as before.
- CONFIG_WRITE takes its line at U straight from the client 8 argument registers, which hold still while the operation is outstanding. The argument register at C shrinks from 256 to 160 bits and the one at U from 256 to 57, and the select at E loses its ninth input.
- The grant of the round robin is registered in an offer register and issued one cycle later. The same-target test then compares two registers, and neither the carry chain nor the grant select lies on the path into the issue fan-out. op_ready is asserted when the offer issues. Because one more operation can be between A and W, new operations are held while the writeback queue has more than 7 lines, not 8.

The first netlist with the offer register failed on both seeds at 96.5 and 102.4 MHz, on a new path from the miss-queue target through the writeback lookup into the address of the fill copy's block RAM:

```
Info:   clk-to-q  0.40  0.40 Source pipe.new_target_TRELLIS_FF_Q_10.Q
Info:    routing  2.41  10.19 Net pipe.look_slot[1] (52,47) -> (37,70)
Info:                          Sink pipe.writeback_lines_fill.unchecked.mem.0.7.ADB6
Info: 2.19 ns logic, 8.18 ns routing
```

Addressing the RAM from the registered slot (new_queue_slot) and delaying the copy by a cycle removed it. The last netlist meets clk_engine on all four seeds, and its critical paths are no longer at A. They run from the line buffer state into the line buffer enables and from the fill data FIFO into the miss-queue state:

```
Info:   clk-to-q  0.40  0.40 Source pipe.line_state_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  8.94 Source pipe.line_target_TRELLIS_FF_Q_13.CE
Info: 1.65 ns logic, 7.28 ns routing
```

| Item | Before this round | After |
|---|---|---|
| LUT4 (Yosys) | 10,838 | 10,446 |
| LUT4 of ctx_pipe alone (hierarchical synthesis) | 7,912 | 7,656 |
| TRELLIS_FF | 7,473 | 6,990 |
| TRELLIS_DPR16X4 | 291 | 147 |
| DP16KD | 17 | 33 |
| TRELLIS_COMB (nextpnr) | 13,176 | 11,920 |
| clk_engine, seeds 1 to 4 (target 111 MHz) | 108.98, 108.90, 113.05, 110.60 | 111.92, 111.79, 118.46, 113.68 |
| clk_sram, seeds 1 to 4 (target 167 MHz) | 203.42, 188.18, 199.44, 180.05 | 206.36, 169.95, 158.55, 190.15 |
| Critical path on clk_engine | writeback_room through the round robin to rr_mask (2.5 ns logic, 6.7 ns routing) | line buffer and fill return (1.7 to 1.8 ns logic, 7.1 to 7.3 ns routing) |

The "before" column is the RTL at the start of this round, run with the same make target. The unit test (`make -C tb/unit/ctx`) ends with 44 passed, 0 failed, `make tb-smoke` with 11 passed, 0 failed, and the Verilator lint of the whole design has no warning. The new check is that the writeback queue never holds more than 15 lines, which the collision-free block RAMs rely on (the highest count seen is 11). Each change was run against a planted fault in a copy of the RTL, and the test failed every time:

| Planted fault | Result |
|---|---|
| CONFIG_WRITE line from client 0's registers | 18 passed, 26 failed |
| Fill copy without the extra cycle | 33 passed, 11 failed |
| Offer issued without the same-target test | 35 passed, 9 failed |
| Offered client still requesting | 38 passed, 6 failed |
| Way select at H inverted | 11 passed, 33 failed |
| RECEIVE arguments of client 4 for every target engine | 35 passed, 9 failed |
| Send copy addressed from the queue tail | 29 passed, 15 failed |
| Writeback hold at 13 lines | 43 passed, 1 failed (16 lines seen) |

### What failed or was dropped

- A round-robin mask taken from the offer register (to take the grant off the mask's enable) made the SRAM-reset case fail with a context of target 0105 filled into 0405. The trace shows a fill command sent between the end of the SRAM-side reset and the arrival of its restart notice. The SRAM side served it, the notice then moved the entry back to NEW, and the repeated command was served too. The first copy completed the entry, the slot was reused for 0405, and the second copy was taken as 0405's line. This is a race of the restart protocol and not of the mask, which only changed the timing. The restart logic is the same as before this round, so the window is there too, although we did not reproduce it on that RTL. The mask change was withdrawn, and the race is left open.
- Register copies marked `(* keep *)` are merged by Yosys, because the attribute keeps the wire and not the flip-flop. busy_arbiter and busy, e_way_word and e_way_flags are one register each in the netlist, as they were before this round. Copies of t_target and writeback_room tried in this round were merged the same way and were removed.

### Not checked

- clk_sram misses 167 MHz on seed 3 of the last netlist (158.55 MHz). The path is the burst choice in ctx_sram, from done_pending to cmd_we_n with 4.83 ns of its 6.31 ns in routing, and that logic was not changed in this round. On every other run of both netlists the critical path of clk_sram is also in the burst choice (from done_pending, hi_held, lo_held or fill_room). It was not worked on. A fifth seed of the last netlist meets both clocks (117.86 and 194.63 MHz).
- An earlier netlist with the same logic (the way select written through a kept copy that Yosys merged) reached 111.27, 113.96, 108.83 and 106.69 MHz on clk_engine on seeds 1 to 4. The margin at 111 MHz is therefore still within the spread between seeds, and a netlist that differs only in names can miss.
- The whole device was not placed again with this netlist, so the effect on router2's congestion is not measured.
- The extra cycle at A adds 12 ns to every operation. The 2 µs latency budget has room for it, but the top-level latency case is the only check of that.

## Fourth round: area

In whole-device placement router2 still levelled off with overused nodes over the cache and the engine logic. This round cut the cache's logic without changing its ports or its operation rules. The one change of timing at the clients is that every miss hands on its fill one engine cycle later, because the writeback-queue lookup now takes two cycles. Area is counted as LUT4 + 2 × CCU2C + 4 × TRELLIS_DPR16X4 from `synth_ecp5 -nowidelut -noflatten -top ctx_cache` with IO_CELLS = 0, summed over the hierarchy.

| Item | Before this round | After |
|---|---|---|
| LUT4-equivalents, ctx_cache | 12,549 | 8,402 |
| LUT4-equivalents, ctx_pipe alone | 11,149 | 7,216 |
| LUT4-equivalents, ctx_sram alone | 447 | 233 |
| LUT4 | 11,475 | 7,562 |
| CCU2C | 243 | 246 |
| TRELLIS_DPR16X4 | 147 | 87 |
| TRELLIS_FF | 7,053 | 6,263 |
| DP16KD | 33 | 34 |
| TRELLIS_COMB (nextpnr) | 11,920 | 8,557 |

The target of 6,500 was not reached. What is left is mostly the line-wide datapath, which the architecture fixes: the way select at H, the recent-write and newest-copy selects at E, the bypass at C, the update at U (about 590 LUTs), the fill line buffer and the RAM write select (about 290 each), the argument select at E (about 600), four syndrome trees at H and four at W, and the four clock-crossing FIFOs (about 910, in async_fifo, which other units share).

### Changes

- The eight decoders that gave only the ECC flags of both ways are gone. The flags come from the four decoders that correct the hit way, and they are still registered at C.
- Both ways' tags share one DP16KD with a byte enable per way. It is read at A with the set index of the operation entering T, compared at T, and a tag written in the same cycle as the read comes from a register, as the distributed RAM read at T would have seen it.
- The hit way is known at the start of H, so only its four words are checked. The way select sits in front of the syndrome trees, and the check bits and the index are added in the last level of each tree, so the path from the RAM output is still four LUTs.
- The correcting decoder also takes the recent-write copy and the newest copy, so the flip, the recent-copy select and the newest-copy select take two LUTs a bit.
- Every read of a single miss-queue entry or writeback entry by its slot number (re-entry, new-entry pick, fill return, list tail, writeback header) comes from a distributed RAM copy instead of a 16-way select.
- The miss queue has 12 entries. A live entry holds a parked operation or drains for at most four cycles while its last operation is still outstanding, so the ten clients never need more than ten.
- A fill takes the newest queued copy of its line by age (slots below the tail are newer than those at or above it), so a push no longer compares its target with all 16 queued lines. The matches are registered and the age pick has a cycle of its own.
- Target compares are written as kept two-bit matches. Synthesis maps a plain 16-bit equality to about 19 LUTs and this form to 11.
- The argument registers are selected at E with a one-hot client select.
- On the SRAM side a writeback line is staged in two halves of distributed RAM instead of a staging register and a 288-bit shift register.
- The round robin finds its winner with one carry chain over the masked and the plain requests.
- The expected byte that RECEIVE returns in res_aux is taken from the updated context at the output, so the aux register holds only what SEND returns.

### Timing

Seeds 1 and 2 ran side by side with `--placer static`, clk_engine at 111 MHz and clk_sram at 167 MHz, while the machine carried a load of about 20.

| Netlist | LUT4-eq | clk_engine, seeds 1 and 2 (MHz) | clk_sram, seeds 1 and 2 (MHz) | Critical path on clk_engine |
|---|---|---|---|---|
| Decoders, tags, RAM copies, staging, argument select | 9,902 | 117.63, 121.49 | 207.81, 186.88 | writeback lookup into new_queue_slot |
| Also 12-entry miss queue and the newest-copy decoder | 9,271 | 121.14, 114.29 | 195.31, 202.84 | not recorded |
| Also lookup by age, kept compares, send copy split, hit-way syndromes | 8,316 | 99.10, 100.58 | 182.48, 193.42 | round robin into rr_mask; age pick |
| Age pick registered, single-chain round robin | 8,284 | 106.59, not run | 185.22, not run | RAM output to e_syndrome, six LUTs |
| Way-selected line kept | 8,286 | 107.33, 110.41 | 194.67, 212.54 | RAM output to e_syndrome, five LUTs |
| First-level XOR groups without a shared pair | 8,286 | no placement, 114.84 | no placement, 200.72 | RAM output to e_syndrome, four LUTs |
| Also res_aux from the context | 8,257 | no placement, 116.00 | no placement, 217.68 | not recorded |
| Send copy as one 288-bit RAM again (last) | 8,402 | 117.04, 114.65 | 212.90, 201.45 | RAM output to e_syndrome, four LUTs |

The last row was run again with `make -C tb/unit/ctx ooc SEED=1` and `SEED=2` on the final RTL, which differs from the timed netlist only in comments, and gave the same figures. On both seeds the clk_engine path is the RAM output to e_syndrome (4.98 ns logic, 3.56 and 3.74 ns routing). The clk_sram paths are the urgent flag into the write delay line (seed 1) and the read pointer of the writeback FIFO into its output register (seed 2), both in logic this round did not change.

The hit-way syndromes first failed because synthesis took a pair of data bits common to two rows' first-level groups out into a LUT of its own, which put a fifth and sixth LUT between the RAM output and e_syndrome:

```
Info:   clk-to-q  4.26  4.26 Source pipe.data_way1.unchecked.mem.0.4.DOB11
Info:      logic  0.18  6.60 Source pipe.syndromes[2].parity_h.row4_l0_LUT4_Z_2_D_LUT4_Z.F
Info:      logic  0.18  7.49 Source pipe.syndromes[2].parity_h.row6_l0_LUT4_Z_5.F
```

The generator now chooses the first-level groups so that no two data bits share a group in more than one place (the sequential groups shared 54 pairs), and the same path became four LUTs:

```
Info:   clk-to-q  4.26  4.26 Source pipe.data_way1.unchecked.mem.0.0.DOB1
Info:      logic  0.18  5.60 Source pipe.syndromes[0].line_LUT4_Z_53.F
Info:      logic  0.18  6.72 Source pipe.syndromes[0].parity_h.row4_l0_LUT4_Z_2.F
Info:      logic  0.18  7.79 Source pipe.syndromes[0].parity_h.row4_l1_LUT4_Z.F
Info:      logic  0.18  8.59 Source pipe.h_syndrome_LUT4_Z_30.F
```

### Checks

The unit test ran after every step. It has one new check, that the miss queue never holds more live entries than there are operations outstanding (and never more than ten), which the smaller queue relies on. The highest count seen is five. Each of these was run against a planted fault in a scratch copy of the RTL:

| Planted fault | Result |
|---|---|
| Drain of 12 cycles instead of 3 after the last re-entry | 44 passed, 1 failed (the new check only) |
| Entries for target 0008 never freed | time-out, 30 passed, 1 failed |
| Newest-copy pick ignores the wrap of the tail | 40 passed, 5 failed |

The two faults that leave the queue stuck end in the time-out, so only a slower drain shows the new check alone. The top-level smoke cases end with 11 passed, 0 failed, and the Verilator lint of the whole design has no warning. smoke_latency measures 1,828.9, 1,820.3 and 1,811.8 ns for its three messages, where the RTL before this round measured 1,804.9, 1,812.3 and 1,811.9 ns. The extra engine cycle of the lookup is one cause of the rise of up to 24 ns, and the rest was not traced.

### What failed or was dropped

- The send copy of the writeback queue was split into four 72-bit RAMs whose outputs the read reset held at zero outside their phase, so the words could be ORed instead of selected (150 LUTs less). With it, seed 1 never finished placing on two netlists. The static placer left RAM overlap at 23.5% (8 of 34 DP16KD) for over 2,000 iterations while the wire length grew, and the runs were stopped after 20 and 8 minutes. The same logic with one 288-bit send RAM places on seed 1, so the split was taken out. Seeds 3 and 4 of the split netlist placed and met both clocks (113.13 and 117.83 MHz on clk_engine, 188.04 and 210.66 MHz on clk_sram).
- The correcting decoder with only the flip folded in (not the copy selects) cost 93 LUTs more, because the select at E could no longer absorb the flip.
- Adding the check bits and the index in the last level of the tree, with both ways still checked, cost 18 LUTs more and was dropped. It pays only with the way select in front of the trees.
- Separate argument registers for the initiators and the target engines cost 81 LUTs more than one AND-OR select over all eight clients, and were dropped.

### Not checked

- The whole device was not synthesized or placed with this netlist, so the effect on router2's congestion is not measured.
- The tag RAM's byte enables are mapped by Yosys, and the unit test simulates the RTL. Gate-level simulation was not run.
- The bound of ten miss-queue entries is argued above and checked only on the unit test's traffic.
- Seeds 3 and 4 were run only on the split netlist, and hold time was not reported.
- The IO_CELLS = 1 build was not placed.

## Fifth round: RAM overlap stall of the static placer

With the miss-queue flag (the netlist of 77c07c5), seeds 1, 3 and 5 of `make -C tb/unit/ctx ooc` did not finish placement. We rebuilt that netlist from the sources of 77c07c5 in a scratch folder (7,488 LUT4, as recorded) and ran it beside the current one (3719c4b, 7,531 LUT4), which differs only by the synchronous SRAM-side reset. Every nextpnr run had a 25-minute limit, and at most three ran at a time beside a whole-device release run.

On the old netlist seeds 1, 3 and 5 ran into the limit. The RAM overlap reached 23.5 % by iteration 436 and stayed there for over 12,000 iterations, while the density penalty rose past 12,000. On seed 1 the wire length grew to 4.5 times its value at iteration 1,000:

```
Info: iter=12471 steplen=1.931866 a=6238.489746 penalty=[12013.81, 12013.81, 12013.81, 12013.81]
Info:    system potential: 481.197968 hpwl: 232913.093750
Info: overlap: COMB=0.2%, FF=0.0%, RAM=23.5%, MUL=0.0%
```

### Cause

The static placer spreads each cell group analytically and legalises the block RAMs only once their overlap is under 15 %. It models a DP16KD as two tiles, so the 34 RAMs cover 68 tiles, and 23.5 % is 16 tiles, the area of eight RAMs lying on top of eight others. A density dump (`--static-dump-density` on seed 1 of the old netlist, stopped at iteration 869) shows exactly that. From iteration 392 on, eight pairs of RAMs each cover the same two tiles and move outward together while the rest of the group spreads around them. At four iterations another RAM crossed one of the pairs (25.0 and 26.5 %).

The netlist has eight such pairs. Slice k of data_way0 and slice k of data_way1 share 53 of their 54 input nets (all but the byte enables, which carry the way's write enable), and the 36 outputs of both drive the same 36 way-select LUTs in front of the syndrome trees. Both cells of a pair therefore get the same wire-length pull and, once they sit on one spot, the same density force, so a higher penalty spreads the group without parting them. The two copies of the writeback queue share their write port but drive different logic, and they spread normally. Nothing else holds the RAMs. Out of context all 208 EBR sites are available (rows y = 22, 46, 70 and 82), the placer counts all of them (pre-spacer utilisation 16.35 %, which is 34 of 208), and before placement no DP16KD has a BEL, a region or a cascade (chip selects tied low, CSDECODE 0b000).

Whether the pairs come apart is chance. On the current netlist every seed from 1 to 5 placed with the static placer alone, after 76 to 189 iterations at 23.5 % and at penalties of 77 to 135, and on the old one seeds 2 and 4 did. The stalls of the split send copy in the fourth round (23.5 %, 8 of 34 DP16KD) fit the same pairs, but that netlist was not rebuilt.

### Fix

The ooc target now runs tb/unit/ctx/ooc_place.py with `--pre-place`. The script binds the 16 data RAMs before placement, with both ways of each slice on neighbouring sites of row 46 from x = 49 to x = 84. The other 18 RAMs then fall under 15 % at iterations 304 to 309 (penalties of 0.45 to 0.51) and are legalised there, on every seed of both netlists:

```
Info: overlap: COMB=57.7%, FF=46.1%, RAM=13.9%, MUL=0.0%
Info: Strict legalising 18 cells...
```

The binding is used out of context only. In the whole device the cache region contains only the block RAM row at y = 22, where the Floorplan document has the cache's 34 RAMs, so they sit in one row there as well. The sites are also better than those the static placer found by itself. clk_engine goes from 110.17 to 113.70 MHz without the binding to 116.55 to 118.19 MHz with it, and the path from the RAM output to e_syndrome has 3.48 to 3.60 ns of routing on the four bound seeds where it is critical, against 3.94 and 4.18 ns on the two unbound seeds where it is. These margins are therefore not comparable with those of earlier rounds.

Each run was `timeout 25m nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed n --json ctx_cache.json --pre-pack clocks.py --report report.json` with `--placer static`, `--placer heap` or `--placer static --pre-place tb/unit/ctx/ooc_place.py`, on the netlist of `make -C tb/unit/ctx ooc-synth` or on its 77c07c5 copy. The current netlist was then run with `timeout 25m make -C tb/unit/ctx ooc SEED=n` for n = 1 to 5 on the new Makefile, which gave the same figures, and once more on seed 1 after the script's check for missing cells was added (same figures again). The RTL did not change, and `make -C tb/unit/ctx` still ends with 65 passed, 0 failed. The script's check stops nextpnr with "ooc_place: no cell pipe.data_way2.unchecked.mem.0.0, the RAM names have changed" when a name is wrong. Figures are clk_engine against 111 MHz and clk_sram against 167 MHz, in MHz, with the nextpnr wall time.

Current netlist:

| Seed | Static placer alone | With ooc_place.py | Heap placer |
|---|---|---|---|
| 1 | 110.17 (fail), 215.89, 3:35 | 116.55, 175.25, 3:01 | 107.46 (fail), 171.50, 5:37 |
| 2 | 111.15, 202.47, 4:14 | 118.19, 185.01, 3:17 | 108.30 (fail), 196.12, 6:17 |
| 3 | 112.08, 185.08, 3:56 | 118.12, 184.03, 2:36 | 107.86 (fail), 172.27, 5:09 |
| 4 | 113.70, 193.95, 2:55 | 117.26, 189.86, 3:41 | 108.65 (fail), 188.39, 3:48 |
| 5 | 112.87, 206.36, 3:30 | 116.78, 195.54, 2:50 | 106.12 (fail), 188.89, 3:42 |

Netlist of 77c07c5:

| Seed | Static placer alone | With ooc_place.py | Heap placer |
|---|---|---|---|
| 1 | not placed, stopped at 25:01 (12,472 iterations) | 114.96, 210.75, 2:48 | 105.31 (fail), 201.17, 6:00 |
| 2 | 112.13, 185.25, 3:02 | 118.71, 172.59, 2:38 | not run |
| 3 | not placed, stopped at 25:01 (12,481 iterations) | 116.86, 172.74, 3:01 | 105.40 (fail), 190.91, 6:37 |
| 4 | 111.14, 195.08, 2:56 | 117.81, 182.18, 2:23 | not run |
| 5 | not placed, stopped at 25:00 (12,551 iterations) | 114.72, 194.06, 2:29 | not run |

Seeds 2 and 4 of the old netlist repeat the figures of the earlier runs. With the binding the clk_engine path is the RAM output to e_syndrome on six of the ten runs (4.82 to 4.98 ns logic). On the others it runs from u_recv_idle into w_ctx, from writeback_room into rr_mask or from miss_ready into park_next, with 5.7 to 6.6 ns of routing. Every clk_sram figure passes.

### What failed or went unchecked

- `--placer heap` has no overlap threshold and placed every seed it ran, but missed clk_engine on all seven (105.31 to 108.65 MHz). On six of them the path is the RAM output to e_syndrome with 4.3 to 4.7 ns of routing. It is also not the placer of the whole-device flow, so it was not adopted.
- Binding only the way 0 RAMs (a scratch copy of the script) was enough to part the pairs. Seeds 1 and 3 of the old netlist fell under 15 % at iterations 284 and 300 and placed, but at 112.27 and 109.42 MHz (fail) on clk_engine.
- nextpnr-ecp5 0.11.1 has no option for the static placer's legalisation threshold or penalty schedule. `--no-tmdriv`, which would only weaken the pull of the critical RAM outputs, was not tried.
- The static placer does not report cell positions, so which RAMs form each stacked pair comes from the netlist and from the binding ending the stall, not from the dump itself.
- The sites of the binding were chosen once. Other rows or orders were not tried, and they were not compared with where the whole device places the data RAMs in row 22.
- Hold was not reported, the IO_CELLS = 1 build was not placed, and the whole device was not run again, since its flow did not change.

## The whole device's cache region out of context

To replace the hand-chosen RAM sites with the constraint the cache has in the whole device, the netlist of `make -C tb/unit/ctx ooc-synth` on 385cb5c was placed with every cell in the cache region of constraints/floorplan.py, (16, 2) to (110, 34), instead of ooc_place.py. The command was the ooc target's, with a scratch pre-place script in place of ooc_place.py, on seeds 1 to 3.

| Seed | clk_engine (111) | clk_sram (167) | Worst clk_engine path |
|---|---|---|---|
| 1 | 110.52 (fail) | 160.98 (fail) | data_way0 RAM output to e_syndrome, 4.98 ns logic and 4.06 ns routing |
| 2 | 108.59 (fail) | 182.08 | writeback_room to rr_mask, 2.67 ns logic and 6.54 ns routing |
| 3 | 111.81 | 200.08 | data_way1 RAM output to e_syndrome, 4.82 ns logic and 4.13 ns routing |

The region is 95 columns wide and 33 rows high, so the pipeline spreads along it and its paths get longer than with the bound RAMs. Seeds 1 and 2 missed clk_engine and seed 1 also clk_sram, and seed 3 passed by 0.7 %, so the ooc target keeps ooc_place.py. Figures are from each run's report.json. The RAM output to e_syndrome path (the way select and the syndrome trees behind an unregistered block RAM output) is the one that a lower routing share cannot fix. Only an output register on the data RAMs, which adds a stage to the cache's pipeline, removes it, and that was not tried.
