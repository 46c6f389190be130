# Host link out of context

The run times hl_core, which is host_link without its I/O cells. The IDDRX2F, ODDRX2F, DELAYF, ECLKSYNCB, ECLKBRIDGECS and CLKDIVF cells need package pins, which an out-of-context run does not have, so they are left out and the three fabric clocks enter as ports. The I/O cells were placed and routed separately on the board pins (runs/hl-primitives.md).

```
yosys: read_verilog rtl/hl_core.v and the modules below it; synth_ecp5 -nowidelut -top hl_core
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed 1
             --pre-pack clocks.py   (clk_hrx 167, clk_htx 167, clk_engine 111 MHz)
```

## Result

The clk_engine side meets its target. The two 125 MHz domains do not reach 167 MHz. They do meet 125 MHz, so the link runs at its own rate, but the margin the full device needs is not there yet.

```
ERROR: Max frequency for clock    'clk_hrx': 131.44 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock    'clk_htx': 138.79 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock 'clk_engine': 180.70 MHz (PASS at 111.00 MHz)
```

| Resource (hl_core, final run) | Used |
|---|---|
| LUT4, logic | 4,234 |
| LUT4, carry | 620 |
| LUT4, distributed RAM and its write ports | 272 + 136 |
| Total LUT4 | 5,262 |
| Flip-flops | 3,146 |
| DP16KD | 8 |

Synthesis of the whole host_link (synth_ecp5 -nowidelut) adds 10 DELAYF, 10 IDDRX2F, 11 ODDRX2F, 2 ECLKBRIDGECS, 2 ECLKSYNCB and 2 CLKDIVF and gives 4,196 LUT4, 310 CCU2C, 68 TRELLIS_DPR16X4, 3,146 flip-flops and 8 DP16KD. The LUT count is well above the 2,800 of the unit estimate. Most of it is in the per-lane training, the two CRC-32 engines (about 450 LUT4 each) and the two asynchronous FIFOs.

## Cause and fix

The first run came out at 62 and 56 MHz. Routing made up about three quarters of every critical path, so each fix removed logic levels between registers rather than tuning placement:

- A divide by 5 for the beat count became a byte count that steps down by 5, and length mod 5 is a one-hot rotation instead of an adder chain.
- The CRC-32 step is written as one XOR row per bit from a constant matrix, and the realignment runs a stage ahead of the CRC register.
- The beat type and the sequence compare are decoded before the receive beat register, with a bypass for an expected number that changed at the edge between.
- The retry-buffer space check and commit, the acknowledge, NAK and ready-sequence decisions, the receive buffer room check and its writes are registered. The receive CRC compare is registered and acted on a cycle later, with a one-word skid register for the buffer writes.
- The eye table is a LUT RAM updated one lane per cycle over a three-stage read, update and write, the deskew delay lines are LUT RAM, and the transmit queue is two window registers plus the RAM output register.
- The receive beat is registered once more before it is decoded, and the transmit sequence table is read a cycle before the header fetch.

| Run | Change | clk_hrx (MHz) | clk_htx (MHz) | clk_engine (MHz) |
|---|---|---|---|---|
| 1 | first version | 61.7 | 55.5 | 115.8 |
| 2 | byte count, serial eye table, LUT RAM deskew, new fetch | 83.2 | 91.7 | 154.7 |
| 4 | CRC matrix, registered decode and buffer writes | 97.1 | 92.4 | 145.5 |
| 7 | registered space check and ack decisions | 111.9 | 117.1 | 167.6 |
| 10 | CRC realignment ahead, precomputed control beats | 129.2 | 130.9 | 170.9 |
| 13 | registered counters and free-space limit | 128.5 | 127.7 | 147.8 |
| 14 | registered receive check and commit | 127.3 | 134.0 | 142.6 |
| 15 | pipelined eye table, sequence table read ahead | 129.0 | 143.6 | 179.6 |
| 16 | pad from nibble residues, extra receive decode register (final) | 131.4 | 138.8 | 180.7 |

