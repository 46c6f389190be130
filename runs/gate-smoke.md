# Gate-level smoke run

The smoke cases of the top-level testbench are run on the synthesized netlist in Verilator. The netlist is written by `write_verilog -noattr` after `synth_ecp5 -nowidelut -top rnic_top` on a copy of rtl/, and the fabric cells are simulated with our own models in sim/ecp5_gate/. The I/O primitives and the PLL use the behavioural models in sim/ecp5/.

    flow/gate_sim.sh

The script builds in build/release_sims/gate/. It stops when step 1 or 2 fails, and otherwise runs every case:

1. The common RAM and FIFO cells are synthesized alone and compared with their behavioural RTL under random traffic (sim/ecp5_gate/tb_gate_cells.sv).
2. rnic_top is synthesized with SCRUB_CONTEXTS set to the testbench's value (256). Every cell type in the netlist must have a model, and every parameter value must be one that step 1 covered.
3. tb_top is built on the netlist, and each smoke case is run on it and on the RTL of the same copy. A case passes when the testbench ends with no failed check, and the two runs must give the same list of check results.

## Cells in the netlist

| Cell | Instances | Modes used |
|---|---|---|
| LUT4 | 47,586 | |
| TRELLIS_FF | 41,421 | CE, inverted CE and no CE; asynchronous and synchronous (LSR over CE) reset; reset and set values |
| CCU2C | 3,555 | INJECT1 "NO" on both halves |
| TRELLIS_DPR16X4 | 1,515 | WCK, WRE, undefined INITVAL |
| DP16KD | 64 | x36 pseudo dual port, port A writes with ADA[3:0] as lane enables, port B reads |
| DP16KD | 64 | x4 on both ports, READBEFOREWRITE |
| DP16KD | 28 | x18 on both ports, READBEFOREWRITE |
| DP16KD | 6 | x9 on both ports, READBEFOREWRITE |
| DP16KD | 1 | x1 on both ports, READBEFOREWRITE |
| TRELLIS_IO | 36 | BIDIR (sram_dq) |
| $_TBUF_ | 2 | mdio pads |

Every DP16KD has REGMODE "NOREG", CSDECODE "0b000" with its chip selects tied low, RESETMODE "ASYNC" with RST tied low, and INITVAL all zero. No PDPW16KD, MULT18X18D or FD1S3-style flop appears with Yosys 0.69, so none has a model yet, and step 2 fails if one turns up.

## Cell model check

| Unit | Netlist RAM mode | Result |
|---|---|---|
| ram_sdp 72×512 | DP16KD x36 ×2 | 13,406 reads, 0 differ |
| ram_sdp 18×1024 | DP16KD x18 | 13,232 reads, 0 differ |
| ram_sdp 9×2048 | DP16KD x9 | 13,451 reads, 0 differ |
| ram_sdp 8×4096 | DP16KD x4 ×2 | 13,441 reads, 0 differ |
| ram_sdp 1×16384 | DP16KD x1 | 13,435 reads, 0 differ |
| ram_sdp_lut 8×128 | TRELLIS_DPR16X4 ×16 | 20,013 reads, 0 differ |
| async_fifo 20×1024 | DP16KD x18 ×2, CCU2C | 14,065 words, 0 differ |
| async_fifo 20×16 | TRELLIS_DPR16X4 ×5, CCU2C | 13,998 words, 0 differ |

Reads are steered into a window of eight addresses three times out of four, so most reads meet a write of the same or the previous cycle. The FIFO comparison covers ready, valid, both levels and the head word on every cycle, and includes a read-side reset in mid-traffic.

The check was seen to fail on two planted model faults, each in a copy of sim/ecp5_gate/:

| Planted fault | Result |
|---|---|
| x36 read halves swapped (DOA and DOB) | ram_sdp 72×512: 12,912 of 13,406 reads differ |
| CCU2C carry mux inverted | both FIFOs fail, 64,298 and 69,402 differences |

The first one also settles which half of the x36 word appears on DOA, which the model would otherwise have had to assume.

The netlist cell check was seen to fail on a copy of the 20×1024 FIFO netlist with REGMODE_B set to "OUTREG" and the LUT4 cells renamed LUT5 (two FAIL lines, exit 1). The comparison of check results was seen to fail when given the RTL logs of two different cases (smoke_sizes against smoke_registers).

## Result

