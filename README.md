# Four-port gigabit RDMA NIC on ECP5-85

Production image of a four-port 1000BASE-T RDMA NIC on a Lattice LFE5U-85F (speed grade 8, CABGA381), built with Yosys, nextpnr-ecp5 and ecppack. A storage controller pushes payload and work requests over a ten-lane LVDS host link; each port sends them to its targets in UDP/IPv4 frames of our connect-and-stream transport, holds them in a 32 KB replay buffer until acknowledged, and returns completions stamped with hardware time. Per-target state lives in a 512K×36 NoBL SRAM behind a two-way context cache with SECDED.

The design is described in doc/specification.rst, its ports, registers and packets in doc/interface.rst, the pins in doc/pin_plan.rst, the floorplan in doc/floorplan.rst, the interface timing in doc/io_timing.rst and the review findings in doc/design_review.rst. Records of the runs that decided something are in runs/.

## Test command

    bash .ci/run        # installs what it needs, then make ci

`make ci` lints the RTL, runs every unit testbench, the reference model's self-test, the host model against itself and against the host-link RTL, the top-level smoke cases in Verilator (each checked by the testbench and by the reference model), synthesizes the whole design, packs it with nextpnr and checks the pin file, runs the self-tests of the routed-design check, the region check and the release gate, and runs the planted-bug check. It ends with `N passed, M failed`.

Outside CI:

