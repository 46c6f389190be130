# Hand-off documents read against the ab22c28 tree

The hand-off documents had last been read against the design at ff4cd5e (runs/release-1.0.md). Since then the initiator's dispatch, the host link receiver, the floorplan and the region repair have changed, and several run records were added. We read each document again against the tree of ab22c28 (whose RTL, constraints and synthesis script equal those of f54229a, so the netlist is that of release 1.2).

## What was read against what

| Document | Read against |
|---|---|
| Pin and bank plan | constraints/pins.lpf, constraints/make_pins.py, constraints/timing.lpf, the Trellis iodb.json of the LFE5U-85F (bank, pair and clock function of every pin), flow/check_pins.py, the ports of rnic_top, the netlist and the placements below |
| Specification, sections Clocks, Resets and Reset distribution | rtl/clock_reset.v, rtl/reset_sync.v, rtl/reset_fanout.v, rtl/rnic_top.v, rtl/hl_core.v, rtl/hl_rx_phy.v, rtl/hl_tx_phy.v, rtl/ctx_sram_io.v, rtl/ctx_cache.v, rtl/async_fifo.v, rtl/cdc_handshake.v, rtl/mac.v, the netlist (EHXPLLL parameters, DCCA, CLKDIVF, ECLKSYNCB, ECLKBRIDGECS, the clocks on DP16KD pins) and the global routing of the four runs below |
| Specification, section Clock crossings | every async_fifo, hl_fifo, mac_rx_fifo, cdc_handshake, sync_bit and reset_sync instance of the RTL and the Gray-coded queues of mac.v |
| Floorplan | constraints/floorplan.py, flow/region_repair.py, flow/check_regions.py, the Trellis tile grid (rows, columns, EBR rows), the region assignment and region repair log of the runs below, and the run records it cites |
| I/O timing budget | rtl/hl_rx_train.v, rtl/hl_tx_phy.v, rtl/mac.v, rtl/ctx_sram.v, rtl/ctx_sram_io.v, rtl/reg_mdio.v, the I/O logic parameters of the packed netlist and the run records it cites |
| Interface specification | rtl/reg_file.v, rtl/regs_cpl.v, rtl/cpl_collect.v, rtl/cpl_errlog.v, rtl/hl_tx_link.v, rtl/hl_rx_link.v, rtl/hl_rx_train.v, rtl/wq_ingress.v, rtl/work_queues.v, rtl/tgt_segment.v, rtl/target_engine.v, rtl/ctx_pipe.v, rtl/reg_mdio.v, the pin file and the specification's section Initiator |

The netlist is /var/cache/rnic/exp/rnic_ab22c28.json (Yosys, synthesized from ab22c28). Four place-and-route runs of it were started for this reading: router1 and router2 on seeds 2 and 3 (r1s2, r1s3, r2s2, r2s3), with the options of the Makefile's rule otherwise. They were stopped while routing, about 35 minutes in, to leave the machine to a release run (router1 of seed 2 at 49,843 arcs left after 1,549 s, seed 3 at 80,130 after 615 s, router2 at iteration 10 to 11), so no routed.json or report.json of this netlist was read. From their logs we read the PLL site, the edge clock promotion, the global clock network of every clock, the region assignment and the region repair. For the sites of the clock cells and the EBRs we placed the same netlist with seed 2 and `--no-route` in the build folder. Its placement checksum (0x6004b54b) equals that of r1s2 and r2s2 before the repair, so it is their placement. A `--pack-only` run gave the I/O logic of every pin.

