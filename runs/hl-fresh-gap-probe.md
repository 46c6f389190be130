# Host link receiver: fresh ready beat in the gap beat after a good trailer

The receive link layer checks a packet's CRC two beats after its trailer. The trailer beat sets check_pending, the CRC is compared in the gap beat that follows, and the check acts in the beat after that, when it moves the expected sequence on by one. A RDY with fresh = 1 in the gap beat clears the expected sequence at the edge before the check, and the check then writes the cleared value plus one. The receiver is left expecting 1 after a fresh start, where the interface specification (section Training and start) requires both ends to start again at sequence 0.

A fresh RDY one beat later meets the check in the same cycle, and the clear is written last in hl_rx_link.v, so it wins and the expected sequence is 0. A fresh RDY in the gap beat followed by a second fresh RDY is also harmless, because the second one clears the sequence again after the check.

## Probe

tb/unit/hl/tb_rx_fresh_gap.v drives hl_rx_link alone with the beats of tb_rx_duplicate. The link is brought into RUN with two cleared RDY beats and takes packets 0 to 2 first, so a missing clear shows as a nonzero sequence. Packet 3 (40 bytes, good CRC) is then sent and followed by the fresh RDY beats, eight IDLE beats, and packets 0, 1 and 2 numbered as a fresh peer numbers them. Each case checks that one fresh start is counted, that the expected sequence is 0 after it, that the three packets are taken (written with ok = 1 and the sequence moved on), and that no NAK, restart or CRC error occurs.

| Case | RDY after the trailer | Fresh RDY beats |
|---|---|---|
| fresh RDY in the gap beat | first beat (the gap beat) | 1 |
| fresh RDY one beat later | second beat, after one IDLE | 1 |
| 16 fresh RDY from the gap beat | first beat | 16 |

`make -C tb/unit/hl probe-fresh-gap` runs it in Icarus and exits non-zero unless every check passes. It is not part of the default target or CI.

## Results

The probe fails on the committed hl_rx_link.v in the gap-beat case and passes the two other cases:

```
 776000 fresh RDY in the gap beat: RDY fresh 1 beat(s) after the trailer, 1 fresh beat(s), expected after the fresh start 1, fresh starts 1, packet 3 written ok 1
 920000 fresh RDY in the gap beat: seq 0 sent, expected 1 -> 1, dropped
1064000 fresh RDY in the gap beat: seq 1 sent, expected 1 -> 2, taken
1208000 fresh RDY in the gap beat: seq 2 sent, expected 2 -> 3, taken
1208000 FAIL fresh RDY in the gap beat: expected sequence 0 after the fresh start
1208000 FAIL fresh RDY in the gap beat: packets 0, 1 and 2 taken after the fresh start
1976000 fresh RDY one beat later: RDY fresh 2 beat(s) after the trailer, 1 fresh beat(s), expected after the fresh start 0, fresh starts 1, packet 3 written ok 1
FAULT a fresh RDY in the gap beat after a good trailer leaves the expected sequence off 0
10 passed, 2 failed
```

Packet 0 of the fresh peer lies one behind the expected sequence and is dropped silently, without a NAK, and packets 1 and 2 are taken. Because the expected sequence is also the ack the NIC sends, a peer would take packet 0 as delivered and drop it from its retry buffer. That step involves the transmit side and was not simulated. Packet 3, whose trailer passed before the fresh start, is written with ok = 1 in every case.

To see the gap-beat checks pass when the fault is absent, a scratch copy of hl_rx_link.v outside the repository skipped the increment while `cleared` is set (`if (advance && !cleared)`), and the probe was run on it with `PROBE_RX_LINK`. That copy only shows that the checks can pass, and it is not a proposed fix.

| Case | Committed hl_rx_link.v | Scratch copy |
|---|---|---|
| fresh RDY in the gap beat | expected 1, packet 0 dropped, 2 of 4 checks fail | expected 0, 3 of 3 taken |
| fresh RDY one beat later | expected 0, 3 of 3 taken | expected 0, 3 of 3 taken |
| 16 fresh RDY from the gap beat | expected 0, 3 of 3 taken | expected 0, 3 of 3 taken |
| Probe | 10 passed, 2 failed | 12 passed, 0 failed |

## Reach of the fault

A peer that follows the training rules cannot produce this sequence, for two reasons. A side that starts fresh has been reset and sends TS beats before any RDY, so its fresh RDY never directly follows one of its packets. It also sends fresh = 1 in every RDY until it enters RUN, and at least 16 RDY beats before that, so the beat after the gap beat is a second fresh RDY, which the third case shows to be harmless. A fresh start begun by the NIC at the end of an engine reset goes toward the controller's receiver, and IDLE beats are sent while the reset lasts (specification, section Retrain and fresh start), which was read and not simulated. The fault therefore needs a lone fresh RDY in the gap beat and a beat other than a fresh RDY right after it. The fault is not fixed, so the probe is kept out of CI and fails until it is.

## Not run

The probe was not run in Verilator or against the full host_link with its training state machine and transmit side, so how a lone fresh RDY would reach the receiver through training was not examined. The default `make -C tb/unit/hl` target, whose files are unchanged, was run with the new Makefile and passed (tb_host_link 27 passed, tb_rx_duplicate 30 passed, 0 failed in each).

## Fix

hl_rx_link no longer advances the expected sequence in the check cycle that follows a fresh RDY (`advance && !cleared`), so the fresh start leaves it at 0 and the good packet before it is still written with ok = 1. On ed0dddb the probe gives 12 passed, 0 failed, and the default `make -C tb/unit/hl` target now runs it after the two unit testbenches (27, 30 and 12 passed, 0 failed). The probe on the hl_rx_link.v of a125ce9, through `PROBE_RX_LINK`, still fails with the two gap-beat checks. The host link alone was placed out of context on seeds 1 and 2 with `make -C tb/unit/hl ooc` and meets every clock:

| Seed | clk_hrx (167) | clk_htx (167) | clk_engine (111) |
|---|---|---|---|
| 1 | 181.29 | 177.90 | 179.18 |
| 2 | 175.35 | 174.40 | 184.30 |

Seeds 3 to 5 were not run.