We made three runs on the working tree, the first by hand and the other two with the script, each on a fresh copy of rtl/. The last one, on a netlist of 94,863 cells, is shown here. The script ends with 9 passed and 4 failed. The four failures are the smoke cases themselves, and each fails on the same single check on the netlist and on the RTL.

    FAIL smoke_sizes on the netlist (19 passed, 1 failed, exit 0, 56 s, log .../gate/logs/smoke_sizes.log)
    20 checks, 1 failing in both
    PASS smoke_sizes gives the same check results on the netlist and the RTL
    9 passed, 4 failed

| Case | Netlist | RTL | Netlist run time | RTL run time |
|---|---|---|---|---|
| smoke_faults | 19 passed, 1 failed | 19 passed, 1 failed | 62 s | 5 s |
| smoke_latency | 27 passed, 1 failed | 27 passed, 1 failed | 147 s | 13 s |
| smoke_registers | 32 passed, 1 failed | 32 passed, 1 failed | 101 s | 8 s |
| smoke_sizes | 19 passed, 1 failed | 19 passed, 1 failed | 56 s | 4 s |

The failing check is "SRAM setup or hold violated". It fails on the RTL as well, so the gate-level smoke run cannot pass until it passes there. Everything else agrees exactly. The three latency probes of smoke_latency measure 1,829.1, 1,836.5 and 1,836.0 ns on both, and every case ends at the same simulated time on both.

The only difference seen is one more SRAM hold report on the netlist in every case (4,019 against 4,018 in smoke_faults). A short run with the SRAM pins printed shows where it comes from. At 284 ns, while clk_sram is still in reset, sram_a changes from 00000 to 00001 on the netlist in the same time step as the first sram_clk edge, and on the RTL it stays at 0. sram_a is driven from registers without reset (see the four-state run), so its value before the first SRAM burst depends on the power-up state, and flops of the netlist start at their set or reset value while those of the RTL start at 0.

The second run gave the same picture on an older netlist (1,806.5 to 1,813.9 ns for the latency probes). The first, manual run differed on smoke_latency only because the case file gained two latency probes between its RTL and netlist runs.

## Build time

The first build with Verilator's default -Os was stopped after one of its three compile units had run for more than 15 minutes. The netlist's register updates come out as seven C++ functions of 1.4 to 2 MB each, and -Os is very slow on them. At -O0 they compile in about a minute, so the script builds the gate testbench at -O0. The whole build then took 194 s, of which 142 s were Verilator's own conversion and 32 s the C++ compile on two threads. The netlist runs at about 6.7 µs of simulated time per second, 12 times slower than the RTL.

## Not checked

- The netlist is simulated with zero delay, so it says nothing about timing. Routed timing is judged by nextpnr.
- The gate netlist has SCRUB_CONTEXTS 256, as the testbench uses, not the release value 65536. Only the scrub loop bound differs.
- Modes that the netlist does not use (x2, mixed port widths, OUTREG, WRITETHROUGH and NORMAL on a dual-port RAM, CSDECODE other than 0b000, inverted pins) are modelled but not checked, and step 2 refuses them.
- Flops start at their set or reset value as after configuration, while the RTL starts at 0 in Verilator. Only the extra SRAM hold report above depends on the difference.

## Rerun after the SRAM clock fix

`JOBS=3 bash flow/gate_sim.sh` on a fresh clone of commit ce9c2db passed every step:

    PASS smoke_latency on the netlist (28 passed, 0 failed, 166 s)
    PASS smoke_registers on the netlist (33 passed, 0 failed, 114 s)
    13 passed, 0 failed

| Run | Commit | Result |
|---|---|---|
| First run | e67d7d4 | 9 passed, 4 failed (SRAM hold on every smoke case, in RTL and netlist alike) |
| After the forwarded SRAM clock and the later fixes | ce9c2db | 13 passed, 0 failed, every case with the same check results on the netlist and the RTL |
| After the area changes and the cache's restart epoch, on the working tree | 2b65094 | 13 passed, 0 failed, 66,990 netlist cells with checked models, every case with the same check results on the netlist and the RTL |

On 2b65094 (`JOBS=4 bash flow/gate_sim.sh` on the working tree) the smoke cases took 200 s (smoke_faults), 505 s (smoke_latency), 374 s (smoke_registers) and 220 s (smoke_sizes) on the netlist with other runs on the machine, and the latency probes measured 1,804.9, 1,812.3 and 1,811.8 ns on both.

## hl_fifo in the cell model check

