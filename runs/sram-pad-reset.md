# SRAM control setup violation in long_resets

long_resets failed one testbench check, `FAIL sram: control setup violation` at 784.597 us, during `soft_reset 0x2`, which resets the clk_sram domain alone in mid-traffic. Every other check of the case and the reference model passed.

## Cause

The SRAM pad registers in ctx_sram_io were OFS1P3BX and OFS1P3DX, preset or cleared asynchronously by rst_sram. rst_sram is asserted asynchronously by its reset synchronizer, from the stretched soft request, which is a clk_engine flop. A debug copy of ctx_sram_io printed the time of each rst change against the last clk_sram edge, and the SRAM controls around the failure:

    DEBUG rst=1 at 784596.000 ns, 6.250 ns after the last clk_sram edge
    DEBUG ce_n=1 we_n=1 bw_n=1111 at 784596.000 ns, 6.250 after clk
               784597000 FAIL sram: control setup violation

BW# went from 0000 to 1111 at the moment of the reset, 6.25 ns after a clk_sram edge. That is where sram_clk rises at our pins, so with the testbench's 1.0 ns on sram_clk the SRAM saw BW# change 1.0 ns before its edge, against 1.4 ns of setup. From the PLL settings, clk_engine edges fall either 6.25 or 2.25 ns after a clk_sram edge, and only the first kind leaves less than the setup time (the second leaves 5.0 ns), so the case passed or failed by which engine edge the request met. On a board the change can fall anywhere in the cycle, and CE# and WE# would have moved the same way during a burst.

## Fix

The pad registers now use the synchronous clear and preset cells (OFS1P3IX, OFS1P3JX, and IFS1P3IX for the DQ capture register, because every register of one IOLOGIC shares its reset mode). They take pad_reset, a copy of rst registered on clk_sram, so the reset reaches the pads as an ordinary timed path and the pins move only on clk_sram edges. pad_reset releases one edge after rst, while the command registers of ctx_sram still hold their reset values, so no command is lost. New behavioural models of the three cells are in sim/ecp5 with seven checks in tb_ecp5.

## Results

| Run | Before | After |
|---|---|---|
| long_resets, tb_top (before on the debug copy) | 39 passed, 1 failed | 40 passed, 0 failed |
| long_resets, reference model | 13 passed, 0 failed | 13 passed, 0 failed |
| SRAM setup or hold violations in long_resets | 1 | 0 |

With the change, `make -C tb smoke` ended 11 passed, 0 failed, tb/unit/ctx 45 passed, 0 failed, tb_ecp5 28 passed, 0 failed in both simulators, the four-state run 110 passed, 0 failed with no SRAM model timing message, and the lint reported no warning.

Each of the seven new tb_ecp5 checks failed at least once, in Verilator and in Icarus, on six wrong copies of the new models (asynchronous clear, clock enable over preset or clear, clock enable ignored, D ignored, preset as an output gate).

`make synth` and `make pack` of the whole design:

| Figure | Before | After |
|---|---|---|
| LUT4 | 30,628 | 30,523 |
| CCU2C | 3,006 | 3,006 |
| TRELLIS_DPR16X4 | 903 | 903 |
| TRELLIS_FF | 32,094 | 32,094 |
| DP16KD | 190 | 190 |
| Flip-flops packed into I/O logic | 135 | 135 |

The flip-flop count is unchanged because synthesis merged pad_reset with ctx_sram's cmd_oe_n register, which holds the same value. The 135 packed flip-flops are exactly the SRAM pad registers (36 × 3 for DQ, 19 address, 8 control). In the packed netlist the 36 DQ cells and the eight control cells have SRMODE LSR_OVER_CE, and the address cells stay ASYNC with a constant LSR. The change adds no logic, and we did not trace where the 105 LUT4 went.

A small design of ctx_sram_io on the SRAM pins, placed and routed alone with ref_clk at 167 MHz, packed all 64 pad cells into IOLOGIC and SIOLOGIC sites (44 of them with SRMODE LSR_OVER_CE), reached 226.3 MHz against 207.0 MHz with the asynchronous cells, and ecppack accepted it. That design was not kept.

The context cache alone out of context (`make -C tb/unit/ctx ooc`, pads in the fabric, clk_engine at 111 MHz and clk_sram at 167 MHz), in MHz:

| Seed | clk_engine before | clk_engine after | clk_sram before | clk_sram after |
|---|---|---|---|---|
| 1 | 117.04 | not placed | 212.90 | not placed |
| 2 | 114.65 | 112.04 | 201.45 | 207.94 |
| 3 | 112.36 | 112.83 | 200.48 | 213.22 |
| 4 | 115.09 | 111.92 | 178.44 | 197.51 |

Seed 1 of the new netlist did not finish placing. The static placer held RAM overlap at 23.5% for 30 minutes, and the run was stopped. The same stall is recorded for an earlier cache netlist, and the netlist before this change placed on seed 1 in 84 s. The fabric copy of the pads is the only part of this netlist that changed, so we take it for the placer's sensitivity to the netlist, but that is not shown. Seeds 2 to 4 meet both clocks, seed 4 by 0.8% on clk_engine. The out-of-context netlist has 7,386 LUT4 and 6,213 flip-flops against 7,437 and 6,212, with 216 CCU2C, 87 TRELLIS_DPR16X4 and 34 DP16KD in both.

## Not checked

- Every clk_sram register that ctx_sram resets synchronously still samples the asynchronously asserted rst_sram, and so does pad_reset. Their outputs change only on clock edges, but each can go metastable when the assertion lands in its setup window. pad_reset has one clock period, less its route to the pads, to settle.
- The other long cases, the gate-level smoke run and place and route of the whole device were not run with this change.
- We did not check that nextpnr times the path from pad_reset to the IOLOGIC LSR inputs. The small design met 167 MHz on its worst path, which was elsewhere.
