# MAC out of context

The MAC (rtl/mac.v, rtl/mac_*.v and the common cells async_fifo, cdc_handshake, reset_sync, sync_bit, ram_sdp, ram_sdp_lut) was synthesized alone and placed and routed out of context. clk_core and rgmii_rxc (the receive clock, clk_rx inside the unit) were constrained to 167 MHz and clk_engine to 111 MHz.

nextpnr refuses IDDRX1F and ODDRX1F in out-of-context mode, because their pads must be top-level ports with I/O buffers:

    ERROR: ODDRX1F 'txd_out[3].txd_ddr' Q output must be connected only to a top level output

For these runs the I/O cells are renamed in the netlist and replaced by fabric flops of the same clock (tb/unit/mac/ooc_io.v). Their own timing belongs to the RGMII interface budget.

The run is `make -C tb/unit/mac ooc`, with `SEED=2` or `SEED=3` for the other seeds. It reads tb/unit/mac/synth.ys (Yosys synth_ecp5 -nowidelut with the stand-ins) and tb/unit/mac/clocks.py (clk_core and rgmii_rxc at 167 MHz, clk_engine at 111 MHz), runs

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --pre-pack tb/unit/mac/clocks.py --json build/mac/ooc/mac.json --sdf build/mac/ooc/mac.sdf

and then the hold check on the SDF. Runs 1 to 10 below used the same commands from an earlier copy of these files in the build folder.

## Closure

The first routed run missed all three clocks. The long paths were single-cycle chains that the byte-serial logic does not need, so each was cut with a register stage.

| Run | Change | clk_core | clk_engine | rgmii_rxc |
|---|---|---|---|---|
| 1 | first version | 101.9 | 96.9 | 129.9 |
| 2 | transmit checksum terms, pair sums and folds registered, receive room compare registered | 116.3 | 106.3 | 131.6 |
| 3 | receive FIFO words formed one cycle after the byte, split sizes the frame in a cycle of its own | 124.4 | 115.6 | 141.8 |
| 4 | receive parser decodes byte positions from a one-hot token and region flags instead of 11-bit compares | 133.4 | 115.9 | 167.4 |
| 5 | start rule moved to the write side as a start token, so the FIFO level is no longer read in clk_core | 165.2 | 105.0 | 152.6 |
| 6 | FCS formed from a registered byte stage, receive FIFO visible count registered, one more verdict stage | 177.6 | 122.7 | 161.8 |
| 7 | field mismatches registered in four groups | 176.7 | 104.5 | 163.3 |
| 8 | two-entry queue between the frame builder and the transmit FIFO, receive length checks decided during the frame | 165.0 | 116.7 | 186.5 |
| 9 | fixes from the unit testbench: reset handling of both FIFOs, start token, guard on the transmit FIFO level | 172.1 | 136.7 | 184.7 |
| 10 | expected value of each checked receive byte chosen one byte ahead | 162.0 | 128.7 | 185.5 |
| 11 | guard on the transmit FIFO level removed once the common FIFO's full flag was corrected | 163.4 | 135.2 | 188.3 |

Figures are post-route MHz from nextpnr. clk_engine was decided in run 5 by the receive FIFO's visible count reaching the EBR read enable, fixed in run 6, and in run 7 by the transmit FIFO's full flag reaching the enables of the 68-bit builder registers (9.57 ns), which run 8 removed.

Run 11 is the design as it stands. clk_engine and rgmii_rxc meet on all three seeds, and every clk_core miss is the same path inside the common async_fifo:

    ERROR: Max frequency for clock   'clk_core': 163.35 MHz (FAIL at 167.00 MHz)
    Info: Max frequency for clock 'clk_engine': 135.24 MHz (PASS at 111.00 MHz)
    Info: Max frequency for clock  'rgmii_rxc': 188.32 MHz (PASS at 167.00 MHz)