Step 1 now also covers hl_fifo at the two sizes that hl_core uses. The receive buffer (66×1024, clk_hrx to clk_engine) keeps its head in the read register of four DP16KD x18, and the transmit crossing (64×16, clk_engine to clk_htx) keeps it in flops behind 16 TRELLIS_DPR16X4. Both netlists use only cell modes that the other units already cover.

The testbench runs each FIFO on the design's clocks. clk_engine (83.33 MHz) and clk_htx (125 MHz) come from one PLL, and clk_hrx is a forwarded 125 MHz clock, taken 0.075 % slow. Traffic alternates between filling and draining. Each FIFO gets twelve resets in mid-traffic. They are asserted at a random time while words are held (1 to 934 in this run), go through reset_sync and are released on the side's own clock, and they cycle through the read side alone, the write side alone and both together. hl_core resets the engine side alone (soft reset) but the link side only with the board, so one kind in three is more than the design applies. After every reset both sides offer a transfer until one is taken. wr_ready, wr_level, rd_valid and rd_data are compared at every edge of their clock and again 1 ns later, rd_data also while rd_valid is low.

    PASS hl_fifo 66x1024: 6617 words, 0 differences, 12 resets, full for 1585 cycles
    PASS hl_fifo 64x16: 5336 words, 0 differences, 12 resets, full for 3997 cycles
    PASS cell models agree with the behavioural units (10 passed, 0 failed)

| Unit | Netlist | Cycles compared (write, read) | Result |
|---|---|---|---|
| hl_fifo 66×1024 | DP16KD x18 ×4, CCU2C ×18, TRELLIS_FF ×104, LUT4 ×48 | 25,011 and 16,686 | 6,617 words, 0 differ, full for 1,585 cycles |
| hl_fifo 64×16 | TRELLIS_DPR16X4 ×16, CCU2C ×9, TRELLIS_FF ×114, LUT4 ×24 | 16,686 and 25,029 | 5,336 words, 0 differ, full for 3,997 cycles |

An instrumented copy of the testbench, which gives the same counts, showed that each of the 13 reset releases per FIFO (power-up included) was followed by a push and a pop in the first cycle that the FIFO could take them, and that no reset was asserted on a clock edge. The new lines change the order of the random numbers, so the counts of the other lines differ a little from the table above (13,292 to 13,406 reads, 14,087 and 14,126 words), all with 0 differences.

The check was seen to fail on five planted faults, each in a throwaway copy:

| Planted fault | Copy of | Result |
|---|---|---|
| LSR of the three wr_peer_sync flops tied low, so a read-side reset does not reach the write side | 66×1024 netlist | hl_fifo 66×1024: 30,927 differences |
| The same three flops with SRMODE "LSR_OVER_CE" | 66×1024 netlist | hl_fifo 66×1024: 4 differences, one for each reset of the read side alone |
| Write data bits 3 and 2 swapped on one TRELLIS_DPR16X4 | 64×16 netlist | hl_fifo 64×16: 25,009 differences |
| DP16KD port B loads its read register while CEB is low | sim/ecp5_gate/ | hl_fifo 66×1024: 20,081 differences, every other line passes |
| TRELLIS_FF asynchronous reset acting only at the clock edge | sim/ecp5_gate/ | hl_fifo 157 and 103, async_fifo 2 and 2 differences |

The synchronous reset is seen only at the edge. Compared 1 ns after each edge alone, that netlist passes with 0 differences. Its write side still shows wr_ready at the first edge after the assertion, so a word offered there is taken and then lost in the reset, and only the comparison at the edge sees it. The CEB fault is seen by hl_fifo alone, because it is the only unit that holds a word in the DP16KD read register across cycles. The ram_sdp lines compare only in the cycle after a read, and async_fifo copies the word out in the cycle after its fetch. Run through a copy of the script, the CEB fault ends with "FAIL cell models agree with the behavioural units (9 passed, 1 failed)" and exit 1.

| Run | hl_fifo in step 1 | Step 1 |
|---|---|---|
| 2b65094 | not checked | 8 lines, 0 differences |
| Working tree on 29697cf | 66×1024 and 64×16 | 10 lines, 0 differences |

We ran step 1 alone first, from a copy of flow/gate_sim.sh cut after the cell model check, and then the whole script (`JOBS=4 bash flow/gate_sim.sh` on the working tree of 7b7ebc9), which ended 13 passed, 0 failed, with every smoke case giving the same check results on the netlist and the RTL.
