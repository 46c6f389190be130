# Target engine unit testbench

tb/unit/tgt/tb_tgt.v runs the target engine in Icarus (`make -C tb/unit/tgt`) against a stub context responder. The stub takes each RECEIVE after a random delay, checks its code, target and arguments against the frame, and answers with the status the test chose for that frame, a context holding fixed peer fields and local generation, and the expected byte in res_aux. Frames are offered on rxd with random gaps in the payload, and txa_ready, op_ready and seg_ready are random. In the stream cases the stub answers after a fixed delay and turns an ACCEPT without room into ZERO_WINDOW, as the cache does.

    streams: 2304 frames, 1565 accepted with payload, 3747 segments
    27619 passed, 0 failed

The run takes 8 s.

## Cases

- Accepted frames of 1, 256, 300, 700 and 1,280 bytes at message block offsets 0, 3 and 9, with and without the last-of-message flag. Every RX_SEGMENT is checked word by word: header word, both record words (index, port, first and last flags, message id, byte offset, data length, sequence, connection) and the data bytes.
- DUPLICATE, ZERO_WINDOW and REJECT answers: the payload is discarded, no segment leaves, and the ack or reject carries the fields of the reply table in the specification (window 0 for ZERO_WINDOW, echoed sequence and generation in a reject).
- DROP with a source that differs from the context (drop event with the index), DROP with a matching source, DISABLED and ECC_ERROR: no reply, no segment, four drops counted, one drop event.
- Staging full: six 1,280-byte frames with seg_ready held low take 30 of the 32 blocks, the window argument falls by 5 each time, the next 1,280-byte frame is offered with room = 0, and a 200-byte frame still fits. All segments leave in order once seg_ready returns.
- Reset in the middle of a payload copy, then a frame offered in the first cycle after it: only the new frame's segment leaves, and the counters restart.
- Streams of back-to-back frames for one and for three targets. The next header is offered 0 to 8 cycles after the previous frame's last payload word (0 means with that word). Each gap runs against five seg_ready patterns (random, always ready, one cycle in three, 40 of 48 cycles stalled, alternate cycles), with the result in the cycle after RECEIVE and an always-ready txa, or one to three cycles later and a random txa. Lengths run from 0 (probe) to 1,280 bytes, and DUPLICATE, REJECT, DROP and DISABLED answers are mixed in. One more stream for each gap holds seg_ready low until the staging is full (six 1,280-byte frames and a 300-byte frame take all 32 blocks, and the next two frames get ZERO_WINDOW), then lets it drain. Every segment is checked as above, and every accepted block must leave exactly once and in order. The RECEIVE window and room are checked against a count of staged blocks that frees a block when its segment's last word is taken. The engine may free a block up to one segment earlier than that.

## Planted faults

`make -C tb/unit/tgt mutants` plants each fault in a copy of the RTL under build/mac and runs the testbench on it. It fails unless every fault makes the testbench fail, and it did fail when given a comment-only edit and an edit whose text is not in the file. All 8 faults are caught (64 s). The last two pass the testbench without the stream cases (289 passed, 0 failed).

| Fault | Result |
|---|---|
| ack window one too high | 25733 passed, 1886 failed |
| last-segment flag set without last of message | 27099 passed, 520 failed |
| reject carries our index as the receiver index | 27466 passed, 153 failed |
| room always set | 27660 passed, 188 failed |
| drop event on every DROP | 27748 passed, 2 failed |
| record queue pointer not reset | 21412 passed, 2532 failed |
| block release lost when it meets an ACCEPT result | 22706 passed, 2279 failed |
| last record lost when the next header is waiting | 23652 passed, 231 failed |

## Early record write after the last word

The record of a frame's next block is written with the last word of the block before it. The guard `!rxd_pay_last` in record_we stops that write after the frame's last word. A copy without the guard passes all 27,619 checks, stream cases included. We also ran it in lockstep with the design on the same inputs for the whole test, and no output or taken record differed in 307,644 cycles. The extra write goes to the slot of the next frame's first record. The engine takes the next header only in S_IDLE, so the next ACCEPT rewrites that slot at least 4 cycles later, and the slot becomes readable only when that frame's first block is complete. The staging accounting also keeps the slot clear of unread records. With 32 blocks and at most 31 records pending beside the one held in tgt_segment, the slot is at worst the held record's, which the streams reached. The fault is therefore equivalent at the ports, and so is dropping `len != 11'd0` from the ACCEPT write (same result). The guard stays so that each block is written once.

Because no port shows the extra write, the case `segment record written once per accepted block` was added later. It watches the write port of the record store and requires exactly one write for each accepted block. The RTL passes it (30,084 passed, 0 failed, 2,349 frames), and the copy without the guard fails it (30,083 passed, 1 failed, 1,629 frames with one write too many). That copy is also a row of the unit's mutants.py. The case reads an internal port of the engine, the only one in this test that does.

## Not covered

- The real context cache. The stub does not model RECEIVE's decisions, so the pairing of frame and status is chosen by the test.
- Back-pressure from the MAC on txa for longer than a few cycles.
- Line coverage was not measured.