Before the deadline one routed design became available, seed 3 of the release run of c8d0f59 (the next commit, whose netlist differs only in the initiator's fill-priority rule for an idle port), linked into the r1s2 folder. Router1 took 4,495 s, every clock met (clk_engine 88.14 MHz), and flow/check_regions.py passes on it (72 user-bound cells outside, all DQ pad cells at y = 0). On it the PLL, both ECLKBRIDGECS, ECLKSYNCB and CLKDIVF, the clk_sram DCCA and globals 0 to 8 are on the same sites and networks as in the table below, the cache's 34 EBRs are all inside the region at y = 22, the I/O logic counts are the same, and the EBR rows hold 52, 52, 50 and 36.

    Info: placed PLL 'clocks.pll' at bel 'X125/Y4/EHXPLL_UR'
    Info: Promoted 'host_link.tx_phy.eclk_htx' to bank 2 ECLK0.
    Info: Promoted 'host_link.rx_phy.eclk_hrx' to bank 7 ECLK1.
    Info:     routing clock net $glbnet$clk_engine using global 7
    Info:     routing clock net clk_sram using global 8
    region repair: 44 cells moved (1 by trading places), largest move 25 tiles, 72 user-bound cells outside their region left in place
    check_pins: 142 port bits, 164 pins, banks [0, 1, 2, 3, 6, 7], 0 errors

| Placement figure (seed 2, before the repair) | Value |
|---|---|
| EHXPLLL | X125/Y4/EHXPLL_UR |
| Transmit ECLKBRIDGECS, ECLKSYNCB, CLKDIVF | X126/Y46, BRGECLKSYNC0 and CLKDIV0 at the bridge |
| Receive ECLKBRIDGECS, ECLKSYNCB, CLKDIVF | X0/Y46, BRGECLKSYNC1 and CLKDIV1 at the bridge |
| Globals 0 to 7 | clk_rx[3..0], clk_htx, clk_hrx, clk_core, clk_engine (all four runs) |
| Global 8 | clk_sram through its RTL DCCA at X67/Y0/TDCC3 (all four runs) |
| DP16KD by row | y = 22: 52, y = 46: 52, y = 70: 52, y = 82: 34 |
| Cache DP16KD | 34, all at y = 22, one at x = 13 outside the region (the repair trades it to X17/Y22) |
| I/O logic | 59 SIOLOGIC on the top SRAM pins, 70 IOLOGIC on the side pins (host link, RGMII, A[18:14]), DELAYG of every RXD and RX_CTL at 39 taps |

## Corrections

| Document | Section | Was | Now | Source |
|---|---|---|---|---|
| Interface specification | Registers, RETX_TIMEOUT | The scan stands still for at most 1,716 cycles per expiry found, 218,060 cycles for 127 expiries | 1,738 cycles, 220,854 cycles | Specification, section Initiator: since ed0dddb a found expiry also waits for the 22-cycle frame job of an ack's turn (the bound went from 1,842 to 1,864), and the stand-still gains the same 22 cycles |
| I/O timing budget | SRAM | Every SRAM pad register has a synchronous clear or preset | The address registers (OFS1P3DX) have no reset and follow the command register, which is 0 outside a burst | rtl/ctx_sram_io.v, rtl/ctx_sram.v |
| I/O timing budget | What was run | The clk_sram clocking gave 4,113 to 14,906 violations a case, no run named | 3,861 to 14,906, runs/ctx-ooc.md (section SRAM clock), the 11 of 11 smoke result named as runs/sram-contention-check.md | runs/ctx-ooc.md |
| I/O timing budget | What was run | No top-level case puts a read within 64 ns before a write | long_sram_turnaround puts 80 such reads in its window and fails without the read-to-write idle cycle | runs/sram-read-write.md |
| Floorplan | Regions | The SRAM pad registers match ``cache.``, bound at y = 0 and at x = 0 or 126 for A[18:14] | Only the 36 DQ buffers and their 36 I/O logic cells match (the 72 user-bound cells), all at y = 0. The address and control pad registers sit in I/O logic named after their pins (sram_a[12]$tr_io$IOL) and match no region | Region assignment of r1s2, packed netlist |
| Floorplan | Introduction | 190 of 208 EBRs, every row close to full | Rows y = 22 and 46 full, y = 70 and 82 hold 52 and 34 (seed 2 placement of ab22c28) or 50 and 36 (routed seed 3 of c8d0f59) | Placement above, routed seed 3 of c8d0f59 |
| Floorplan | Region repair and check | Release seeds with cells outside, the full EBR row of seeds 1 and 2, no release or run named | Named as the four seeds of release 1.0 and runs/pnr-regions.md | runs/pnr-regions.md |
| Floorplan | Routing | Regions for the whole host link, work queues and registers routed worse, so only the link layers have regions | The host regions at the pins left more arcs and lowered the clk_htx and clk_core estimates, and with work-queue and register regions added 44,343 arcs were left after 1,758 s. The committed work-queue and register regions lie where those units were placed without one | runs/pnr-full-7.md, runs/pnr-regions.md |
| Floorplan | Routing | Router2 levels off near 10,400 overused nodes | 11,015 overused nodes at iteration 65 of seed 1 with the flop rule. No run record holds 10,400 | runs/pnr-full-5.md |

## Read and found to agree

- Pin and bank plan: every pin, bank, pin count per bank (27, 33, 23, 30, 24, 27, 164 in all), LVDS complement pin, PCLK function (G3 PCLKT7_1, RXC on PCLKT7_0, PCLKT6_0, PCLKT2_0 and PCLKT3_0), A/B pins used by RGMII and the PHY resets, ref_clk on URC_GPLL1T_IN, sram_dq[35] on its complement, the SRAM address mapping of ctx_sram and the return of the address to 0 when idle. The upper-right PLL and the ECLKSYNCB at each bridge match the placement. No change.
- Specification, Clocks: PLL dividers and phases in the netlist (VCO 500 MHz, CLKOP ÷2, CLKOS ÷4, CLKOS2 ÷6, CLKOS3 ÷4 with fine phase 7), the eight clocks on block RAM pins (clk_engine, clk_core, clk_hrx, clk_htx, clk_rx[0..3]) and clk_sram on global 8. No change.
- Specification, Resets and Reset distribution: three-flop synchronizers, the 16-cycle stretch, the 17-cycle clk_htx pulse, the replicas per unit and port, release after 4 cycles in clk_engine and clk_core, 5 in clk_sram (6 at the pads) and 3 in the host link and receive domains, the joint reset of every crossing, the SRAM pad reset from the fourth clk_sram edge. No change.
- Specification, Clock crossings: every crossing instance of the RTL has its row, with the widths and depths given (22, 22, 73, 80 and 6 by 16 at the SRAM side, 64 by 16 and 66 by 1,024 in the host link, 96, 12, 54, 2, 128, 55, 21, 40, 75 and 76-bit handshakes). No change.
- Interface specification: port table, register addresses, access, reset values and fields, SOFT_RESET bits, the response cycles, beat and packet formats with the CRC-8 examples, the RX_SEGMENT, COMPLETION and ERROR_RECORD layouts, credit initial values, error codes, TS_HOLD, the 63-packet limit and the 4,096-cycle replay. No other change.
- I/O timing budget: the training parameters (128 taps, 24 and 64 beats, MIN_EYE 16, deskew to 7 beats), READ_DELAY 5, WRITE_DELAY 2, fine phase 7, both idle cycles, MDC at 17 engine cycles a phase and its 192 and 216 ns, and the 39-tap DELAYG. No other change.

## RTL and constraints

Nothing in the RTL or the constraints was found wrong against the documents. regs_cpl passes rx_present, already in clk_engine, through two more flops before STATUS. This is harmless, and the crossing table lists it among the asynchronous inputs.

## Not checked

- No routed design of ab22c28 was read, only the routed seed 3 of c8d0f59. Its timing report, hold and crossing delays were not checked here. The four runs were stopped before routing finished, so their timing, hold, crossing delays and region check, and a bitstream, are not in this record. The placement figures above come from the seed 2 placement before the repair, and the repair moved one cache and one port EBR on it.
- The board figures of the I/O timing budget and the pin plan (PHY straps and MDIO addresses, trace mismatches, flight times, the controller's termination and capture) are assumed and cannot be checked here. The device figures not found in the data sheet stay marked as not checked.
- In the interface's table of meeting requests, only the RETX_TIMEOUT bound and the figures above were worked again. The other rows (block reuse from the fourth cycle, the 17 held ACKs, the stamp lag, the miss-queue flags) were read against the RTL but not derived again cycle by cycle.
- The order of error records 4 and 7 after a board reset, and the SRAM-side reset timing, were read from the RTL and not simulated in this reading.
- c8d0f59, on main after this tree, gives a SEND fill priority only after reset or 512 idle cycles. The documents were not read against it.
- The specification outside its sections Clocks, Resets, Reset distribution and Clock crossings, the design review and the README were not read. The design review's row that states RETX_TIMEOUT + 1,864 agrees with the specification.
