# Four-port gigabit RDMA NIC on ECP5-85

Production image of a four-port 1000BASE-T RDMA NIC on a Lattice LFE5U-85F (speed grade 8, CABGA381), built with Yosys, nextpnr-ecp5 and ecppack. A storage controller pushes payload and work requests over a ten-lane LVDS host link; each port sends them to its targets in UDP/IPv4 frames of our connect-and-stream transport, holds them in a 32 KB replay buffer until acknowledged, and returns completions stamped with hardware time. Per-target state lives in a 512K×36 NoBL SRAM behind a two-way context cache with SECDED.

The design is described in doc/specification.rst, its ports, registers and packets in doc/interface.rst, the pins in doc/pin_plan.rst, the floorplan in doc/floorplan.rst, the interface timing in doc/io_timing.rst and the review findings in doc/design_review.rst. Records of the runs that decided something are in runs/.

## Test command

    bash .ci/run        # installs what it needs, then make ci

`make ci` lints the RTL, runs every unit testbench, the reference model's self-test, the host model against itself and against the host-link RTL, the top-level smoke cases in Verilator (each checked by the testbench and by the reference model), synthesizes the whole design, packs it with nextpnr and checks the pin file, and runs the planted-bug check. It ends with `N passed, M failed`.

Outside CI:

| Target | What it runs |
|---|---|
| `make tb-long` | every top-level case in tests/cases/ with its reference check |
| `make model` | the two Murphi models (Debian's rumur, C compiled with -O2 -mcx16) |
| `make pnr` | place and route on the committed seed, then the timing summary, hold check, crossing check and placement picture |
| `make pnr-seeds` | the committed seed and three others side by side |
| `make bit` | ecppack |
| `make gate-sim`, `make fourstate`, `make coverage` | smoke cases on the synthesized netlist, the Icarus power-up run, line coverage |
| `make rates` | the full-length rates cases (tests/cases/rates_*.txt), counted at the pins and compared with the specification's budgets in build/rates/rates.md |
| `make release` | all of the above |

The build folder is build/. Stages rebuild when the content of their inputs changes.

## Status

Figures name the run record and the commit that made them.

| Item | State | Figure | Run, commit |
|---|---|---|---|
| `make ci` from a fresh clone with an empty HOME | met | 21 passed, 0 failed in 16 minutes, with place-and-route runs on the same machine | .ci/run, 90eb4a4 |
| Pin file, 164 pins at 2.5 V | met | pin check passes, six damaged copies caught | runs/io-proof.md, b05ada4 |
| I/O cells, PLL and edge clocks on the pins | met on the proof design | every clock on dedicated routing, 0 hold violations | runs/io-proof.md, b05ada4 |
| Every unit at full size, unit tests | met | all unit testbenches pass (ctx 62, hl 26, ini 22, mac 520, tgt 27,619, wq 60, rb 42, reg 65 checks) | tb/unit/*, ce9c2db; MAC 581ff68 (runs/mac-start-rule.md); ctx 2b65094 (runs/ctx-restart-epoch.md); tgt 4da79ae (runs/tgt-unit.md); ctx, hl, rb, tgt 60e76dd; ini 9a5168f |
| Top-level smoke cases with reference model | met | 11 passed, 0 failed, 0 SRAM contention cycles with the DQ enable probed | `make tb-smoke`, 02b1d5e |
| 2 µs latency, idle port, other ports loaded, context missing | met in simulation | 1,804.9 to 1,812.3 ns | runs/tb-long-8.md, 2b65094 |
| Long top-level cases | met | 42 passed, 0 failed (21 cases with their reference checks), 0 SRAM contention cycles with the DQ enable probed | runs/tb-long-8.md, 02b1d5e |
| Murphi models | met | protocol up to 14.5 M states, pipeline 5.1 M states, 15 seeded bugs caught, each run under 5 minutes | runs/model-protocol.md, runs/model-pipeline.md, c854733 |
| Line coverage of the RTL | met | 96.4 % of the RTL's 4,040 lines over the smoke and long cases | runs/coverage-release.md, 201009e |
| Four-state power-up run | met | 110 passed, 0 failed | `bash flow/fourstate.sh`, 2b65094 (runs/fourstate-power-up.md for the method) |
| Gate-level smoke run on the synthesized netlist | met | 13 passed, 0 failed, same check results as the RTL on every smoke case | runs/gate-smoke.md, 2b65094 |
| Units alone out of context, a third faster than their clocks | partly met | see each unit's record; the context cache meets both clocks on seeds 2 to 4 (114.6 to 117.0 MHz against 111 with the restart epoch) and did not finish placing on seed 1 before it, the host link misses clk_htx on one of five seeds (166.1 MHz) and clk_hrx on another (158.4 MHz) | runs/*-ooc.md, runs/hl-area.md, runs/ini-area.md, runs/sram-pad-reset.md; 60e76dd for hl, rb, tgt, 9a5168f for ini, 2b65094 for ctx (runs/ctx-restart-epoch.md) |
| Whole device placed and routed | met, timing missed on clk_engine | 44,126 logic cells (52 %), 32,025 flops, 190 of 208 EBRs, routed by router1 in 1,754 s on seed 1 and on seeds 2 to 4 as well; on seed 1 clk_engine 63.36 MHz against 83.33 MHz, every other clock met (clk_core 135.85, clk_sram 178.48, clk_hrx 126.10, clk_htx 140.73, clk_rx 137.84 to 170.77 MHz) | runs/pnr-full-6.md, `make pnr` on 413c66f |
| Hold, crossings, bitstream of the whole device | met | 0 hold violations on 194,176 endpoints on each of seeds 1 to 4 (worst slack 263 ps), 2,540 crossing endpoints in 26 clock pairs, none over one period of the faster clock on any seed, bitstream packs (seed 1) | runs/pnr-full-6.md, 413c66f |

## Known issues

Missed targets:

- **clk_engine misses its target on the whole device.** The routed design of seed 1 reaches 63.36 MHz against 83.33 MHz (runs/pnr-full-6.md). The worst path runs from the host link receive buffer's block RAM, read without its output register (4.26 ns), through ten LUT levels of the work queues' packet decode to a replay buffer's block table on another port, a path that the work queues' out-of-context run could not time. 1,396 of 158,496 clk_engine endpoints miss, all in the work queues, the replay buffers' free lists and block tables, the registers and the host link, none in the context cache. Every other clock meets its target on seed 1, clk_hrx by 0.9 %. Seeds 2 to 4 route as well, with clk_engine at 58.67 to 63.26 MHz, clk_hrx missed on seed 2 (121.08 MHz) and clk_core on seed 3 (114.32 MHz), so no seed meets every clock yet. The design routes with router1 only: router2 levelled off near 10,400 overused nodes on the same placement (runs/pnr-full-5.md).
- **Out-of-context margins.** The host link meets its three clocks on seeds 1, 3 and 4, misses clk_htx by 0.9 MHz on seed 2 and clk_hrx on seed 5 at 158.4 MHz, through the receive side's control-beat decisions (runs/hl-area.md). The context cache meets 111 and 167 MHz on seeds 2 to 4 by 3.2 to 5.4 % on clk_engine (runs/ctx-restart-epoch.md), and did not finish placing on seed 1 before the restart epoch, which was not run again (runs/sram-pad-reset.md). The replay buffer with the initiator reaches 112.0 MHz on seed 1 (runs/rb-ooc.md).
- **Area targets of this round missed.** The context cache is at 8,402 LUT4-equivalents against the 6,500 aimed at (requirements' estimate 4,500), and the host link at 3,592 against 3,300 (estimate 2,800). What remains in the cache is mostly the line-wide datapath the architecture fixes.
- **Acks queue behind data.** The MAC puts an ack ahead of data only when it takes the request, not once data is already in its 4 KB transmit FIFO, so a loaded round trip can reach 73 µs. The network monitor accepts a timeout resend from a first unacknowledged byte that the initiator saw replaced up to 56.5 µs earlier, a bound that rests on this queueing (runs/tb-long-5.md).

Weaknesses found by reasoning or by the models and reviews (rows of doc/design_review.rst):

- An engine reset of the receiving NIC loses segments that were acknowledged and still staged toward the controller (M7, open).
- With unbounded frame delay, connection numbers can come round and one message fails (M5, open).
- The SRAM load passes the customer's 70 % figure below 95-byte messages, and with the write-through cache an all-hit load of 1-byte messages reaches 100 % (R7, accepted with its arithmetic).
- 0.78 % of wrong SRAM addresses go undetected by SECDED (none with fewer than four wrong bits), and a wrong A[0] is not covered.
- No top-level case puts an SRAM read within 64 ns before a write, so a missing read-to-write idle cycle is caught only by the model checks of tb_models and the context cache's unit test. The top-level contention check catches DQ driven into read data and a missing write-to-read idle cycle (runs/sram-contention-check.md).
- The cache uses 34 EBRs against the architecture's 20, the target engines 7 each against 4, and the design 190 of 208, which leaves 18 for the pause change and any later growth.
- The miss queue has 12 entries on the argument that ten clients never keep more than ten entries live. The unit test checks that bound on its own traffic (at most 5 seen), and nothing in the RTL detects an overflow.
- The SRAM pad registers reset synchronously from pad_reset, and pad_reset and the synchronously reset flops of ctx_sram sample rst_sram, which is asserted asynchronously, so they can go metastable at assertion with about one cycle to settle. A write whose command reaches the pins within two clk_sram edges of the pads going idle meets an undriven bus; the specification says its line is rewritten after the restart, which no test checks (runs/sram-pad-reset.md).
- The context cache alone did not finish placing on seed 1 after the SRAM pad change (the static placer's RAM overlap stayed at 23.5 % for 30 minutes), as once before in runs/ctx-ooc.md. Seeds 2 to 4 place and meet both clocks, by 3.2 % at least with the restart epoch (runs/ctx-restart-epoch.md).
- The host link's shared sequence table (one LUT RAM read for snd and una on alternate cycles) rests on a written argument, not on a model.
- After an engine reset each initiator clears its status RAM for 16 cycles and takes no descriptor or ack meanwhile. Only engine_reset_mid_traffic of the initiator's unit test and the smoke cases exercise that window.
- A target-engine record written early after a frame's last word lands in a slot that the next ACCEPT writes again before the slot can be read. A copy without the guard against it passes every unit check, back-to-back streams with gaps of 0 to 8 cycles included, and runs in lockstep with the design, so the fault is equivalent and the guard is not tested (runs/tgt-unit.md).
- A MAC frame that has started runs dry if its payload source stops for 66 engine cycles or more after word 3, and goes out with TX_ER. The initiator's stream keeps four words queued and no top-level check measures its gaps (runs/mac-start-rule.md).
- A single reordered data frame costs a full retransmit timeout (1 ms by default), because a frame ahead of the expected byte is dropped without a reply.
- Pause frames (IEEE 802.3x) are not built.

Checks not run on this landing: the Murphi models and a release from a clean checkout.

## Tools

Yosys 0.69 (read_slang built in), nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus Verilog 13, Python 3. The ECP5 primitive models used in simulation (sim/ecp5/, sim/ecp5_gate/) are our own. rumur comes from Debian for `make model`.