The path runs from the read pointer (rd_bin) through the fetch decision (compare with the converted write pointer, output-buffer count) to the clock enable of the transmit FIFO's EBR or of rd_gray, 6.12 ns with 4.03 ns of routing on the default seed. It also decided run 3 (8.04 ns) and several seeds of runs 8 to 10. As an experiment we ran a copy of async_fifo, kept outside the repository, in which the converted write pointer is registered (one more cycle of crossing latency). The unit testbench passes with that copy, and all clocks meet on all three seeds (clk_engine 133.1 to 146.1 MHz and rgmii_rxc 178.6 to 188.7 MHz over both variants). The conversion itself then became the longest clk_core path (seven LUT levels of a serial XOR chain, 5.90 ns on seed 2). Writing each binary bit as the XOR reduction of the Gray bits above it (`^(gray >> i)`) lets synthesis build a tree, and clk_core is then limited by the EBR's own clock-to-output time (4.26 ns of a 5.57 ns path).

| Seed | clk_engine | rgmii_rxc | clk_core, cell as it is | pointer registered | pointer registered, XOR reduction |
|---|---|---|---|---|---|
| default | 135.24 | 188.32 | 163.35 (fails) | 179.57 | 180.12 |
| 2 | 147.73 | 187.62 | 161.34 (fails) | 169.38 | 179.40 |
| 3 | 136.72 | 196.19 | 173.76 | 170.10 | 180.47 |

async_fifo is a shared cell, so the change is left to its owner.

## Window probe

Run 12 followed the change that lets a DATA frame without payload through the receive check and the split. It was made once, on the default seed, with the design as it now stands, which also contains the receive DELAYG cells, the registered pointer conversion in async_fifo and the start token at the 12th entry. So the comparison with run 11 shows where the unit stands and does not isolate the probe change. The build-only DELAYG stand-in in tb/unit/mac/ooc_io.v had to take the DEL_MODE and DEL_VALUE parameters first, because Yosys stopped on the instances in rtl/mac.v:

    ERROR: Module `DELAYG_OOC' referenced in module `mac' in cell `rxd_in[3].rxd_delay' does not have a parameter named 'DEL_MODE'.

| Run | clk_core | clk_engine | rgmii_rxc |
|---|---|---|---|
| 11 | 163.35 | 135.24 | 188.32 |
| 12 | 179.24 | 163.48 | 191.83 |

    Info: Max frequency for clock   'clk_core': 179.24 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock 'clk_engine': 163.48 MHz (PASS at 111.00 MHz)
    Info: Max frequency for clock  'rgmii_rxc': 191.83 MHz (PASS at 167.00 MHz)
    check_hold: 6833 cells, 1268 checked endpoints, 0 hold violations

The rgmii_rxc path is the first UDP checksum fold at the end of the frame (udp_total to udp_once, 5.21 ns). The clk_engine path runs from the receive FIFO's flush state through the split's fetch decision (6.12 ns, 3.95 ns of it routing). Neither touches the opcode rule or the split's return to idle.

## Resources

| Resource | Yosys | nextpnr |
|---|---|---|
| LUT4 | 2,846 | |
| CCU2C | 369 | |
| TRELLIS_DPR16X4 (LUT RAM) | 17 | 17 TRELLIS_RAMW |
| TRELLIS_COMB (all LUT sites) | | 3,900 |
| TRELLIS_FF | 2,865 | 2,865 |
| DP16KD | 4 | 4 |

The four EBRs are the two 4 KB frame FIFOs (512 × 68 bits transmit, 512 × 64 bits receive). The LUT count is above the requirement's estimate of 2,500. We did not cut logic to meet it.

## Hold

nextpnr 0.11 reports setup only. The ooc target checks the SDF of the run with the project's hold checker (flow/check_hold.py), which covers paths within each clock. For run 11 with the default seed:

    check_hold: 6787 cells, 1268 checked endpoints, 0 hold violations
      worst hold slack      469 ps  clock pending_good_TRELLIS_FF_Q_3/CLK  at pending_good_TRELLIS_FF_Q_3/DI