Runs 3, 5, 6, 8, 9, 11 and 12 were intermediate steps within 10 MHz of their neighbours. Between runs the same logic moves by a few MHz with placement alone, so small differences in the table are noise.

## Second pass

The run is now `make -C tb/unit/hl ooc` (SEED selects the placer seed), with the same commands as above. The baseline is the RTL of the first pass with the retry RAM's collision bypass removed, as the common RAM cell now allows, so that both columns use the same library cells. The fresh-start change to the link layer came first and moved little (seed 1: 131.6 and 147.4 MHz). The critical paths then led to these changes, each rerun with the unit test:

- The receive word packer rotates each beat a stage early. Every payload beat but the last holds five bytes, so the next fill is known from the framing state alone.
- Stream words pass a register before the receive buffer, which replaces the skid register. The final word of a packet is written three beats after its last payload beat and cannot meet a registered stream word. The interop test, whose host model leaves a single idle beat between packets, counts any meeting (231 headers arrived at a packet check, none met).
- The receive CRC takes its pad from a register held through the packet. The check byte of a beat is coded in two halves as the beat arrives and joined at the compare, which the code's linearity allows. The stream word is chosen from the framing state alone.
- The eye table's run arithmetic, the deskew read addresses, the marker-position compare and the verify flags are registered.
- On the transmit side the payload beat is formed a cycle ahead, from an offset and a byte mask that are themselves kept a beat ahead. The retry RAM output is too late for that, so the one byte it can give is taken from the window in the beat's own cycle.
- The header word count, the header length decodes, the remaining byte count, the NAK request, the unsent-packet compare, the peer-restart flag, the receive lock and the replay expiry are registered, and una's validity for the registered decisions is a one-bit flag instead of three 8-bit compares.

A first version registered the peer-restart flag also outside RUN. A restart seen in the last READY cycle then sent the link back to READY at once, and against the host model both ends bounced between READY and RUN after every engine reset (29 retrains). The unit test with two RTL ends passed, the interop test failed, and the flag is now registered in RUN only.

| Run | clk_hrx (MHz) | clk_htx (MHz) | clk_engine (MHz) |
|---|---|---|---|
| Baseline, seed 1 | 124.9 | 133.9 | 176.1 |
| Baseline, seed 2 | 131.0 | 139.2 | 180.6 |
| Baseline, seed 3 | 133.3 | 139.3 | 180.6 |
| Final, seed 1 | 165.3 | 163.9 | 178.2 |
| Final, seed 2 | 160.4 | 153.8 | 179.2 |
| Final, seed 3 | 169.1 | 161.2 | 175.7 |
| Final, seed 4 | 160.1 | 149.8 | 169.8 |
| Final, seed 5 | 171.1 | 166.3 | 179.8 |

```
Info: Max frequency for clock 'clk_engine': 178.16 MHz (PASS at 111.00 MHz)
ERROR: Max frequency for clock    'clk_htx': 163.93 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock    'clk_hrx': 165.29 MHz (FAIL at 167.00 MHz)
```

An intermediate netlist, without the split check byte and the early offset and mask, met all three clocks on seed 2 (174.4, 173.4 and 179.0 MHz) and missed on seeds 1 and 3 (worst 156.5 MHz). The two changes shorten the paths they address, and the spread between seeds hides their effect on fmax.

hl_core now takes 4,277 LUT4, 313 CCU2C, 68 TRELLIS_DPR16X4, 3,256 flip-flops and 8 DP16KD, against 4,110, 308, 68, 3,006 and 8 for the baseline.

## Open

On seeds 1 to 3 the two 125 MHz domains gained 10 to 32% over the baseline, but no seed of the final netlist meets 167 MHz in both, and the worst figure is 149.8 MHz (seed 4), 10% short. On the committed seed 1 they are 2% short. The remaining paths are seven or eight levels with routing at about three quarters of the delay: the eye-table sequencer and the word packer on the receive side, and on the transmit side the send state into the beat selection and the header fetch. Between seeds the same netlist moves by up to 17 MHz. Seeds 4 and 5 were run for the final netlist only. Further registering of the transmit beat selection and a floorplan region for hl_core are the next steps, and the target counts as met only once the committed seed and one other meet it.