| Target | What it runs |
|---|---|
| `make tb-long` | every top-level case in tests/cases/ except the rates cases, with its reference check, four at a time (`JOBS=n` to change) |
| `make rates` | the full-length rates cases (tests/cases/rates_*.txt), counted at the pins and compared with the specification's budgets in build/rates/rates.md |
| `make model` | the two Murphi models (Debian's rumur, C compiled with -O2 -mcx16) |
| `make pnr` | place and route on the committed seed with the region repair before routing, then the routed check, timing summary, hold check, crossing check, region check and placement picture |
| `make pnr-seeds` | the committed seed and the first three others side by side, then the release gate, which fails unless the committed seed and at least one other pass every check |
| `make bit` | ecppack on the committed seed |
| `make gate-sim`, `make fourstate`, `make coverage` | smoke cases on the synthesized netlist, the Icarus power-up run, line coverage |
| `make -C tb/unit/ini probe-descriptor-wait` | a descriptor offered while acks stream in, back to back and at wire spacing; it fails while acks that free several blocks each can hold the descriptor (runs/ini-descriptor-wait-probe.md) |
| `make release` | all of the above, with the seeds beside CI and the simulations, ending with `N passed, M failed`; it needs Debian's rumur and took 73.5 and 78.8 minutes on a2989d8 and efbcd31 (runs/release-a2989d8.md, runs/release-efbcd31.md), but 293.5 minutes on c8d0f59 with the register region from y = 4, where router1 stalled on one seed (runs/release-1.3.md) |

The build folder is build/. Stages rebuild when the content of their inputs changes.

## Status

Figures name the run record and the commit that made them.

Release 1.1 is commit fa91023. `make release` ran on it from a fresh clone with build/ empty and an empty HOME and ended `13 passed, 0 failed` in 140 minutes (runs/release-1.1.md). It holds the fixes made after release 1.0 (4e4b99d, runs/release-1.0.md): the host link's duplicate test, the initiator's turn between timer expiries and acks, the target lookup in a full in-flight table, the region repair and region check of the floorplan, and the SRAM counter and figures of the rates cases. The last release run is that of a2989d8 (runs/release-a2989d8.md), from a fresh clone with build/ empty and an empty HOME. It ended `12 passed, 1 failed` in 73.5 minutes. Every step passed except rates, which misses on the third latency probe (2,005.1 ns against 2 µs). The release gate passed: the committed seed 2 and seed 3 meet every clock, hold, crossing and region check, and the bitstream was packed from seed 2. Seeds 1 and 4 miss clk_rx[2] and clk_core on port 2's MAC. No ECO or metal-level patch was made after the mends of efbcd31, and the design was synthesized, placed and routed in full. The tree after fa91023 changes the RTL, floorplan and flow:

- efbcd31 mends seven defects seen at the pins or found by the new host-link testbench (runs/fresh-start-window-defects.md). No packet starts in a cycle that leaves RUN, so nothing prepared before a fresh start goes out after it. Idle grants are formed only in RUN, so none from before a fresh start leaves. RUN is entered only once the ready decision has caught up with the peer's last RDY sequence. A REPLAY sets the window to FIRST_WINDOW, and no probe carries payload. An ACK of a target without an in-flight entry updates the context's window. The scrub counts a context as corrected only if it was not uncorrectable, and the writeback-half-full level is registered before its synchronizer. Every mend has a case that fails on 1071139 and passes on efbcd31, and CI gained a structural check that every synchronizer takes its input straight from a flip-flop. `make release` on efbcd31 ended `11 passed, 2 failed` in 78.8 minutes (runs/release-efbcd31.md): every simulation step passed but rates (the third latency probe), all four seeds routed in 2,483 to 3,071 s, seeds 2 and 3 met every check, and the gate failed because the committed seed 1 missed clk_rx[2] and seed 4 clk_core, both on port 2's MAC. The committed seed is 2 since a2989d8, whose netlist is that of efbcd31. The figures below that name commits before efbcd31 come from the RTL before these mends.
- The specification and interface state the scrub's write-back of an uncorrectable context, the ack carried between an engine reset's clear and the fresh RDY, the frames an engine reset cuts, what each port counter counts, the word number of error record 1, the TIME_SET window (5 engine cycles), the ACK window of the no-room row, the packet types the NIC drops and the CTX_CMD decode.
- The initiator keeps its window test in a register, which takes the test off the path into the sendable rows, and gives a ready frame its turn after an ack or reject job, so acks arriving back to back cannot hold a resend back. While an ack waits for that frame, no descriptor and no expiry out of turn goes ahead of it, and the resend window of the network monitor and the reference model grew from 58.3 to 67.9 µs by that wait (specification, section Budgets).
- The host link receiver keeps the expected sequence at 0 when a fresh RDY falls in the gap beat after a good trailer.
- The floorplan has regions for the host link's link layers, the work queues and the registers beside the cache and port regions.
- CI runs its checks side by side (runs/ci-parallel.md), and new cases cover a stray ack's lookup time, stale connection numbers, frames and acks in turn, an SRAM read just before a write at the top level and the rate counter's turnarounds.
- A SEND asks for fill priority only when its port has been idle for 512 engine cycles or has just left reset, so the loaded ports' SENDs no longer share the priority with an idle port's (runs/idle-port-priority.md). It does not change the latency probes.
- After the release run of c8d0f59, the register region starts at y = 36, below the cache region, instead of y = 4. On the netlist of c8d0f59 all four seeds then route in 3,268 to 5,171 s and meet every clock, hold, crossing and region check, and the release gate passes on them (runs/floorplan-registers.md). The release runs of efbcd31 and a2989d8 use it.

Two release runs on the way there were stopped (runs/release-1.2-first.md). On d3fdf9e the region self-test had no cell for the new regions. On 78505e4 long_resets failed on a resend 67.8 µs after its ack, which the dispatch of ed0dddb fixed, and the third latency probe took 2,005.1 ns. The run on f54229a finished seeds 1 and 4 only (runs/release-1.2.md).

| Item | State | Figure | Run, commit |
|---|---|---|---|
| `make ci` from a fresh clone with an empty HOME | met | 25 passed, 0 failed through .ci/run in 6 minutes 2 seconds on e6370ab; 25 passed, 0 failed in 405 s inside the release run of a2989d8 and in 6 minutes 28 seconds on efbcd31 (`make ci` in the working tree, not a fresh clone); 23 passed, 0 failed through .ci/run in 5 minutes 40 seconds on 5ff9416 and 4 minutes 27 seconds on c9bf496; 23 passed, 0 failed in 389 s inside the release run of c8d0f59 | .ci/run, e6370ab; runs/release-a2989d8.md, a2989d8; runs/fresh-start-window-defects.md, efbcd31; .ci/run, 5ff9416 and c9bf496; runs/release-1.3.md, c8d0f59; runs/ci-parallel.md |
| Pin file, 164 pins at 2.5 V | met | pin check passes, six damaged copies caught | runs/io-proof.md, b05ada4 |
| I/O cells, PLL and edge clocks on the pins | met on the proof design | every clock on dedicated routing, 0 hold violations | runs/io-proof.md, b05ada4 |
| Unit tests | met | on efbcd31: ctx 83, hl 27, 30, 12 and 14 (fresh restarts), ini 45, reg 72 checks, 0 failed, each new case failing on 1071139 (runs/fresh-start-window-defects.md); before: common 9, ctx 65, hl 27 and 30, ini 31, mac 954, rb 44, reg 71, tgt 30,084, wq 60 checks, 0 failed; ini 35 with the lookup-time, stale-connection and frame-turn cases, ini 39 with the idle-port cases (runs/idle-port-priority.md, e26b761), hl 27, 30 and 12 with the fresh-gap probe | release CI, fa91023; runs/ini-unit-gaps.md, 65215a8; runs/hl-fresh-gap-probe.md, f54229a |
| Top-level smoke cases with reference model | met | 11 passed, 0 failed (in CI of the release runs of a2989d8 and c8d0f59) | `make tb-smoke` in the CI of runs/release-a2989d8.md, a2989d8, and of runs/release-1.3.md, c8d0f59 |
| Long top-level cases | met | 49 passed, 0 failed (23 cases with their reference checks and the model checks) on a2989d8, efbcd31, c8d0f59 and f54229a, 47 passed, 0 failed on fa91023; 47 passed, 2 failed on 78505e4 (long_resets), which passes since ed0dddb; long_sram_turnaround puts 80 SRAM reads within 64 ns before a write and fails without the read-to-write idle cycle | runs/release-a2989d8.md, a2989d8; runs/release-efbcd31.md, efbcd31; runs/release-1.3.md, c8d0f59; runs/release-1.2.md, f54229a; runs/release-1.1.md, fa91023; runs/release-1.2-first.md; runs/sram-read-write.md, c817c15 |
| Delivery across a receiver reset (review row M7) | closed | model_target_reset_staged and model_target_reset_retry fail on b51db13 and pass with held acks | runs/tb-long-9.md, bc93707 |
| Rates, case 1 (256-byte messages, four ports both ways, hit and all-miss) | met | the same figures on a2989d8, efbcd31 and c8d0f59: 286.7 k frames/s and 0.587 Gb/s each way per port, 3.44 M context operations/s, host link 57 % and 69 %, largest ack round trip 11.6 and 14.0 µs against 42 µs, 0 retransmits, miss queue at most 4 of 12; all-miss SRAM 45.4 % of cycles in commands and turnarounds against 49.5 % and 52.6 % busy at the pins against 55.0 %, turnarounds of the counter equal to those at the pins | runs/release-a2989d8.md, a2989d8; runs/release-efbcd31.md, efbcd31; runs/release-1.3.md, c8d0f59; runs/release-1.2.md, f54229a; runs/rates-3.md, 9a5e8e6 |
| Rates, cases 2 and 3 (16 KB messages) | met | the same figures on a2989d8, efbcd31 and c8d0f59: 0.933 Gb/s a port sending and receiving against 0.933 (the most a 16 KB message allows, 0.934 with every frame full), no short frame inside a message, host link 80 % and 91 % | runs/release-a2989d8.md, a2989d8; runs/release-efbcd31.md, efbcd31; runs/rates-2.md, a0dabc6; runs/release-1.3.md, c8d0f59; runs/release-1.2.md, f54229a |
| 2 µs latency, idle port, other ports loaded | missed by one probe | 1,828.3, 1,836.7 and 2,005.1 ns on a2989d8, efbcd31, c8d0f59, 7eb80a8, f54229a and 78505e4; 1,828.3, 1,852.7 and 1,957.2 ns on fa91023 | runs/release-a2989d8.md, a2989d8; runs/release-efbcd31.md, efbcd31; runs/release-1.3.md, c8d0f59; runs/idle-port-priority.md, 7eb80a8; runs/release-1.2.md, f54229a; runs/release-1.1.md, fa91023 |
| Murphi models | met | largest run 4,729,308 states in 96.62 s on a2989d8 and 126.21 s on efbcd31; five protocol runs with held acks (up to 4.7 M states) and three pipeline runs, 0.06 to 156.13 s each on fa91023 up to 170 s on f54229a and up to 96.86 s on c8d0f59; 15 seeded bugs caught | runs/release-a2989d8.md, a2989d8; runs/release-efbcd31.md, efbcd31; runs/release-1.3.md, c8d0f59; runs/release-1.2.md, f54229a; runs/release-1.1.md, fa91023; runs/model-protocol.md, runs/model-pipeline.md; seeded bugs on 1c093c4 and fa70a6d |
| Line coverage of the RTL | met | 96.4 % of the RTL's lines over the smoke and long cases on a2989d8 and efbcd31, 96.3 % on c8d0f59 | runs/release-a2989d8.md, a2989d8; runs/release-efbcd31.md, efbcd31; runs/release-1.3.md, c8d0f59 |
| Four-state power-up run | met | 110 passed, 0 failed on a2989d8 and efbcd31; pass on c8d0f59 | runs/release-a2989d8.md, a2989d8; runs/release-efbcd31.md; runs/release-1.3.md, c8d0f59 |
| Gate-level smoke run on the synthesized netlist | met | 13 passed, 0 failed on a2989d8 and efbcd31 and before on c8d0f59, every smoke case with the same check results as the RTL | runs/release-a2989d8.md, a2989d8; runs/release-efbcd31.md, efbcd31; runs/release-1.3.md, c8d0f59 |
| Units alone out of context, a third faster than their clocks | partly met | work queues 152.14 to 159.26 MHz, registers 125.96 to 128.45, replay buffer 152.28 to 161.58, initiator alone 135.21 to 143.99 MHz on seeds 1 to 4 of efbcd31 (134.55 to 144.22 before on seeds 1 to 5) and with the replay buffer 136.11 and 131.54 on seeds 1 and 2, target engine with its held-ack queue 151.31 to 162.87, MAC all three clocks on three seeds, host link all three clocks on five seeds (clk_hrx 172.35 to 186.01, clk_htx 168.32 to 185.84); the context cache 116.55 to 118.19 MHz on seeds 1 to 5 with its data RAMs bound (below), 117.62 and 117.08 MHz on seeds 1 and 2 of efbcd31 | runs/wq-ooc.md, runs/reg-ooc.md, runs/rb-ooc.md, runs/tgt-ooc.md, runs/mac-ooc.md, runs/hl-ooc.md, runs/ini-ooc.md (ed0dddb), runs/ctx-ooc.md; runs/fresh-start-window-defects.md, efbcd31 |
| Whole device placed and routed, every clock | met on the committed seed 2 and on seed 3 of a2989d8, missed on seeds 1 and 4 | release run of a2989d8: clk_engine 86.76 MHz on the committed seed 2 and 91.24 on seed 3 against 83.33, clk_core 145.22 and 147.71, clk_rx 178.73 to 197.71, clk_hrx 144.84 and 139.35, clk_htx 156.57 and 153.12, clk_sram 196.73 and 180.80 MHz against 125; 49,193 of 83,640 logic cells, 190 of 208 EBRs. Release run of efbcd31 (same netlist, seed 2 placed differently): clk_engine 88.56, 92.94, 91.24 and 94.48 MHz on seeds 1 to 4 against 83.33; clk_rx[2] 119.55 MHz on seed 1 and clk_core 122.07 MHz on seed 4 against 125, every other clock 139.35 MHz or more. Committed floorplan on the c8d0f59 netlist: clk_engine 90.96 (committed seed 1), 89.92, 85.16 and 86.45 MHz against 83.33; clk_core 132.45 to 157.85, clk_sram 177.24 to 200.72, clk_hrx 125.06 to 159.69, clk_htx 141.94 to 148.70, clk_rx 164.42 to 193.42 MHz against 125. Release run with the register region from y = 4: clk_engine 90.34, 88.14 and 89.70 MHz on seeds 1, 3 and 4; 49,107 of 83,640 logic cells, 190 of 208 EBRs. Release 1.1: every clock on all four seeds, clk_engine 89.68 to 93.31 MHz | runs/release-a2989d8.md, a2989d8 (placement of seed 2 in runs/release-a2989d8-placement.png); runs/release-efbcd31.md, efbcd31; runs/floorplan-registers.md, c8d0f59 netlist (placement of seed 1 in runs/floorplan-registers-placement.png); runs/release-1.3.md, c8d0f59; runs/release-1.1.md, fa91023 |
| Hold and crossings of the whole device | met on all four seeds of a2989d8 and of efbcd31, on all four with the committed floorplan on c8d0f59 and on seeds 1, 3 and 4 of the release run of c8d0f59 | 0 hold violations on 225,140 endpoints (worst slack 263 ps on the committed seed 2 of a2989d8) and 0 crossings over their bound on every seed of a2989d8; worst hold slack 359 to 361 ps on efbcd31; on c8d0f59 0 hold violations on 225,062 endpoints (worst slack 263 ps), 2,696 endpoints in 26 clock pairs, none over its bound | runs/release-a2989d8.md; runs/release-efbcd31.md; runs/floorplan-registers.md; runs/release-1.3.md, c8d0f59 |
| Placement regions | met on every seed run | every assigned cell inside its region after the region repair (22 to 48 cells moved a seed); the check fails all four seeds of release 1.0 (39 to 58 cells out); with the seven regions, every clock, hold and region met on all four seeds of the release 1.1 netlist (clk_engine 89.14 to 94.70 MHz) and every cell inside its region on seeds 1 and 4 of f54229a (63 and 27 cells moved), on seeds 1, 3 and 4 of the release run of c8d0f59 (38 to 69 moved) and on all four seeds with the committed register region (45 to 66 moved) | runs/release-1.1.md, fa91023; runs/pnr-regions.md; runs/release-1.2.md, f54229a; runs/release-1.3.md, c8d0f59; runs/floorplan-registers.md |
| Release gate | met on a2989d8 (committed seed 2 and seed 3); missed on efbcd31 with seed 1 committed (seeds 2 and 3 pass); met on all four seeds with the committed floorplan on c8d0f59 and on fa91023; by hand on seeds 1, 3 and 4 of the release run of c8d0f59 | committed seed 1 and seeds 2, 3 and 4 pass every check with the committed floorplan on the c8d0f59 netlist; `committed seed 2 passes, 1 other seeds pass (3); gate met` on a2989d8; on efbcd31 `committed seed 1 fails, 2 other seeds pass (2, 3); gate NOT met`; the gate was seen to fail on the seeds of run 6 and, on the region check alone, on the seeds of release 1.0 | runs/release-a2989d8.md; runs/release-efbcd31.md; runs/floorplan-registers.md; runs/release-1.3.md, c8d0f59; runs/release-1.1.md, fa91023; runs/release-gate.md |
| Bitstream | met | 1,622,892 bytes from the committed seed 2 of a2989d8 (`make bit` in the release run); before, from seed 1 of c8d0f59 (1,623,431 bytes, `make bit` in the release run) and of fa91023 (1,609,457 bytes) | runs/release-1.3.md, c8d0f59; runs/release-1.1.md, fa91023 |

## Known issues

Missed targets and failed steps:

- **Out-of-context margin of the context cache.** `make -C tb/unit/ctx ooc` binds the 16 data RAMs to one block RAM row, because the static placer can leave the two ways' RAMs stacked and never legalise them (seeds 1, 3 and 5 of the netlist of 77c07c5). With the binding the netlist of 3719c4b gives 116.55 to 118.19 MHz against 111 on seeds 1 to 5, a figure that rests on sites chosen once by hand. Without it the placer places every seed of that netlist, seed 1 at 110.17 MHz and the other four at 111.15 to 113.70 (runs/ctx-ooc.md). With every cell in the whole device's cache region instead, seeds 1 to 3 give 110.52, 108.59 and 111.81 MHz. The worst path runs from the unregistered data RAM output through the way select and the syndrome trees, and only an output register, a stage more in the cache's pipeline, would remove it.
- **2 µs latency under the all-miss load.** The third probe of rates_latency takes 2,005.1 ns on 78505e4, f54229a, 7eb80a8, efbcd31 and a2989d8. Since 7eb80a8 only a SEND on a port idle for 6.1 µs has fill priority, so the loaded ports' SENDs no longer share it, and the probe is unchanged. A trace of the probe shows why its SEND miss takes 684 ns against 516 for the other probes: two fills without priority, one of them held in the miss queue's hand-off stage, started their bursts while its command was handed on, and the cache takes returning lines into its one line buffer in arrival order at 132 to 144 ns a line. The wait derived from the RTL reaches about 2,476 ns in all, so the design does not keep an idle port's message within 2 µs under this load (specification, section Budgets; runs/idle-port-priority.md).
- **Seeds 1 and 4 of the efbcd31 netlist.** They miss clk_rx[2] (119.55 MHz against 125) and clk_core (122.07 MHz), both on port 2's MAC, whose pin-side logic the placer stretched across the ports_right region (7.25 and 6.72 ns of routing), in the release runs of efbcd31 and a2989d8 alike. No region holds a MAC's pin-side logic near its pins, so the margin of clk_rx and clk_core depends on the seed. Regions beside the pins met every clock on seed 4 in a trial, but seed 1 of that trial and all four seeds of two narrower variants did not finish the placer's strict legalisation (runs/mac-pin-regions.md). The committed seed 2 keeps 4.1 % on clk_engine.
- **Seed results do not repeat exactly.** Seed 2 placed differently in the release runs of efbcd31 and a2989d8 on the same netlist and constraints (clk_engine 92.94 and 86.76 MHz), while seeds 1, 3 and 4 repeated. The cause was not found (runs/release-a2989d8.md).
- **Area.** The context cache is at 8,402 LUT4-equivalents against the 6,500 aimed at, and the host link at 3,592 against 3,300. The design uses 190 of 208 EBRs.

Checks not run: the board figures of the hand-off documents (marked there as assumed), the data-sheet figures that doc/io_timing.rst marks as not checked, and the bitstream on a device. `make release` took 140 and 163 minutes on releases 1.1 and 1.0, because router1 needs 68 to 137 minutes a seed with four seeds and the simulations on one machine. On f54229a router1 had run more than 117 minutes on every seed without finishing, and the simulation steps took 138 minutes, the gate-level run alone 91. On c8d0f59 the simulation steps took about 80 minutes, the gate-level run 41, and router1 75 to 170 minutes on the seeds that finished. The hand-off documents were read again against the RTL, the constraints and the routed seed 3 of c8d0f59 (runs/handoff-reading.md), but their timing reports and crossing delays were not, and they were not read against the idle-port rule. They were not read again against efbcd31 or the routed seeds of a2989d8. The whole `make -C tb/unit/ini mutants` was not run on efbcd31, only its four rows on the changed lines (runs/fresh-start-window-defects.md).

Weaknesses found by reasoning or by the models and reviews (rows of doc/design_review.rst):

- With unbounded frame delay, connection numbers can come round and one message fails (M5, open). A reject that overtakes held acks can bring it back, and the protocol model bounds it the way it bounds the network.
- Held acks: a controller that withholds segment credits for longer than RETRY_LIMIT retransmit timeouts (9 ms with the reset values) makes its senders fail their messages with reason 1, and a fresh start begun by the controller alone drops the segments in the NIC's retry buffer while the sender completes them as delivered.
- The ack round-trip bound of 42 µs assumes 1.4 µs for the controller's link-layer ack, and the network monitor's resend window of 67.9 µs is wider than the 56.5 µs of the design before the control queue, because it rests on the data FIFO ahead of the control queue and on an ack's wait for a ready frame at the initiator.
- To stay under five minutes, the protocol runs with two losses and a duplicate, a duplicate and a reclaim, or engine resets let a frame be overtaken by one later frame only, and the pipeline run with a double-bit error has three operations (runs/model-protocol.md, runs/model-pipeline.md).
- The SRAM load passes the customer's 70 % figure below 95-byte messages, and with the write-through cache an all-hit load of 1-byte messages reaches 100 % (R7, accepted with its arithmetic).
- 0.78 % of wrong SRAM addresses go undetected by SECDED (none with fewer than four wrong bits), and a wrong A[0] is not covered.
- The rate counter's turnarounds are checked against a second count at the SRAM pins, but both use the same command decode, so a fault in that decode would move both counts alike (runs/rates-turnaround-check.md).
- The replay buffer's block-table read is exempt from the registered-boundary rule, and the work queues' egress leaves idle cycles at packet boundaries (3 to 6 %).
- After an engine reset each initiator clears its status RAM for 16 cycles and takes no descriptor or ack meanwhile. Only engine_reset_mid_traffic of the initiator's unit test and the smoke cases exercise that window.
- A descriptor waits behind every waiting ack, reject and expiry. Acks arrive at most once in 56 engine cycles, so the queue empties while ACK jobs are shorter than that, but acks that each free three or four blocks held a descriptor for up to 765 cycles in the probe of runs/ini-descriptor-wait-probe.md (`make -C tb/unit/ini probe-descriptor-wait`, outside CI, 26 passed and 5 failed), and a stream of acks that never stops holds it for good. No bound is stated.
- The stray-ack limit of the full-table case is 24 cycles against 20 measured, so a lookup up to 4 cycles slower passes (runs/ini-unit-gaps.md). A stray ACK now also runs a context operation, whose cycles at the context are left out of its measure, and the 8 cycles allowed for issuing it and taking the result are an estimate (22 measured against 32).
- An ACK of a target without an in-flight entry costs a context operation, which can be a cache miss, where it used to cost a 20-cycle lookup, and its source address is not compared because no entry holds the peer's address. Connection, target_gen and una must match before its window is applied.
- A REPLAY sends up to FIRST_WINDOW blocks under the new connection, even to a target whose last window on the old connection was 0.
- A TIME_SET accepted in the same cycle as a waiting set enters its crossing sends the same value again about 60 ns later, so the time counter is loaded a second time with the older value. The Where requests meet table has no row for it.
- The descriptor-wait probe of tb/unit/ini (outside CI) keeps its own context model with the REPLAY window of before efbcd31.
- A MAC frame that has started runs dry if its payload source stops for 66 engine cycles or more after word 3, and goes out with TX_ER (runs/mac-start-rule.md).
- A ready frame that goes ahead of a waiting ack can resend bytes that the ack covers, which the target drops as duplicates.
- A single reordered data frame costs a full retransmit timeout (1 ms by default), because a frame ahead of the expected byte is dropped without a reply.
- Pause frames (IEEE 802.3x) are not built.
- The protocol model's windows of at most two blocks always have half the window open, so the model does not exercise the sending rule at window edges, and a remote sender that cuts frames at the window edge still gets 0.928 Gb/s into the NIC (runs/rates-2.md).

## Tools

Yosys 0.69 (read_slang built in), nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus Verilog 13, Python 3. The ECP5 primitive models used in simulation (sim/ecp5/, sim/ecp5_gate/) are our own. rumur comes from Debian for `make model`.