## Crossings

The longest routed path of each clock pair, from reset synchronizers, handshake registers or Gray pointers to their first flop, is well under the 8 ns of the faster clock:

| From | To | Delay |
|---|---|---|
| clk_core | clk_engine | 1.98 ns |
| clk_engine | clk_core | 1.13 ns |
| clk_engine | rgmii_rxc | 2.59 ns |
| rgmii_rxc | clk_engine | 2.14 ns |

## Failed or not checked

- clk_core failed in run 11 on the default seed and on seed 2, in the common async_fifo (see above). Run 12 meets every clock on the default seed, and seeds 2 and 3 were not repeated.
- The IDDRX1F and ODDRX1F cells themselves, which were replaced for these runs.
- Placement next to the other units. The MAC of each port will sit beside its pins in the full design.

## Control queue

Acks and rejects used to enter the transmit FIFO behind any data frames already queued, so an ack could wait 41 µs at a loaded port. Each MAC now has a control queue of its own (68 × 32 in distributed RAM, three acks) that crosses to clk_core with a Gray-coded frame count and read pointer. The sequencer chooses its source at each frame boundary after the gap and sends a waiting control frame first, limited by a credit of 96 data entries, 32 for each control frame sent ahead of ready data. A data request is now taken only when the FIFO has room for a whole frame, so the builder never stalls inside a frame and an ack waits for one data frame at most. The FIFO's full flag is no longer needed and was removed. The bounds that follow are derived in the specification's Budgets section.

The run is `make -C tb/unit/mac ooc SEED=1` and `SEED=2`, side by side. Each seed now writes its own SDF (build/mac/ooc/mac1.sdf, mac2.sdf), because both runs wrote mac.sdf before. The "before" figures are the same targets on the tree without the change.

| Seed | | clk_core (167) | clk_engine (111) | rgmii_rxc (167) | Hold |
|---|---|---|---|---|---|
| 1 | before | 195.08 | 140.57 | 203.00 | 0 violations |
| 1 | after | 188.96 | 138.39 | 215.29 | 0 violations |
| 2 | before | 188.50 | 145.31 | 188.04 | 0 violations |
| 2 | after | 191.09 | 139.41 | 194.67 | 0 violations |

    Info: Max frequency for clock   'clk_core': 191.09 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock 'clk_engine': 139.41 MHz (PASS at 111.00 MHz)
    Info: Max frequency for clock  'rgmii_rxc': 194.67 MHz (PASS at 167.00 MHz)
    check_hold: 5036 cells, 922 checked endpoints, 0 hold violations

The clk_core path on both seeds still starts at the transmit FIFO's EBR output (4.26 ns clock to output). An earlier netlist of this change, which still had the full flag, gave 167.50 MHz on seed 2. Its path ran from the bytes field of the current control entry through the sequencer's source choice and word end into the clock enable of the transmit FIFO's current-entry register (5.97 ns), one LUT level longer than before. That level is still there, so it can decide a later run.

| Resource (Yosys, nextpnr) | Before | After |
|---|---|---|
| LUT4 | 1,451 | 1,612 |
| CCU2C | 258 | 279 |
| TRELLIS_DPR16X4 | 0 | 34 |
| LUT4-equivalents (LUT4 + 2 CCU2C + 4 DPR16X4) | 1,967 | 2,306 |
| TRELLIS_COMB | 2,113 | 2,544 |
| TRELLIS_FF | 2,253 | 2,453 |
| DP16KD | 4 | 4 |

The MAC grows by 339 LUT4-equivalents (17%), most of it the queue RAM and its two 68-bit output registers, and stays below the requirement's estimate of 2,500. No EBR was added.

The longest crossing paths are 2.77 ns (clk_core to clk_engine) and 0.93 ns (clk_engine to clk_core) on seed 1, and 1.74 and 0.97 ns on seed 2, all under 8 ns.

Not checked: seed 3, the full device with the new queue, and the top-level long cases.
