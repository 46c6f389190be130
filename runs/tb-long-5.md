# Long top-level cases after the checker fixes

`make tb-long` on the tree of commit 706e8ec with the testbench, network monitor and reference-model changes committed with this record.

    45 passed, 0 failed

| Case | Testbench before | Testbench after | Reference before | Reference after |
|---|---|---|---|---|
| model_engine_reset_scrub | 26 passed, 0 failed | 26 passed, 0 failed | 11 passed, 2 failed | 13 passed, 0 failed |
| long_cache | 71 passed, 1 failed | 72 passed, 0 failed | 11 passed, 2 failed | 13 passed, 0 failed |
| long_sizes | 19 passed, 1 failed | 20 passed, 0 failed | 11 passed, 2 failed | 13 passed, 0 failed |
| long_resets | 39 passed, 6 failed | 40 passed, 0 failed | 7 passed, 6 failed | 13 passed, 0 failed |

No RTL fault was found. Every failure of runs/tb-long-4.md came from a checker.

## Engine reset in the reference model

The reference model now follows the specification's engine-reset rules. A message queued before SOFT_RESET bit 2 and still open at the next error record 7 is held. It must get no completion and no further frame, and the controller fails it. A context written through CTX_CMD starts its message order again at the next byte written. Twelve model tests cover these rules. Against the old model 9 of them fail and 1 errors.

## Timeout resends in long_cache and long_sizes

The specification allows a timeout resend from the first unacknowledged byte and sets no minimum RETX_TIMEOUT, so the cases keep their 48 and 60 us. In long_cache, port 3 context 43 sent its first frame at 475.3 us and the ack came back to the pins at 518.4 us, 58 us after the SEND. The peer's ack had waited 41 us in port 2's full transmit FIFO. The timer expired at about 508 us, and the resent frames left at 539 to 563 us, behind about 41 us of port 3's own queue and after their completions.

The monitor judged a resend against the acks on the wire and not against what the initiator had seen when it asked for the frame. It now accepts a resend from any first unacknowledged byte replaced within 56.5 us (a full 512-entry transmit FIFO and one 1,280-byte frame at 80 ns an entry, and 2 us for the ack to reach the initiator). The largest lag these runs needed was 38.6 us. The old check for bytes sent again 20 us after their ack could never fire, because its range test was inverted. It now uses the same bound and compares generations.

## long_resets

- DATA at 10,240 against 5,120 at 358.9 us: the core reset lost frames 5,120 to 10,240 from the transmit FIFO, which the reset table allows, and the timer resent them. The testbench now tells the monitor of a core reset, and one forward jump per context within 50 us of it is legal.
- CONNECT_DATA at 0 at 1,296.1 us, five completions the monitor thought unacked and four frames beyond the window: the monitor kept the state of context 5 across the controller's rewrite, including a REJECT of connection 1 from the scrubbed peer. A rewrite now clears the monitor's view of that context and requires CONNECT_DATA at the next byte written.

## Checks seen to fail

Planted in scratch copies of the monitor: a resend moved to sequence 128, a copy of an acked frame sent 73 us after its ack, the first frame after a rewrite moved to 38,400, and a lost frame with no core reset. Each was flagged. Edited logs fail the reference model's completion, replay-order and time-stamp checks.

## Not checked

The run was made on the integrated tree, not on a fresh clone. The 56.5 us allowance rests on the transmit FIFO holding acks behind data frames, which is listed as a weakness in the README.
