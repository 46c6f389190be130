Design review
=============

The architecture was reviewed against the requirements before design work started. Each fault below was shown with a concrete failing case, and the architecture was changed to the fix given. A second reading of the plan raised six further cases (C1 to C6), the two Murphi models raised the rows marked M, and a review of the specification's changes to the architecture raised the rows marked R. A row stays open until the test or run that covers it exists and passes. Statuses are from the long top-level runs on commits 129f3a7, 360a9bd, 706e8ec, 9a5168f and fe7907e (runs/tb-long-2.md, runs/tb-long-3.md, runs/tb-long-5.md, runs/tb-long-6.md, runs/tb-long-7.md).

The models are run with ``make -C model`` (runs/model-protocol.md and runs/model-pipeline.md). The top-level cases are in tests/cases/ and run with ``make -C tb long``. All pass with their reference-model checks on fe7907e (runs/tb-long-7.md) and, with the two cases of row M7 added, on bc93707 (runs/tb-long-9.md). On 9a5168f long_resets failed one SRAM setup check, fixed in fe7907e (runs/tb-long-6.md, runs/sram-pad-reset.md). The smoke cases pass with their reference-model checks (``make tb-smoke``, 11 of 11). The unit tests named here pass (``make -C tb/unit/ctx``, ``hl``, ``ini`` and ``mac``), and so does the host-model interop test (``make host-interop``, 18 of 18).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - After a reclaim (generation 5 to 6) a CONNECT_DATA and two DATA frames under 5 each drew a reject, each reject restarted the replay, and each replayed CONNECT_DATA reopened the connection and delivered bytes 0 to 1,279 again. A late duplicate CONNECT_DATA reset the expected byte and jammed the connection.
     - high
     - A 4-bit connection number in every frame, echoed in acks and rejects. The target opens only for a new number and handles a repeat CONNECT_DATA as DATA. The initiator acts only on acks and rejects of its current connection.
     - Protocol model (all configurations, seed_reopen fails as expected). model_reconnect_reclaim, model_stale_connect.
     - closed (model, model_reconnect_reclaim and model_stale_connect pass)
   * - 2
     - RECEIVE on X, ACK on Y, ACK on X: the second X operation read the RAM before the first wrote it, got no U bypass and found nothing in the recent-write table, and wrote back the old expected byte.
     - high
     - C takes the U register whenever the operation in U is on the same target, and the recent-write table covers distances 3 to 5. The target compare is registered one stage early.
     - Pipeline model X, Y, X (seed_no_bypass, seed_short_table and seed_no_stall fail as expected). tb/unit/ctx distance cases 2 to 6. long_cache, model_pipeline_xyx.
     - closed (model, unit test, model_pipeline_xyx and long_cache pass, runs/tb-long-5.md)
   * - 3
     - A fill for X chose V as victim while an ACK on V was still in the pipeline, and the ACK's update was lost after its completion was posted.
     - high
     - A way is busy while an operation ahead of the fill has yet to write it, a fill waits while both ways are busy, and an operation that read the set before a fill's write and hit the victim way goes to the miss path. With the write-through cache a victim is always clean.
     - Pipeline model (seed_no_busy and seed_no_redirect fail as expected). long_cache, model_pipeline_reentry.
     - closed (model, model_pipeline_reentry and long_cache pass, runs/tb-long-5.md)
   * - 4
     - A retrain reset the link layer with the physical layer, so held packets were never replayed, sequence numbers disagreed and payload credits went negative.
     - high
     - Training resets only the physical layer. Sequence numbers, retry buffers, ack state and credits are kept, and the ready beats carry each side's expected sequence.
     - Host link unit test (tb/unit/hl, retrain mid-packet and both physical-layer resets). long_resets (lane skew and both physical-layer resets).
     - closed (unit test and long_resets pass, runs/tb-long-7.md)
   * - 5
     - An SRAM domain reset alone cleared one side of a FIFO, so old writebacks ran again or queued fills were lost and parked operations hung.
     - high
     - Both sides of every crossing reset together through a handshake, and fills and writebacks stay queued until the SRAM side confirms them.
     - tb/unit/ctx SRAM-side reset in mid-traffic. long_resets (each domain alone, an access in the first cycle after).
     - closed (unit test and long_resets pass, runs/tb-long-7.md)
   * - 6
     - The descriptor waited behind a payload packet buffered for its CRC, and the SEND miss waited behind eight fills, for 2,050 to 2,150 ns.
     - high
     - Payload is written into its replay block as it arrives, and the SEND that starts a message on an idle port has fill priority. The budget is 1,676 ns with the measured unit times (specification, section Budgets).
     - smoke_latency and rates_latency (2,000 ns limit with three ports loaded and a cache miss). tb/unit/ini idle_priority cases for the idle-port rule.
     - open (rates_latency probe 3 at 2,005.1 ns on 7eb80a8, smoke_latency 1,828.3 to 1,851.8 ns, runs/idle-port-priority.md)
   * - 7
     - A cached line with its codes is 288 bits, and eight EBRs cannot read both ways in one cycle.
     - medium
     - Eight EBRs per way. The cache uses 34 (16 data, one MRU, one for the tags and 16 for the two copies of the writeback lines).
     - Synthesis of the context cache alone (runs/ctx-ooc.md, 34 DP16KD) and placement of the whole device (runs/pnr-full-5.md, 190 DP16KD placed, the cache's 34 in the block RAM row at y = 22).
     - closed
   * - 8
     - An ack covering five blocks needs five dependent block-table reads, which do not fit in U.
     - medium
     - The initiator walks the chain before it issues ACK and passes the new head, new first unacknowledged byte and old head. C checks the old head.
     - tb/unit/ini (acks of one, five and a full window of blocks).
     - closed
   * - 9
     - With three one-block messages behind a one-block window, neither the second frame nor the first completion could find its message id.
     - medium
     - A 128-slot message table per port and a slot number in each block entry.
     - tb/unit/ini. long_credits_window.
     - closed (tb/unit/ini and long_credits_window pass)
   * - 10
     - A double-bit error in word 3, which alone held the head block, stranded 64 sent blocks and lowered the port's payload credit for good.
     - medium
     - The in-flight entry keeps the head block with parity, so the messages fail and the blocks are freed.
     - long_ecc and long_ecc_held (free block count back to 128).
     - closed (long_ecc and long_ecc_held pass)
   * - 11
     - With every output registered at the pads, the write-to-read change left 0.6 ns of margin and the read-to-write change depended on the SRAM turn-off time.
     - medium
     - One idle cycle at each turnaround.
     - SRAM interface budget (I/O timing budget, section SRAM), the contention check of tb/unit/ctx at every turnaround, the SRAM model checks of tb_models (write straight after a read, read straight after a write) and the top-level contention check, which catches a missing write-to-read idle cycle in long_cache (runs/sram-contention-check.md). long_sram_turnaround puts reads within 64 ns before writes at the top level and fails without the read-to-write idle cycle, and every top-level case fails on a change of direction without an idle cycle at the pins (runs/sram-read-write.md).
     - closed
   * - C1
     - DATA overtakes its CONNECT_DATA at connect, draws a reject, and the replay under a new number delivers the first blocks of the message a second time.
     - medium
     - Every RX_SEGMENT record carries the message id and byte offset, and the controller places data by offset and discards bytes it already has.
     - Protocol model (seed_append fails as expected). model_reorder_at_connect.
     - closed (model and model_reorder_at_connect pass, runs/tb-long-3.md)
   * - C2
     - After an engine reset a lost dirty line left a context with an old una and head and an old send_conn, so a new message reused sequence numbers the target had already received and completed without delivery.
     - high
     - Write-through cache. After an engine reset a scrub closes both directions of every context, sets head and tail invalid and una to nxt, raises local_gen by 2048 and advances send_conn by 4.
     - Protocol model protocol_reset (seed_scrub_conn and seed_scrub_gen fail as expected). long_resets, model_engine_reset_scrub.
     - closed (model, long_resets and model_engine_reset_scrub pass, runs/tb-long-7.md)
   * - C3
     - After a message failed, the send state stayed open, so the next message went out as DATA beyond the target's expected byte and failed too.
     - medium
     - A failure closes the send state, and the next message starts with CONNECT_DATA under a new number.
     - Protocol model (seed_fail_open fails as expected). model_fail_then_send.
     - closed (model and model_fail_then_send pass)
   * - C4
     - With one end of the host link reset alone, its sequence numbers restarted at 0 while the other end kept its own, and the link could not make progress.
     - high
     - A fresh flag in the ready beats. A side that sees it clears its link state before it enters RUN.
     - tb/unit/hl with one side reset past TS_HOLD, and the host-model interop test with a long controller reset.
     - closed
   * - C5
     - 4-bit connection numbers wrap, so an old CONNECT_DATA could look new.
     - medium
     - A CONNECT_DATA opens a new connection only if its number is ahead of the recorded one by 1 to 7 modulo 16. Any number opens a closed receive state.
     - Protocol model (seed_any_conn fails as expected). model_stale_connect.
     - closed (model and model_stale_connect pass)
   * - C6
     - Evicting a clean line with a double-bit error ended its quarantine, because the next fill read the good SRAM copy.
     - medium
     - The line is written back with a deliberately uncorrectable code, which survives eviction until a CONFIG_WRITE.
     - Pipeline model (seed_clean_evict fails as expected). tb/unit/ctx quarantine across eviction. long_ecc, model_ecc_quarantine_evict.
     - closed (model, unit test, long_ecc and model_ecc_quarantine_evict pass)
   * - M1
     - Two operations parked on one target re-entered on consecutive cycles, and the second missed the first one's update.
     - high
     - The same-target stall applies to re-entries and fills as well as new operations.
     - Pipeline model run 2 of its record. model_pipeline_reentry.
     - closed (model and model_pipeline_reentry pass)
   * - M2
     - A re-entered operation reached E after a newer operation of its target had parked, and parked behind it.
     - high
     - A re-entered operation parks only on a miss or an eviction. A new operation parks behind a target's miss-queue entry until three cycles after its last re-entry.
     - Pipeline model run 3 (seed_no_park_flag fails as expected). model_pipeline_reentry.
     - closed (model and model_pipeline_reentry pass)
   * - M3
     - An operation sent to the miss path while its line was still cached raised no fill, and after the eviction nothing fetched the line (deadlock).
     - high
     - A park caused by an eviction raises a fill request for its target, even while the line is still in the cache.
     - Pipeline model run 4. long_cache.
     - closed (model and long_cache pass, runs/tb-long-5.md)
   * - M4
     - An operation entered when the writeback queue had room for the operations in flight but not for it.
     - medium
     - A issues only while the queue has room for every operation from T to W and the new one.
     - Pipeline model run 1.
     - closed
   * - M5
     - With reordering not bounded, every reject moved send_conn on by one until an ack from an earlier use of the same number came back and advanced una past bytes the open connection had not received. The message then failed with no loss.
     - low
     - None in the design. It relies on a frame never outliving 16 connection changes of its context, and the network model allows two overtakes.
     - finding_unbounded_delay in ``make -C model findings``.
     - open
   * - M6
     - Connection numbers of a smaller range (8, rule 1 to 3, scrub step 2) failed one message after an initiator engine reset, because two rejected connections had left the initiator ahead of the target's recorded number.
     - low
     - The design's 16, 1 to 7 and 4 leave room for two unrecorded connections and pass. More than two fail one message, after which the next opens normally.
     - protocol_reset at the design's values.
     - accepted
   * - M7
     - An engine reset of the receiving NIC loses segments that were acknowledged and still staged toward the controller, while the sender reports delivery.
     - medium
     - A target's ack is held until the controller's link layer has acknowledged every segment it covers. The host link counts acknowledged RX_SEGMENT packets per port and the target engines release their held acks against those counts. Both counts restart at an engine reset, and nothing is counted in clk_htx from the reset until the link's own clear. REJECT is sent at once.
     - tb/unit/tgt (no ack before the delivery model has its segments, queue full). finding_end_to_end (acks sent at once, fails) and held_end_to_end (held acks, passes) in ``make -C model findings``. model_target_reset_staged and model_target_reset_retry, whose reference checks require every block of a message reported delivered at the host across an engine reset.
     - closed (with the RTL of b51db13 the testbench and the reference check both fail the two cases, with 0 of 8 and 6 of 8 blocks of a delivered message at the host. Both pass on 6cecc4b and bc93707 (runs/tb-long-9.md), each with its reference check. The protocol model passes with held acks and shows the loss with acks sent at once. A reject that passes a held ack can bring back M5, which the model bounds like the network)
   * - R1
     - A host-link end reset alone and held down longer than the training hold entered RUN on the other end's stale ready-beat sequence, so every packet afterwards was dropped as behind and the link never recovered.
     - high
     - A cleared bit in RDY beats. A side sending fresh enters RUN only after RDY beats with cleared set, and starts its sequence and ack pointer at 0.
     - tb/unit/hl with one side reset past TS_HOLD, and the host-model interop test with one end reset alone.
     - closed
   * - R2
     - An engine reset cleared the NIC's egress sent counts while the controller kept its cumulative grants, so about half of all engine resets closed the record and segment classes for good.
     - high
     - Every engine reset ends with a fresh start begun by the NIC, which clears every link-layer counter on both ends together.
     - tb/unit/hl and the host-model interop test, each with an engine reset in mid-traffic.
     - closed
   * - R3
     - The MAC dropped the initiator's zero-length window probe, so a target that had advertised a zero window was never asked again and every held message failed after the retry limit.
     - high
     - The MAC passes DATA frames without payload to the target engine, which acknowledges them with the current window.
     - tb/unit/mac window-probe case.
     - closed
   * - R4
     - sram_clk left the FPGA edge aligned with the SRAM inputs, because the forwarded clock and every pad register ran on clk_sram, so the CLKOS3 phase could not move them apart.
     - high
     - Budget in the I/O timing budget. The forwarded clock comes from clk_core and the pad registers from the phase-shifted clk_sram.
     - I/O timing budget, section SRAM, and the SRAM setup and hold checks of the smoke cases.
     - closed
   * - R5
     - A receive PHY reset was read as stopping clk_hrx and then waiting for a clk_hrx edge to release it.
     - high
     - None needed. The divider reset is a 16-cycle pulse counted in clk_htx, which keeps running, so the divider restarts by itself. The specification now says so.
     - tb/unit/hl receive PHY reset case.
     - not a fault of the design
   * - R6
     - With the other ports loaded by small messages, the fill of a priority SEND could wait behind a half-full writeback queue served first, adding about 520 ns.
     - medium
     - A priority fill goes ahead of the writeback queue whatever its level.
     - smoke_latency under load, and the tb/unit/ctx fill-priority case.
     - closed
   * - R7
     - 256-byte messages are not the worst case for the SRAM. With every operation missing, the load passes 70 % below 95-byte messages, and with the write-through cache an all-hit load of 1-byte messages reaches 100 %.
     - medium
     - None in the design. The customer's figure is stated at 256-byte messages, which the design meets. The limit on smaller messages is recorded in the specification's budgets.
     - Arithmetic in the specification's budgets.
     - accepted
   * - R8
     - After a double-bit error the initiator freed the target's blocks, and a later CONFIG_WRITE could restore a tail that named a freed block, linking the next message into another target's chain.
     - medium
     - CONFIG_WRITE leaves head and tail invalid and una equal to nxt, whatever the controller writes.
     - tb/unit/ctx CONFIG_WRITE case.
     - closed
   * - R9
     - The power-up scrub posted an ECC event for nearly every context, because the SRAM holds random data, and the record that ends the scrub was dropped.
     - medium
     - The scrub counts uncorrectable contexts without posting an event for each, and posts the end record.
     - tb/unit/ctx scrub case (both counts in record 7 and no other event). long_resets engine reset case.
     - closed (unit test and long_resets pass, runs/tb-long-7.md)
   * - R10
     - The SECDED code covered the context index but not the word position, so a stuck sram_a[1] or sram_a[2] returned another word of the same context that decoded clean.
     - low
     - The word number is folded into the check bits with the index.
     - tb/unit/ctx address-fault cases (a word read from another word's place, an all-zero context under every index).
     - closed
   * - R11
     - An ack went ahead of data only when the MAC took the request, not once data frames were in the 4 KB transmit FIFO, so a loaded round trip reached 73 µs.
     - medium
     - Each MAC has a control-frame queue of three frames, sent at the next frame boundary ahead of queued data, with a credit that bounds how long control frames can hold data back. The loaded round trip is bounded at 42 µs (specification, section Budgets). The network monitor's resend window is 58.3 µs, slightly wider than the 56.5 µs before, because it rests on the data FIFO, which the control queue does not shorten. With the frame turn of row R19 it is 67.9 µs.
     - tb/unit/mac control-queue checks (25 of 25 planted faults caught). rates_bidir_hit and rates_bidir_miss (largest round trip). Every long case under the 58.3 µs window (runs/tb-long-9.md), and under the 67.9 µs window since row R19 (runs/tb-long-11.md).
     - closed (round trip 11.6 and 14.3 µs at the most, runs/rates-1.md, and every long case passes on bc93707)
   * - R12
     - The miss queue has 12 entries on a written argument, and nothing in the RTL detected an overflow.
     - medium
     - A sticky overflow flag and the largest occupancy since reset in MISS_QUEUE (0x0063). The flag posts error record 9 once.
     - tb/unit/ctx occupancy assertion (fails with the queue cut to 6 slots), tb/unit/reg record 9 checks. rates_bidir_miss reads MISS_QUEUE after its window.
     - closed (largest occupancy 5 of 12 in rates_bidir_miss and 9 in the cache unit test, flag clear, runs/rates-1.md)
   * - R13
     - The host link's shared sequence table gives the starts of packets snd and una from one LUT RAM read on alternate cycles, on a written argument only.
     - medium
     - None needed in the design.
     - tb/unit/hl compares every start read with a shadow of the stored packets and fails on a stale read (caught with the read phase flipped and with the snd guard removed).
     - closed
   * - R14
     - The SRAM pad registers and the controller's synchronously reset flops sampled rst_sram, which is asserted asynchronously, so they could go metastable at assertion.
     - medium
     - They take rst_sram_sync, asserted and released through two clk_sram flops, and the asynchronous SRAM-side reset is held until that copy releases (specification, section Resets).
     - tb/unit/ctx SRAM-side reset of 1 and 4 cycles at each of 21 clk_sram edges around a write's command, each followed by a read-back of the context from the SRAM model (a missing rewind after the restart is caught).
     - closed
   * - R15
     - In the 16 KB rates cases a sender with three full frames in a 16-block window sent the one open block as a frame of its own, 70 or 71 times a port in 5 ms, so payload reached 0.929 Gb/s sending and 0.928 Gb/s receiving against the 0.933 Gb/s that the message sizes allow.
     - low
     - With blocks in flight a frame leaves only if five blocks or half the window are open (specification, section Initiator).
     - tb/unit/ini sending-rule cases (four fail on the earlier rule). rates_oneway counts short frames inside a message (283 on the earlier rule) and both 16 KB cases hold payload to 0.933 Gb/s.
     - closed (0 short frames and 0.933 Gb/s a port in rates_oneway and rates_receive, runs/rates-2.md and the release run of runs/release-1.0.md)
   * - R16
     - The host link's receiver classed a copy of the packet it had just taken as ahead of the expected sequence when the copy's header came in the check cycle of the original, so it sent a NAK and drew a needless replay.
     - low
     - The duplicate test is made in the decode stage against the expected number and the one after it, and corrected in the same way as the in-order test.
     - tb/unit/hl copies of an accepted packet after one to six gap beats, each dropped without a NAK or a second write (the copy after one gap beat fails on the earlier receiver).
     - closed (tb/unit/hl passes)
   * - R17
     - The initiator took a timer expiry only while no ack or reject waited, so a steady ack stream could hold back every retransmit, and RETX_TIMEOUT had no bound under load.
     - medium
     - An expiry and a waiting ack or reject are taken in turn, and the timer scan holds while an expiry waits. The TIMEOUT job then starts at most RETX_TIMEOUT + 1,864 engine cycles after its restart, plus the waits of the three jobs ahead of it (specification, section Initiator).
     - tb/unit/ini expiry_during_back_to_back_acks (no TIMEOUT in 8,800 cycles and 312 acks on the earlier initiator).
     - closed (tb/unit/ini passes). The resend frame is a frame job, which row R19 bounds.
   * - R18
     - With all 128 in-flight entries valid, an ack or reject for a target without an entry kept the target lookup busy for good, and the initiator took nothing more.
     - high
     - A lookup ends after its 16 rows whether or not a free entry was found. A descriptor for a new target always finds one, because it needs a free block.
     - tb/unit/ini stray_acks_with_full_table (nothing taken after the stray ack, 0 of 128 messages completed on the earlier lookup, and a lookup at half speed fails its 24-cycle limit) and stale_connection_with_full_table (runs/ini-unit-gaps.md).
     - closed (tb/unit/ini passes)
   * - R19
     - Acks and rejects went ahead of every frame job, so acks arriving back to back could hold a resend frame back after its TIMEOUT job without bound.
     - medium
     - After an ACK or REJECT job a ready frame goes before the next ACK or REJECT, so a ready frame waits at most 2,233 engine cycles with no expiry found (specification, section Initiator). The frame that goes ahead of a waiting ack can be a resend from the first unacknowledged byte that the ack replaces, so while an ack waits for it no descriptor and no second expiry goes first, and the monitor's resend window gained the ack's wait at the initiator, 9.65 µs (specification, section Budgets).
     - tb/unit/ini frame_turn_under_ack_stream (0 of 3 resend frames while 280 acks were taken on the earlier initiator). long_resets (a resend 67.8 µs after its ack when descriptors and expiries could also go ahead of a waiting ack).
     - closed (tb/unit/ini passes). A descriptor still waits behind every waiting ack and reject.
   * - R20
     - A RDY with fresh = 1 in the gap beat right after a good trailer cleared the host link receiver's expected sequence a cycle before the trailer's check advanced it, so the fresh peer's packet 0 was dropped without a NAK and later acknowledged. A peer that follows the training rules sends TS beats and at least 16 fresh RDY beats first, so it cannot send a lone fresh RDY there.
     - low
     - The check does not advance the expected sequence in the cycle after a fresh RDY.
     - tb/unit/hl tb_rx_fresh_gap (packet 0 dropped and the expected sequence left at 1 on the earlier receiver).
     - closed (tb/unit/hl passes)
