# Initiator: a descriptor under an ack stream

The initiator's dispatch takes a waiting ack or reject first, unless an expiry or a ready frame has its turn, then an expiry, then a descriptor, then a frame. Descriptors have no turn of their own, so a descriptor is taken only in an S_IDLE cycle with rxa_valid low and no expiry waiting. Acks reach one port's rxa at most once per minimum frame time, 84 bytes at 1 Gb/s, which is 672 ns or 56 engine cycles. The question is whether rxa empties between arrivals, so that a descriptor gets through.

## Bound

Let acks arrive S cycles apart. If every ACK job, from its dispatch to the return to S_IDLE, is shorter than S, each ack is taken in the cycle after it arrives and the sequencer finds rxa empty when the job ends. A descriptor offered at any moment then waits for at most the job under way, one dispatch cycle and the registered desc_ready, which is S + 2 cycles. For S = 56 the bound is 58 cycles. The premise fails once an ACK job is as long as the spacing, and the spacing then gives no bound at all.

## Probe

tb/unit/ini/tb_ini_desc_wait.sv takes the models of the initiator unit testbench (replay buffer, context model with a result delay of 3 to 15 cycles and op_ready stalls in one cycle of four, MAC, peer and completion checks) and drives one port. Target 45 is open and holds bytes, its peer answers nothing but the stream, and a descriptor for target 46 (256 bytes, no in-flight entry) is offered after three arrivals plus a phase. The wait is counted from the first cycle of desc_valid to the desc_valid and desc_ready handshake, and every ACK job is timed from its rxa handshake until the sequencer is back in S_IDLE.

| Case | Acks on rxa | Held by target 45 | Phases |
|---|---|---|---|
| a | window updates, rxa_valid never drops | one block | one |
| b | a window update every 56 cycles | one block | 0 to 52 in steps of 4 |
| c | every 56 cycles an ack that moves una over 1, 2, 3 or 4 one-block messages | 64 one-block messages, all sent, window 72 | 0, 14, 28, 42 for each |

Cases b and c pass when the descriptor is taken within 58 cycles. Case a only reports the wait and requires the descriptor to be taken after the stream stops, since its starvation is the known behaviour. `make -C tb/unit/ini probe-descriptor-wait` builds and runs it in Verilator and exits non-zero if any case fails. `PROBE_ARGS=+spacing=N` sets another spacing and `PROBE_INITIATOR` another initiator source. It is not part of the default target or CI.

## Results

The probe fails on the committed initiator with 26 passed and 5 failed:

```
  a_back_to_back: spacing 0, 0 block(s) an ack, phase 0: descriptor not taken in 20000 cycles, taken 62 cycles after the stream stopped, 841 ACK jobs taken, longest 32 cycles, mean 23.4
KNOWN a_back_to_back: descriptor starved while rxa_valid stayed high for 20000 cycles
  b_window_updates_phase_0: spacing 56, 0 block(s) an ack, phase 0: descriptor taken after 27 cycles (bound 58), 15 ACK jobs taken, longest 41 cycles, mean 25.5
  c_acks_of_2_blocks_phase_0: spacing 56, 2 block(s) an ack, phase 0: descriptor taken after 47 cycles (bound 58), 15 ACK jobs taken, longest 51 cycles, mean 42.5
  c_acks_of_3_blocks_phase_0: spacing 56, 3 block(s) an ack, phase 0: descriptor taken after 106 cycles (bound 58), 15 ACK jobs taken, longest 60 cycles, mean 50.1
  c_acks_of_4_blocks_phase_0: spacing 56, 4 block(s) an ack, phase 0: descriptor taken after 765 cycles (bound 58), 16 ACK jobs taken, longest 61 cycles, mean 57.0
26 passed, 5 failed
```

| Case | Descriptor wait (cycles) | ACK job, longest (cycles) | ACK job, mean (cycles) | Result |
|---|---|---|---|---|
| a, back to back | not taken in 20,000, taken 62 after the stream stopped | 32 | 23.4 | starves, as known |
| b, window updates | 1 to 27 over 14 phases | 34 to 47 | 23.9 to 26.7 | 14 of 14 pass |
| c, 1 block an ack | 1 to 41 | 39 to 47 | 34.0 to 36.7 | 4 of 4 pass |
| c, 2 blocks an ack | 1 to 47 | 47 to 53 | 40.2 to 42.7 | 4 of 4 pass |
| c, 3 blocks an ack | 10 to 106 | 53 to 60 | 48.0 to 50.1 | 3 of 4 pass |
| c, 4 blocks an ack | 181 to 765 | 61 to 67 | 54.8 to 57.0 | 0 of 4 pass |

Cases a and b behave as expected. A continuous stream holds the descriptor back for as long as it lasts, and at one window update every 56 cycles the descriptor is taken within 27 cycles, because no job there takes more than 47.

Case c fails from three blocks an ack. An ACK job that frees k one-block messages takes, by the specification's terms, 19 cycles for the lookup, 6 for the entry load (skipped when the entry is still loaded), k for the walk, 6 for each block freed with its completion and 11 for the other steps, plus the wait for the context result. At three blocks the longest jobs reach 60 cycles, so now and then an ack is still waiting when a job ends and the descriptor loses a turn (106 cycles). At four blocks the mean job is as long as the spacing, rxa does not empty again until the acks stop, and the descriptor waits for the rest of the burst. With 16 acks of four blocks and the descriptor offered after the third, that is about 13 × 56 = 728 cycles, as measured.

## Reach

A stream like case c cannot last. Acks that free blocks come no faster than the blocks were sent, and at 1 Gb/s a five-block frame takes 1,370 bytes of wire time (10.96 µs, 913 engine cycles), so a port frees at most one block per 183 cycles in steady state. A backlog therefore needs a burst of acks for blocks already in flight, and a port holds at most 128 blocks. By the terms above, 128 blocks acknowledged four at a time would take 32 jobs of about 64 cycles (2,048 cycles, 24.6 µs) plus the context results, and that is how long a descriptor could wait. That figure is arithmetic and was not run, and the specification states no bound on a descriptor's wait.

## Failing inputs

| Input | Result |
|---|---|
| `PROBE_ARGS=+spacing=20`, acks closer than the 23-cycle mean job | 1 passed, 13 failed. Every b phase is not taken in 22,000 cycles (about 900 jobs), and every c case waits 838 to 2,210 cycles against a bound of 22. |
| A scratch initiator outside the repository that takes a descriptor only after 60 cycles without rxa_valid | 1 passed, 30 failed. Every b phase is not taken in 20,000 cycles and is taken 8 to 60 cycles after the stream stops, and every c case waits 707 to 3,423 cycles. |

## Not run

The ACK job lengths come from the testbench's context model, not from the context cache, whose hit and miss latencies differ. Only one Verilator seed was run, and the phases are the only variation of the arrival times. REJECT jobs, expiries, ready frames of other targets and more than one descriptor were not part of the stream, and the 128-block burst was not run. The default `make -C tb/unit/ini` target, with tb_ini.sv and the initiator unchanged, was run with the new Makefile and passed (34 passed, 0 failed).
