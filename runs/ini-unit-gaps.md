# Initiator unit test: full-table limits and frames against an ack stream

Three things in tb/unit/ini had no failing run behind them. The 48-cycle limit of stray_acks_with_full_table had only been seen to fail through a lookup that never ended, no case sent acks with a stale connection number to targets that hold entries, and no case let a frame wait behind a stream of acks.

## Lookup limit of a stray ack

The stray ack and the stray reject each take 20 cycles from one rxa handshake to the next. A copy of ini_cam that steps one row every second cycle takes 37, still inside 48, so the old limit would have passed a lookup almost twice as slow. The limit is now 24 cycles: the 19 cycles the specification gives the target lookup, one dispatch cycle with the registered rxa_ready, and 4 of margin. The job issues no context operation, so its length does not vary with the context model's random delay.

The table setup moved into a task, fill_table, which the new stale-connection case shares. The stray case is otherwise unchanged.

## Stale connection numbers in a full table

stale_connection_with_full_table fills the table as before and then offers, back to back, four acks and rejects for targets with entries (rows 0, 8, 12 and 15) whose connection number is not the entry's (entries are taken in order, so target t holds entry t):

- an ack of the whole message under the previous connection (target 0),
- the same under a later connection, for the entry in the last row (target 127),
- a reject of a sent frame, connection 8 ahead (target 64),
- an ack under a new generation, previous connection (target 100).

The held ack of target 77 follows as a control. The case requires the ignored count to rise by exactly 4, no ACK or REJECT operation to be issued for the four targets, their context fields (una, nxt, head, connection, generation) to stay as they were, no completion other than 77's, no replay, no frame and only 77's block freed.

The context model of the testbench ignores a wrong connection itself, as the cache does, so a fault that drops the initiator's own compare is visible only as an operation that should not have been issued. The case therefore watches op_valid for the four targets.

## Frames against an ack stream

frame_turn_under_ack_stream holds window updates for target 45 on rxa without a gap (every one an ACK job with status WINDOW) while target 44, silent, runs out its timer with 15 blocks in flight in a 16-block window. After the TIMEOUT, 44 has three 5-block resend frames to send. The case checks the rule that the dispatch is to follow: after an ACK or REJECT job a ready frame goes before the next ACK or REJECT. The first resend frame must be taken on txi within 1,023 cycles of the TIMEOUT issue, and each later one within 1,023 cycles of the previous frame's last payload word. The bound is the longest ACK job of the specification (932 cycles), the rest of the TIMEOUT job (37), the frame job (22) and 32 cycles for MAC stalls. The acks must go on too: at least 20 taken, no gap between two takes above the same bound, and at least 3 taken after the last resend frame. Target 45 starts 3,000 cycles after 44 with RETX_TIMEOUT at 6,000, so its own expiry stays out of the measurement.

The initiator of 385cb5c serves an ack whenever one waits (an expiry gets every other turn), so the case fails on it.

```
  0 of 3 resend frames of 44 while 280 acks of 45 were taken, longest frame wait 0 cycles (bound 1023), longest ack gap 49
  ERROR [3829866000] frame_turn_under_ack_stream: 0 of 3 resend frames of 44 left within 4269 cycles of its TIMEOUT while 280 acks of 45 were taken
```

To show that the case can pass, a scratch copy of the initiator outside the repository was given a one-bit frame turn in S_IDLE (set when an ack or reject is taken, cleared when a frame is picked, and a ready frame goes first while it is set). On that copy the case passes:

```
  3 of 3 resend frames of 44 while 131 acks of 45 were taken, longest frame wait 23 cycles (bound 1023), longest ack gap 59
```

## Runs

`make -C tb/unit/ini` on 385cb5c with the new cases (Verilator 5.046):

```
  stray ack job 20 cycles, stray reject job 20 cycles (bound 24), ignored 2
PASS stray_acks_with_full_table (frames 255, connects 255, replays 0, ignored 2)
  stale acks: ignored 4, ACK or REJECT operations 0, completions 1, replays 0
PASS stale_connection_with_full_table (frames 255, connects 255, replays 0, ignored 4)
FAIL frame_turn_under_ack_stream (1 errors)
33 passed, 1 failed
```

Planted faults, each selected by a plusarg in scratch copies of ini_cam and the initiator built outside the repository with the same testbench:

| Copy | stray_acks_with_full_table | stale_connection_with_full_table | frame_turn_under_ack_stream | Total |
|---|---|---|---|---|
| Unmodified RTL | pass, 20 cycles | pass | fail (no resend frame) | 33 passed, 1 failed |
| Lookup steps one row every second cycle | fail, 37 cycles against 24 | pass | fail | 32 passed, 2 failed |
| Connection compare dropped from the ack check | pass | fail, 4 operations issued | fail | 32 passed, 2 failed |
| Stale ack not counted as ignored | pass | fail, ignored count rose by 0 | fail | 32 passed, 2 failed |
| Frame turn after each ack or reject job | pass | pass | pass, longest wait 23 cycles | 34 passed, 0 failed |

With the connection compare dropped, the ignored count still rose by 4, because the context model answered each stray operation with IGNORED and the initiator counted that. Only the operation watch caught it.

## With the frame turn of the initiator

The initiator of 91d954d takes the rule (doc/specification.rst, section Initiator). With the cases merged onto it, `make -C tb/unit/ini` gives 34 passed, 0 failed:

```
  3 of 3 resend frames of 44 while 131 acks of 45 were taken, longest frame wait 23 cycles (bound 1023), longest ack gap 59
PASS frame_turn_under_ack_stream (frames 12, connects 5, replays 0, ignored 0)
34 passed, 0 failed
```

## Not checked

- The lookup limit was tightened on one planted fault. A lookup that is slower by 4 cycles or less passes.
- The frame-turn case was run on the initiator of 385cb5c, on the scratch copy with the one-bit turn and on 91d954d. It does not cover a frame that waits behind a REJECT job or behind an expiry and an ack together.
- The ack-gap bound is as loose as the frame bound, so it would pass an ack that waits for several short frame jobs. Only a continuous supply of ready frames could show that acks are starved, and this case has three frames.
- The planted faults are not rows of tb/unit/ini/mutants.sh.

## One frame ahead of a held ack

The dispatch now also limits what goes ahead of an ack that gives its turn to a ready frame. While the ack or reject waits for that frame, no descriptor starts and no expiry whose turn it is not, because the frame can carry bytes that the ack covers. The ack therefore waits for at most one TIMEOUT job and one frame job beyond the job under way (specification, section Initiator). The initiator of a125ce9 let a descriptor and every expiry found meanwhile go first.

ack_waits_for_one_frame_only sends one-block messages to the silent targets 70 to 73 with a first window of one block, and 1,500 cycles later a 2,048-byte message to target 74, which sends its first block and then holds seven blocks outside its window. Two window updates for 74 are then offered together. The testbench holds op_ready low under the first one's ACK operation until 400 cycles past the RETX_TIMEOUT (3,000 cycles) of the four entries, and offers the descriptor of target 75 meanwhile. When that ACK job ends, the second window update waits at rxa with 74's frame ready in its turn, four expiries due and the descriptor offered. Between the two rxa handshakes the case requires:

- at most one TIMEOUT issued,
- exactly one frame taken on txi,
- no descriptor taken, with desc_valid high from the release of op_ready,
- no TIMEOUT before the first window update is taken.

Within 3,000 cycles of the second handshake every one of the four expiring targets must have had its TIMEOUT and the descriptor must have been taken. The old initiator was built from the initiator of a125ce9 in a scratch folder outside the repository, with the other sources and the testbench of ed0dddb and the Verilator command of tb/unit/ini/Makefile. A second scratch copy of the initiator of ed0dddb ties ack_gives_turn low, so that the ack no longer waits for the frame.

| Initiator | TIMEOUT ahead | Frames ahead | Descriptors ahead | Unit test |
|---|---|---|---|---|
| ed0dddb, `make -B -C tb/unit/ini` | 1 | 1 | 0 | 35 passed, 0 failed |
| a125ce9, scratch copy | 4 | 1 | 1 | 34 passed, 1 failed |
| ed0dddb with ack_gives_turn tied low, scratch copy | 1 | 0 | 0 | 33 passed, 2 failed |

Working tree:

```
  ahead of the held ack: 1 TIMEOUT, 1 frames, 0 descriptors in 1689 cycles; afterwards 4 of 4 expiries and 1 descriptors served
PASS ack_waits_for_one_frame_only (frames 18, connects 16, replays 0, ignored 0)
35 passed, 0 failed
```

Initiator of a125ce9:

```
  ahead of the held ack: 4 TIMEOUT, 1 frames, 1 descriptors in 1781 cycles; afterwards 4 of 4 expiries and 0 descriptors served
  ERROR [3945714000] ack_waits_for_one_frame_only: descriptor not offered for 46 cycles while the ack waited
  ERROR [3945714000] ack_waits_for_one_frame_only: 1 descriptors taken ahead of the held ack
  ERROR [3945714000] ack_waits_for_one_frame_only: 4 TIMEOUT jobs ahead of the held ack, at most one allowed
  ERROR [3945714000] ack_waits_for_one_frame_only: 0 descriptors taken within 3000 cycles after the held ack, expected one
FAIL ack_waits_for_one_frame_only (4 errors)
34 passed, 1 failed
```

With ack_gives_turn tied low the case fails with `0 frames ahead of the held ack, expected exactly one`, and frame_turn_under_ack_stream fails too. The run on ed0dddb used -B because the object folder held a binary built before the case was added. The cycle counts above run from the first handshake, so they include the 1,500 or so cycles of the held op_ready.

The scratch copies of ed0dddb were also run with `+verilator+seed+2` to `+verilator+seed+4`, and the copy of a125ce9 with seeds 2 and 3. Every run of ed0dddb passed with 1 TIMEOUT, 1 frame and no descriptor ahead of the ack, and both runs of a125ce9 failed with 4 TIMEOUT and 1 descriptor ahead.

## Not checked in the held-ack case

- Only ACK jobs are used. Neither a REJECT job before the held ack nor a held reject is set up.
- The window updates do not advance una, so the frame that goes first carries no bytes that the held ack covers. The case counts jobs and does not check the data.
- The case checks only how many jobs go ahead of the ack, not the cycle bound of its wait (782 + 22 cycles in the specification).
- Only the start with the expiry's turn is set up. An ack that waits after a TIMEOUT job, when the ack has the turn, is not.
- Three checks were not seen to fail on any copy: the first window update taken before the expiries fall due, no TIMEOUT before it, and all four expiries served after the held ack.
- Holding op_ready low for 1,500 cycles is a device of the testbench. The context cache does not stall that long.