## Receive buffer register and control beats

The whole-device run on seed 1 (runs/pnr-full-6.md) had its worst clk_engine path, 15.78 ns against 12.0, starting at the receive buffer. hl_fifo used the DP16KD read register as its head, so hl_rx_valid, hl_rx_data, hl_rx_last and hl_rx_ok left host_link 4.26 ns after the clock and then ran through ten LUT levels of the work queues. An out-of-context run cannot see that path, because it leaves through a port. On clk_hrx, seed 5 missed at 158.40 MHz through the bad-beat and control-beat decisions into the enable of cleared_ok, six LUT levels with 4.8 of 6.3 ns in routing, and the whole device had its clk_hrx path in the same logic (header decode into the fresh-start counter's enable).

We made these changes:

- The block-RAM variant of hl_fifo has a flop stage behind the RAM. It loads whenever it is empty or taken, and the RAM refills in the same cycle, so the buffer still gives one word a cycle. Every hl_rx_* output now comes straight from a flop, and hl_rx_ready reaches a flop or the RAM enable through two LUT levels.
- wr_ready of both crossings is registered and falls one word early, so hl_tx_ready also comes from a flop. The transmit crossing needed nothing else. hl_tx_data goes to the LUT RAM write data with no LUT, and hl_tx_valid reaches the write enable through one.
- hl_rx_link decodes a combined control flag (training, idle, NAK or ready with a good check byte) in the decode stage, and the training-beat compare moves a stage earlier. Control and header kinds never overlap, so a control beat outside a packet is lk, not framing[1] and the flag, without the bad-beat term. Each control action has its own strobe. The remaining byte count minus five is kept as a register instead of being subtracted from bytes_left on every beat.

The hl_rx_link change adds no cycle, and its new registers replace only combinational logic. We checked it against the previous RTL with yosys (proc, flatten, async2sync, equiv_make, equiv_simple -seq 3, equiv_induct -seq 3). All 1,673 $equiv cells are proven. The same script reports 39 unproven cells with ready_now missing its framing term and one with a wrong reset value of the byte count.

Only the receive buffer adds latency, exactly one clk_engine cycle (12 ns) from the clk_hrx write to hl_rx_valid. No clk_hrx cycle is added. The first row of the latency budget (150 ns, assumed) must carry these 12 ns. smoke_latency gave 1,804.9, 1,812.3 and 1,811.6 ns against 1,804.9, 1,812.3 and 1,811.8 ns for the previous RTL, so this case does not show the extra cycle.

| Seed | clk_hrx before | clk_hrx after | clk_htx before | clk_htx after | clk_engine before | clk_engine after |
|---|---|---|---|---|---|---|
| 1 | 171.12 | 172.95 | 178.25 | 177.62 | 222.17 | 189.86 |
| 2 | 175.28 | 174.86 | 166.09 | 176.34 | 219.54 | 186.81 |
| 3 | 177.15 | 184.71 | 176.09 | 180.83 | 229.52 | 191.98 |
| 4 | 172.77 | 168.07 | 176.21 | 164.26 | 217.58 | 191.42 |
| 5 | 158.40 | 169.29 | 167.14 | 175.32 | 216.03 | 184.23 |

Targets are 167 MHz for clk_hrx and clk_htx and 111 MHz for clk_engine. The before column is the previous RTL rerun with `make -C tb/unit/hl ooc SEED=n`, and it repeats the figures of runs/hl-area.md. The ooc target now writes to a folder per seed so that seeds can run side by side.

```
seed 4: ERROR: Max frequency for clock    'clk_htx': 164.26 MHz (FAIL at 167.00 MHz)
seed 4: Info: Max frequency for clock    'clk_hrx': 168.07 MHz (PASS at 167.00 MHz)
seed 5: Info: Max frequency for clock    'clk_hrx': 169.29 MHz (PASS at 167.00 MHz)
seed 5: Info: Max frequency for clock 'clk_engine': 184.23 MHz (PASS at 111.00 MHz)
```

clk_engine falls to about 190 MHz because its worst path is now the block RAM's 4.26 ns clock-to-out into the new head register, which is inside the unit and leaves more than 3 ns of slack at 111 MHz. hl_core takes 2,860 LUT4, 207 CCU2C, 48 TRELLIS_DPR16X4, 2,726 flip-flops and 8 DP16KD, against 2,921, 195, 48, 2,657 and 8 before.

## Open after this pass

clk_hrx meets 167 MHz on all five seeds, but only by 0.6% on seed 4 and 1.4% on seed 5. The control-beat decisions are four or five LUT levels and no longer appear on any seed's worst path. The worst paths are now in the training sequencer, from the lane compare of the raw beat (seeds 1 to 4), and in the word packer, into the open word (seed 5), both six levels. A version that also delayed the ALIGN_DWELL decision by a beat moved seed 4's clk_hrx to 165.95 MHz through the packer, so it was not kept.

clk_htx misses on seed 4 at 164.26 MHz. Every clk_htx worst path is inside hl_tx_link (the used-space arithmetic from the sequence table, and the retry RAM read into the transmit window), which this pass did not change. Its seed 4 figure still fell from 176.21 to 164.26 MHz with the new placement.

The whole-device place and route, hold and crossing delays, the gate-level smoke run, the long cases and the four-state run were not run on this RTL.

## With the delivered-segment counts (7c05f1c)

The host link was run again on the tree of 7c05f1c, which adds the per-port delivered-segment counts and their crossing (review row M7) to the receive-side changes above, with `make -C tb/unit/hl ooc SEED=n` on seeds 1 to 5. Every clock passes on every seed.

| Seed | clk_htx (167) | clk_hrx (167) | clk_engine (111) |
|---|---|---|---|
| 1 | 171.88 | 190.88 | 189.39 |
| 2 | 175.47 | 176.74 | 190.84 |
| 3 | 185.32 | 181.00 | 190.84 |
| 4 | 173.04 | 169.55 | 192.01 |
| 5 | 176.34 | 178.64 | 193.99 |

The worst clk_htx path on seeds 1, 2, 3 and 5 ends at the retry buffer's used count, from next_seq through four LUT levels and the 10-bit subtraction. A version that took the base of that count a cycle early raised clk_htx to 176.52 MHz at the lowest, but it rests on an argument that no simulation at a full retry buffer checks, so it was not kept. The lowest margin is clk_hrx on seed 4 (1.5%).

## With the duplicate test corrected (4fc38c9)

hl_rx_link now decides duplicate or ahead from two flops set in the decode stage (the sign of the sequence against the expected number and against the one after it), where the header decision used to subtract. `make -C tb/unit/hl ooc SEED=n` was run on seeds 1 to 5 of 4fc38c9. The figures of 7c05f1c above were repeated on seeds 1 and 2 of c493c92, whose host-link sources are the same, and are taken from the table for seeds 3 to 5.

| Seed | clk_hrx (167), 7c05f1c | clk_hrx, 4fc38c9 | clk_htx (167), 7c05f1c | clk_htx, 4fc38c9 | clk_engine (111), 4fc38c9 |
|---|---|---|---|---|---|
| 1 | 190.88 | 175.87 | 171.88 | 176.12 | 192.01 |
| 2 | 176.74 | 172.65 | 175.47 | 185.84 | 188.75 |
| 3 | 181.00 | 182.82 | 185.32 | 169.46 | 197.78 |
| 4 | 169.55 | 172.35 | 173.04 | 168.32 | 180.67 |
| 5 | 178.64 | 186.01 | 176.34 | 182.78 | 182.98 |

Every clock meets its target on every seed. The worst clk_hrx paths are in the training sequencer and the word packer, not in the sequence logic, and the lowest margin is clk_htx on seed 4 (0.8 %). Hold was not reported.
