Specification of the four-port RDMA NIC
=======================================

The NIC is one LFE5U-85F between a storage controller and four 1000BASE-T PHYs. The controller writes payload and work requests over a source-synchronous host link. Each port sends the payload to its targets in UDP/IPv4 frames of our transport, holds it in a 32 KB replay buffer until the target acknowledges it, and then returns a completion record with hardware time. The same port receives messages from remote initiators, acknowledges them and passes them to the controller as received-message segments. Per-target state lives in an external 512K×36 synchronous SRAM behind a write-through context cache.

The pins, registers, host-link beat and packet formats, and the outcome of every race at a port or register are in the interface specification, and the pin and bank plan has its own note.

Network transport
-----------------

Frames
~~~~~~

A frame is Ethernet II, IPv4 without options, UDP, a 24-byte transport header and 0 to 1,280 bytes of payload. Network fields are big-endian.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fields sent
   * - Ethernet
     - Destination = the context's peer MAC, source = the port MAC, type 0x0800
   * - IPv4
     - 0x45, DSCP and ECN 0, total length = 52 + payload, identification = per-port frame counter (0 after an engine reset), flags 0x4000 (DF), TTL 64, protocol 17, header checksum, source = port IP, destination = the context's peer IP
   * - UDP
     - Source = port UDP port, destination = the context's peer UDP port, length = 32 + payload, checksum always computed (a result of 0x0000 is sent as 0xFFFF)

A received frame is dropped and counted unless every check passes: destination MAC equal to the port MAC, type 0x0800, version 4 and IHL 5, MF = 0 and fragment offset 0, protocol 17, destination IP equal to the port IP, destination UDP port equal to the port's, IP total length in 52..1,332, frame length exactly 14 + total length + 4, UDP length = total length − 20, transport payload length = total length − 52, transport version 1, opcode 1 with a payload of at least one byte, opcode 2 with any payload (a DATA frame without payload is the window probe) or opcode 3 or 4 with none, a correct IP header checksum, a nonzero and correct UDP checksum, a correct FCS and no RX_ER inside the frame. TTL, DSCP, DF and identification are ignored.

Each MAC transmitter serves two requests with one frame builder. A data frame request from the initiator is taken when the builder is idle and the transmit FIFO has room for the longest frame (169 entries, and two more because the fill level lags the builder), and its fields are captured at once, so the payload can follow in the next cycle. An ack or reject from the target engine is taken when the builder is idle and the control queue has room for a whole control frame, and it goes ahead of a waiting data request. It is read in place while its checksums and headers are built, and its ready is asserted when the last header entry is written, 17 engine cycles after the request was taken up. The target engine holds the request until then. Acks and rejects carry no payload, so the transmitter ignores their length, sum and payload inputs. Because a data frame is taken only with room, the builder never stalls inside a frame on the FIFO, and an ack waits for at most one data frame to be written.

Data frames go into the 68 × 512 transmit FIFO. Its write pointer is published toward clk_core only once 12 entries or the frame's last entry are written, so the RGMII side never starts a frame that could run dry. Acks and rejects go into a control queue of 68 × 32 entries in distributed RAM, which takes any frame of up to nine entries (72 bytes, so an IEEE 802.3x pause frame fits as well). Its frame count is published when a frame's last entry is written, so clk_core sees only whole control frames. The builder takes a control frame while at most 21 entries are in use, so the queue holds three acks of nine entries.

The byte sequencer chooses its source after the inter-frame gap, at a frame boundary only, and sends the whole frame from that source. A waiting control frame goes first, so an ack leaves at the end of the frame on the wire, ahead of any queued data. To keep a stream of acks from holding data back, the sequencer keeps a credit of up to 96. Each control frame sent while a data frame is also ready costs 32, and every data entry sent earns one back. With less than 32 the ready data frame goes first. Credit starts full after every reset. At 256-byte frames each way and one ack per frame, a data frame earns 41 for each 32 spent, so the credit stays full and the rule never delays an ack. Frame format, FCS, preamble and gap are the same for both sources.

Transport header
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - [7:4] version 1, [3:0] opcode: 1 CONNECT_DATA, 2 DATA, 3 ACK, 4 REJECT
   * - 1
     - [7] last of message, [6:4] 0, [3:0] connection number (data frames: the sender's, ACK and REJECT: echoed from the frame answered)
   * - 2:3
     - Receiver's context index
   * - 4:5
     - Sender's context index
   * - 6:7
     - [11:0] generation. Data frames carry the target generation the sender holds, ACK and REJECT carry the target's current local generation.
   * - 8:10
     - Sequence of the first payload byte (REJECT: the frame's sequence echoed)
   * - 11:13
     - Cumulative ack, the target's expected byte (ACK only)
   * - 14
     - Window in blocks (ACK only)
   * - 15
     - Message offset in blocks of the frame's first byte (data frames)
   * - 16:19
     - Message id (data frames). REJECT: [16:17] the frame's generation echoed, [18:19] 0.
   * - 20:21
     - Payload length in bytes
   * - 22:23
     - 0

A context is bidirectional. Index k holds our send state toward peer k and our receive state for peer k's messages. Every frame carries the receiver's index, which the controller configured on both sides, so the receiver needs no lookup by address. It checks the frame's source MAC, IP and UDP port against the context instead.

Sequence numbers and blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sequence numbers count bytes modulo 2^24, and "a before b" means (b − a) mod 2^24 in 1..2^23 − 1. Payload is held in blocks of 256 bytes. A message starts on a new block, is at most 16 KB (64 blocks) long, and uses exactly its length in sequence numbers, so a 1-byte message uses one sequence number and a whole block. A frame carries blocks of one message only, at most five (1,280 bytes), and ends at a block boundary or at the message end. Cumulative acks therefore fall on those boundaries.

Connections and generations
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The initiator numbers its connections to a target with 4 bits and moves send_conn on by one each time it starts one. The target keeps recv_conn, the number of the connection it has open. A CONNECT_DATA opens a new connection when the receive state is closed (any number), or when its number is ahead of recv_conn by 1 to 7 modulo 16. A CONNECT_DATA under recv_conn is handled as DATA, and one whose number is behind (ahead by 8 to 15) is rejected as stale.

The target's local generation (local_gen) rises when it drops receive state, and the initiator holds the target's generation as target_gen. Every data frame carries target_gen, and the target rejects a frame of any other generation. Generations catch all stale state, so correctness never depends on when reclaim happens.

Initiator
~~~~~~~~~

A send to a target with no open connection goes out as CONNECT_DATA at the sequence of the first held byte under a new connection number. The initiator does not wait for a reply and goes on with DATA frames under the same number while the window allows. The window of a new connection, opened by a send or by a replay, is the FIRST_WINDOW register. Every ack of the current connection and target_gen replaces it, also when nothing is in flight. A block may be sent only while its position in the held chain, counted from the head block, is below the window. A frame is limited to five blocks, the message's last block and the end of the chain. A frame leaves only if at least five blocks or half the window are open, and otherwise waits for the next ack or the timer. With nothing in flight the whole window is open, so a window under five blocks still lets frames out. A window edge therefore cuts no frame of a long message below five blocks unless the window is under ten blocks.

Acks and rejects that do not echo the current connection number are counted and ignored, and so are rejects of a target without an in-flight entry. An ACK of such a target goes to its context as a window update (ACK with the old-head flag clear), so the next send starts from the target's last window. It applies only if it echoes the current connection and target_gen and equals una, and is otherwise counted and ignored. Its source address is not compared, because no entry holds the peer's address. The target lookup ends after its 16 rows even when all 128 entries are valid, so such an ack takes no longer than one that finds its entry in the last row. For the current connection:

- An ACK under target_gen whose ack lies after una and not after nxt advances una, frees the covered blocks and posts a delivered completion for each message whose last byte it covers. The retry count is cleared and the timer restarts.
- An ACK equal to una only replaces the window (a window update). The retry count is cleared and the timer is not restarted, so probes go on.
- The first REJECT, or ACK under another generation, makes the initiator take the target's generation, move send_conn on by one, set the window to FIRST_WINDOW and replay every held byte from una in order, starting with CONNECT_DATA. Later rejects of the old connection no longer match, so one lost connection costs one replay.

A target whose staging is full acks with a zero window instead of rejecting. The initiator then waits for a window update or probes on its timer with a zero-length DATA frame at una, which carries the head block's message id and offset and sends no byte beyond the window. No probe carries payload, and a probe is DATA even when a CONNECT_DATA is owed. A zero window can only come from an ack of the current connection, so the target has that connection open.

Each in-flight target has a retransmit timer of RETX_TIMEOUT engine cycles, restarted at entry creation, on ack progress, on a replay and on every resend. An expiry with fewer than RETRY_LIMIT resends so far rewinds the cursor to una and resends under the same connection number, starting with CONNECT_DATA (which an open target handles as DATA), or sends a probe when the window is zero. The expiry after RETRY_LIMIT resends fails every held message of the target with reason 1 (timeout), or 2 (link down) when the port's RXC is missing at that moment. A failure closes the send state, sets the chain empty and una to nxt, so the next message starts with CONNECT_DATA under a new number. With RETRY_LIMIT = 8 a dead target gets eight resends and fails at the ninth expiry, 9 ms after the last progress with the reset values.

The timers are compared one entry per engine cycle, so each entry is compared once in 128 cycles. The scan stands still while a found expiry waits, and the two entries behind it in the read and compare stages are compared as soon as it is taken. When a timer expiry and an ack or reject wait together, the initiator takes them in turn, so a due expiry waits for at most one ack or reject job. No descriptor job starts while an expiry waits, and a frame job only when a waiting ack gives it its turn (below). With no other expiry found first, the TIMEOUT job of an entry therefore starts at most RETX_TIMEOUT + 1,864 engine cycles after its restart (22.4 µs beyond the timeout), plus what the three jobs ahead of it wait for their context results, for the payload stream and at the completion output. The terms are:

- 128 cycles until the expiry is seen. The first compare after the count reaches RETX_TIMEOUT falls within 128 cycles, and the expiry reaches the sequencer in the next cycle. A value below 3 gives 131 cycles, because the first compare of a new start time comes three cycles after the restart at the earliest.
- 782 cycles for the rest of the job under way, which started at least one cycle before the expiry was seen. An ACK or REJECT under way is already the one ack job, so the longest here is the TIMEOUT of another entry that fails 128 one-block messages, 13 cycles for the entry and the operation, 2 for the free walk and 6 for each block freed with its completion.
- 22 cycles for the frame job of a ready frame that the ack gives its turn to.
- 932 cycles for one ACK or REJECT job. The longest is an ACK that covers 128 one-block messages, 19 cycles for the target lookup, 6 for the entry load, 128 for the block walk, 6 for each block freed with its completion and 11 for the other steps.

A descriptor job takes at most 519 cycles, and none starts while an expiry waits. Each expiry found first adds at most its own TIMEOUT job, one more ACK or REJECT job and the job under way when it was found.

After an ACK or REJECT job, a frame that is ready goes before the next ACK or REJECT. A frame is ready when the sendable scan has picked its entry, the payload stream is idle and no header waits at the MAC. With acks arriving back to back, a ready frame therefore waits for at most one ACK or REJECT job, plus an expiry or descriptor job by the rules above. With no expiry found after it is ready, its frame job starts at most 2,233 engine cycles (26.8 µs) after it is ready, plus what the jobs ahead of it wait for their context results, for the payload stream and at the completion output. The terms are:

- 782 cycles for the rest of the job under way. An ACK or REJECT under way is already the one ack job and leaves the frame its turn, so the longest here is a TIMEOUT job, as above.
- 932 cycles for one ACK or REJECT job.
- 519 cycles for one descriptor job, when it is the descriptors' turn.

Each expiry found meanwhile adds its own TIMEOUT job. While an ack or reject waits for a ready frame, no descriptor starts and no expiry whose turn it is not, because the frame can carry bytes that the ack covers (section Budgets). An ack or reject therefore waits for at most one TIMEOUT job and one frame job beyond the job under way.

A frame can wait behind a full transmit FIFO and the control frames sent ahead of it, up to 56.3 µs (section Budgets), before it reaches the wire. A resend asked for just before an ack reached the initiator can therefore leave after that ack and after the completion it caused. Its payload was read from the replay buffer when the frame was built, so it is still the message's own data.

Target
~~~~~~

The target engine runs RECEIVE for each data frame. The decision, in order:

.. list-table::
   :header-rows: 1

   * - Condition
     - Result
     - Reply
   * - Source MAC, IP or UDP port differs from the context
     - DROP, error record 8
     - none
   * - Receive state open and idle beyond RECV_IDLE_LIMIT
     - local_gen + 1, receive state closed, then the rows below
     -
   * - Generation differs from local_gen
     - REJECT
     - REJECT
   * - CONNECT_DATA, receive state closed, or number ahead of recv_conn by 1..7
     - Open: recv_conn = number, expected = sequence, then as DATA
     -
   * - CONNECT_DATA under recv_conn
     - As DATA
     -
   * - Any other CONNECT_DATA
     - REJECT
     - REJECT
   * - DATA with the receive state closed or another number
     - REJECT
     - REJECT
   * - Sequence equal to expected, staging has room
     - ACCEPT: expected + length, activity stamped
     - ACK
   * - Sequence equal to expected, no room
     - ZERO_WINDOW
     - ACK whose window is the free staging space when it is released, 0 while staging is still full
   * - Sequence before expected
     - DUPLICATE
     - ACK
   * - Sequence after expected
     - DROP
     - none

An ACK carries the frame's connection number, our local_gen, the expected byte after the update and the window. A REJECT echoes the connection number, sequence and generation of the frame, carries our local_gen, and is addressed from the frame's own source fields because the context may be unusable. A zero-length probe at the expected byte is acknowledged like an accepted frame that leaves expected unchanged.

An ACK may cover a byte only once the controller's link layer has acknowledged the RX_SEGMENT packet that carries it. The target engine counts the blocks it accepts since the last engine reset (each block becomes one segment), and every ACK it makes enters a held-ack queue together with the count that must be delivered first:

- ACCEPT, including a probe: every block accepted up to and including this frame.
- DUPLICATE and ZERO_WINDOW: every block accepted so far. These acks carry expected too, so they wait behind the earlier segments.

The host link returns, for each port, the number of RX_SEGMENT packets that the controller has acknowledged (section Link layer). The queue's head is released once that count has reached its own, compared modulo 1,024. The two counts never drift apart by more than the segments in staging, in the crossings and in the retry buffer (fewer than 120), which is well inside half the range. The window of a released ACK is the free staging space at the moment of release, so it already excludes every frame accepted before. A REJECT claims no delivery, so it bypasses the queue and goes to the MAC ahead of any held ACK. The head entry and its compare result are registered, so the reply register loads only from flops.

The queue holds 16 acks in distributed RAM and one more at its head (section Budgets). An ack that finds it full is dropped and counted in cnt_acks_dropped. Acks are cumulative, so a later ack of the same connection or the sender's retransmit timer recovers it.

The staging buffer holds 8 KB (32 blocks) per port, and a frame is accepted only if its whole payload fits. Accepted payload leaves toward the controller in RX_SEGMENT packets of at most 256 bytes, cut at block boundaries and in arrival order. The record carries the sender's message id, the byte offset in the message (frame offset × 256 + position in the frame), the sequence and the connection number.

Lazy reclaim
~~~~~~~~~~~~

Each context holds an 8-bit activity stamp in coarse time, which advances every COARSE_TICK engine cycles. A SEND to a target with an empty chain after SEND_IDLE_LIMIT steps of inactivity opens a new connection. Receive state idle beyond RECV_IDLE_LIMIT is dropped at the next RECEIVE by raising local_gen. The next frame under the old generation draws a reject, and the initiator replays under the new one.

Delivery
~~~~~~~~

A message completes as delivered only when an ACK under the current connection and generation covers its last byte, so nothing from a stale generation completes. Delivered means that the receiving controller's link layer has acknowledged every segment of the message. Delivery to the controller is in order within one connection. Two cases deliver bytes again:

- A message whose ack was lost, and whose target then reclaimed the connection, is replayed and delivered a second time.
- DATA that overtakes its CONNECT_DATA draws a reject, and the replay under a new number delivers the message's first blocks again.

The controller places received data by message id and byte offset and discards bytes it already has, so neither case corrupts a message.

Engine reset. An engine reset of the receiving NIC loses its staged segments and every packet in its host-link retry buffer, because it ends in a fresh start begun by the NIC. None of those bytes has been acknowledged to a sender, so the senders replay them after the scrub has raised local_gen. No delivered count from before the reset can release an ack made after it:

- The target engines' block counts, their held acks and the clk_engine side of the count crossing are reset with the engine.
- In clk_htx the per-port counts are held at zero while the engine reset is seen there, and nothing is counted from then until the link's own clear, which drops every packet that is still held.
- The transmit crossing FIFO is reset with the engine, so every packet stored after that clear was built after the reset.
- The source side of the count crossing is held in reset with the engine, so the first value that reaches clk_engine afterwards is zero, and every later value counts only segments built after the reset.

Fresh start begun by the controller. The NIC clears its retry buffer for a fresh peer, and the RX_SEGMENT packets in it never arrive. Their count is added to the delivered counts at the clear, because acks that waited for them would otherwise never leave, and the remote senders would fail after their retry limit while the target went on accepting. The sender therefore sees normal acks, including acks that cover the dropped segments, and completes those messages as delivered. The controller sees the fresh start (error record 4) and a gap in the byte offsets of the messages it was receiving. It must treat every message that was incomplete at its own fresh start as lost and recover it above the transport. Flushing the held acks at the fresh start would not change this, because the next ack of the same connection covers the same bytes.

Cost. An ack now waits for the segments queued ahead of its frame's last block in staging and the work queues, for those segments on the host link, and for one host-link round trip: the controller's ack in its next IDLE beat, the status crossing to clk_htx, the count and the crossing to clk_engine. In the top-level case of a 2,048-byte message with an engine reset (model_target_reset_staged) the completion came 2.66 µs later than with acks sent at once.

Context and tables
------------------

Context layout
~~~~~~~~~~~~~~

A context is 32 bytes, four 64-bit words, each with 8 check bits. It is stored as eight 36-bit SRAM words at SRAM address {index[15:0], k[2:0]}. SRAM word 2w holds data bits [35:0] of word w, and word 2w+1 holds data bits [63:36] in [27:0] and the check bits in [35:28]. The 64K contexts fill the SRAM exactly.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 47:0, 63:48
     - peer_mac, peer_udp
   * - 1
     - 31:0
     - peer_ip
   * - 1
     - 47:32
     - peer_index (the receiver's index we put in our frames)
   * - 1
     - 49:48, 51:50, 53:52
     - port, send_state, recv_state (0 closed, 1 open)
   * - 1
     - 57:54, 61:58
     - send_conn, recv_conn
   * - 1
     - 62, 63
     - enabled, 0
   * - 2
     - 23:0, 47:24
     - una (first unacknowledged byte), nxt (sequence of the next message byte, end of the held data)
   * - 2
     - 55:48, 63:56
     - tail block ([7] valid, [6:0] block), activity
   * - 3
     - 23:0
     - expected (next receive byte)
   * - 3
     - 35:24, 47:36
     - target_gen, local_gen
   * - 3
     - 55:48, 63:56
     - window (blocks from una), head block ([7] valid, [6:0] block)

SECDED code
~~~~~~~~~~~

Each word has a (72,64) Hsiao code whose check bits are computed over the data, the context index and the 2-bit word number w, so a word read from the wrong address is never corrected into wrong data. The check bits are c = H_d · data ⊕ H_a · {w, index}. The tables give the column of H for every data and address bit as a hex byte, bit k of the byte being check bit k. They are generated together with the RTL by tb/unit/ctx/ctx_ecc_gen.py, and ``make -C tb/unit/ctx ecc-table`` prints them with the counts below.

.. list-table:: Data columns
   :header-rows: 1

   * - Data bits
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0
     - 07
     - 0B
     - 0D
     - 0E
     - 13
     - 15
     - 16
     - 19
   * - 8
     - 1A
     - 1C
     - 23
     - 25
     - 26
     - 29
     - 2A
     - 2C
   * - 16
     - 31
     - 32
     - 34
     - 38
     - 43
     - 45
     - 46
     - 49
   * - 24
     - 4A
     - 4C
     - 51
     - 52
     - 54
     - 58
     - 61
     - 62
   * - 32
     - 64
     - 68
     - 70
     - 83
     - 85
     - 86
     - 89
     - 8A
   * - 40
     - 8C
     - 91
     - 92
     - 94
     - 98
     - A1
     - A2
     - A4
   * - 48
     - A8
     - B0
     - C1
     - C2
     - C4
     - C8
     - D0
     - E0
   * - 56
     - 1F
     - E3
     - 7C
     - 8F
     - F1
     - 3E
     - C7
     - F8

.. list-table:: Address columns
   :header-rows: 1

   * - Address bits
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - index 0
     - 87
     - B8
     - C3
     - 9C
     - E1
     - 8E
     - F0
     - 8B
   * - index 8
     - B4
     - C5
     - 9A
     - E2
     - 8D
     - B1
     - C6
     - D8
   * - w 0
     - A3
     - AC
     -
     -
     -
     -
     -
     -

Every data column has odd weight (3 or 5), and the data part of every row has weight 26. Every address column has weight 4 and check bit 7 set. The syndrome is the stored check bits XOR the check bits recomputed over the read data and the expected address. A syndrome of zero is clean, a syndrome equal to a data column flips that bit, a syndrome of weight one is a check-bit error (the data is left alone), and every other syndrome is uncorrectable.

A word read from the wrong index, from another word of the same context, or both, has the sum of the address columns of the wrong bits as its syndrome. That sum has even weight, so an address fault alone is never corrected. An odd number of address columns sums to a value with bit 7 set, and no two columns are equal, so a fault of one to three address bits is always uncorrectable. The address columns have rank 7, and 2,047 of the 262,143 wrong addresses of a word (0.78 %) give a zero syndrome and go undetected, none of them with fewer than four wrong bits. An address fault together with a data error can still alias a data column. A wrong A[0] is not covered, because the two SRAM words of a context word share one code. The four word folds differ, so an all-zero context always has an uncorrectable word.

A poisoned line has two check bits inverted in every word, which decodes as uncorrectable wherever it is read.

Replay buffer and tables
~~~~~~~~~~~~~~~~~~~~~~~~

Each port has 128 blocks of 256 bytes in a 4096 × 64 data RAM, a free list and a block table. The free list hands out blocks 0 to 127 after reset and then the returned blocks in return order. The next free block waits in an output register, so alloc_take only advances it.

Every write that the work queues or the initiator make into the block table and the free list (commit, link, last, initiator link, free, abort) is registered at the replay buffer's inputs. Both sides are delayed by the same cycle, so their order is kept, and a block table read sees such a write from the second cycle after it. Slot writes, data writes and reads go straight to their RAMs. The initiator's first read of a message's blocks comes several cycles after the descriptor, and it never reads a block in the two cycles after linking or freeing it.

A free is checked against the committed flag in the cycle after it is registered, and the accepted returns are registered once more before they reach the queue. A return therefore shows on released and free_error two cycles after it is presented, enters free_count in the next cycle and can be handed out in the fourth. A return is counted in free_count in the same cycle that released shows it, so a grant set from free_count at a fresh start holds each return once. A take is counted at once, so free_count never exceeds the blocks really free, and the late count only delays a grant.

.. list-table:: Block table entry (42 bits, most significant first)
   :header-rows: 1

   * - Field
     - Bits
     - Written by
   * - committed
     - 1
     - commit (set), free (clear)
   * - last_of_msg
     - 1
     - descriptor (set), commit (clear)
   * - slot
     - 7
     - initiator, message slot of the block (its message's last block)
   * - sum
     - 16
     - commit, ones' complement sum of the block's bytes as big-endian 16-bit words (an odd last byte padded with 0)
   * - len
     - 9
     - commit, 1 to 256
   * - next_valid, next
     - 1, 7
     - commit (clear), link from the work queues or the initiator

Each initiator has a message table of 128 slots, filled from the descriptor and read for every frame header and completion record. A slot holds the message id, target, length and bits 15:8 of the first sequence number, which give a frame's block offset. The slot of a message is the number of its last block. That block stays held until the message completes or fails, and the completion reads the slot before the next descriptor is taken, so two live messages never share a slot and no free list of slots is needed. The in-flight table has 128 entries, one per target with held bytes (each holds at least one of the port's 128 blocks). An entry holds the target's addresses, send_conn, target_gen, una, window, the head block with a parity bit, the send cursor (block, sequence and blocks sent since the last rewind), the retry count, and the connect and probe flags. Its head copy lets a context that fails with a double-bit error still have its messages failed and its blocks freed. A head copy with bad parity is counted and its blocks stay lost until an engine reset. The valid and sendable bits of the entries are kept in distributed RAM without a reset, so after an engine reset the initiator clears them for 16 cycles and takes no descriptor or ack until it has done so.

Context operations
------------------

Clients 0 to 3 are the initiators of ports 0 to 3, 4 to 7 the target engines and 8 the register bus. Each has at most one operation outstanding. Every operation first checks the line. A double-bit error in any word gives ECC_ERROR and no update, and a context that is not enabled, or that belongs to another port (clients 0 to 7), gives DISABLED and no update.

.. list-table::
   :header-rows: 1

   * - Operation
     - Operands
     - Rules
   * - SEND (1)
     - Length, first block, last block
     - If send_state is closed, or the chain is empty and the context has been idle beyond SEND_IDLE_LIMIT: send_conn + 1, send_state open, window = FIRST_WINDOW, flag new connection. If the chain is empty: head = first, una = nxt, flag chain empty. Then aux = {old tail, message sequence = nxt}, nxt + length, tail = last, activity stamped. OK.
   * - ACK (2)
     - Echoed connection, generation, ack, window, new head, old head
     - Connection differs or send state closed: IGNORED. Generation differs from target_gen: target_gen = generation, send_conn + 1, window = FIRST_WINDOW, REPLAY with new connection. Old head differs from head: STALE. Ack equal to una: window updated, WINDOW. Ack after una and not after nxt: una = ack, head = new head (tail invalid if the new head is), window updated, activity stamped, OK. Otherwise IGNORED. With the old-head flag clear (a target without an in-flight entry) a generation that differs gives IGNORED, a valid head STALE, and only an ack equal to una changes the context.
   * - REJECT (3)
     - Echoed connection, echoed generation, current generation
     - Connection differs, send state closed, or echoed generation differs from target_gen: IGNORED. Otherwise target_gen = current, send_conn + 1, window = FIRST_WINDOW, REPLAY with new connection.
   * - TIMEOUT (4)
     - Fail
     - Fail 0: OK, no change. Fail 1: send state closed, head and tail invalid, una = nxt, FAILED.
   * - RECEIVE (5)
     - Opcode, connection, generation, sequence, length, window, room, source MAC, IP and port
     - As in the target table above. aux = expected after the update.
   * - CONFIG_WRITE (6)
     - Four words
     - Writes them with fresh check bits, which ends a quarantine. Whatever the words hold, send_state is stored closed, head and tail invalid and una = nxt, because the initiator may already have freed the blocks of a restored chain. OK.
   * - CONFIG_READ (7)
     -
     - Returns the corrected context, or the raw words with ECC_ERROR.

Status codes are 0 OK, 1 IGNORED, 2 REPLAY, 3 WINDOW, 4 FAILED, 5 ACCEPT, 6 DUPLICATE, 7 ZERO_WINDOW, 8 REJECT, 9 DROP, 10 DISABLED, 11 ECC_ERROR and 12 STALE. The flags are [0] new connection, [1] chain was empty, [2] reclaimed and [3] single-bit error corrected. Every result returns the context after the update.

The initiator is the only writer of send state. Before an ACK it walks its block table from the head, one block per cycle, subtracting block lengths from (ack − una) until it reaches zero exactly, and passes the new head and the old head. An ack that does not land on a block boundary of the held chain is counted and dropped without an operation.

Context pipeline
----------------

The pipeline runs on clk_engine and issues at most one operation a cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - Arbitration, set index and tag read of both ways
   * - T
     - Tag compare, data read of both ways (576 bits)
   * - H
     - Way select, syndromes of the hit way, recent-write match, victim choice for a fill
   * - E
     - SECDED correction, choice of the newest copy, miss path
   * - C
     - Compare: generation, sequence, window, state
   * - U
     - Update of the fields and result to the client
   * - W
     - SECDED encode, data and tag write, line into the writeback queue

Issue
~~~~~

A re-entering parked operation goes first, then a fill, then the clients in round robin (with the scrub as a tenth client after an engine reset). Any of them waits one cycle when its target is the target now in T. Operations are issued only while the writeback queue has room for every operation in flight and the new one (eight or fewer lines queued).

Newest copy
~~~~~~~~~~~

An operation at C takes the context from the U register whenever the operation in U is valid and on the same target, whatever issued between them. It follows from the one-cycle stall that this is the operation two slots ahead. An operation that read the RAM before a same-target write reached it takes the newest copy at E from the recent writes, the operation then in U and the two written before it, which covers distances 3 to 5. Beyond that the RAM read already holds the write. The target compare for the bypass is registered one stage early, so the loop from the U register through the compare back to the U register is one logic stage per cycle.

Miss path and fills
~~~~~~~~~~~~~~~~~~~

A miss does not stop the pipeline. The operation parks at E in the miss queue (12 entries, one per target, each with its parked clients in order) and a fill request goes to the SRAM side. Later operations on that target park behind it in order, also when they hit. A re-entering operation never parks behind others, because it is older than any of them, and an entry whose last operation has re-entered stays live for three more cycles so that an operation issued before that re-entry still parks behind it. Once a fill has written its line at W, the parked operations re-enter A ahead of new ones, one a cycle.

The bound of ten live entries (section Budgets) is checked in the hardware. A park that allocates an entry still in use means that all 12 were taken, and it sets a sticky overflow flag. The cache also keeps the largest number of entries in use since the engine reset. Both leave the cache from flops, and the controller sees them in the MISS_QUEUE register and as error record 9.

A fill takes the newest copy of its line from the writeback queue, or the SRAM when the line is not queued, and enters A like an operation. It chooses its victim at H, an invalid way first and otherwise the way not most recently used. A way is busy while an operation from E to W is on it, and a way whose line still has parked operations waiting to re-enter is locked. A fill waits while neither way is free. An operation that hit a way which a fill ahead of it has chosen, or has written since the operation's read, is sent to the miss path at E and raises a fill for its target even if the line is still cached.

A SEND raises op_prio only when its port is idle. The initiator counts the engine cycles in which its transmit side is idle (no target sendable, no frame streaming and no frame request) and no SEND is offered. The engine reset sets the count to 512, a cycle with transmit work or a SEND offered clears it, and it stops at 512. A SEND asks for priority when the transmit side is idle and the count stands at 512, which is after reset or after 6.1 µs without a frame or a SEND. A loaded port that runs dry for a moment between frames therefore sends without priority, and a port raises at most one priority fill in any 6.1 µs.

A priority SEND's miss-queue entry is handed to the SRAM side ahead of older waiting misses, and its fill goes into the high-priority fill queue, which goes ahead of the writeback queue whatever its level. What the fill can still wait for is worked out in section Budgets.

Writeback queue
~~~~~~~~~~~~~~~

The cache is write-through. Every operation that changes a context queues its whole line at W, so a victim is always clean and an engine reset loses at most the lines not yet confirmed by the SRAM side. The queue holds 16 lines. It leaves a line only when the SRAM side confirms that the SRAM has sampled its last word, and after an SRAM-side reset it sends every unconfirmed line again from its head.

Double-bit errors
~~~~~~~~~~~~~~~~~

A single-bit error is corrected at E, the event is reported (error record 1 with the word) and the corrected line is written back at W. A double-bit error stops the operation before C. The client gets ECC_ERROR, nothing is changed or sent from the context, error record 2 is posted, and the line is written back poisoned. The poison survives eviction, so every later operation gets ECC_ERROR until a CONFIG_WRITE replaces the context. The initiator then fails the held messages of that target with reason 3 from its own head copy.

Scrub after an engine reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After any engine reset the cache scrubs SCRUB_CONTEXTS contexts (65,536, fewer in the testbench) before it accepts operations from clients 0 to 7. The register bus is served meanwhile. Each context is read, and unless it is uncorrectable it is written back with send_state and recv_state closed, head and tail invalid, una = nxt, local_gen + 2048 and send_conn + 4. An uncorrectable context is written back poisoned, with its correctable words corrected, when one of its words was corrected, and is left as it is otherwise. One context is scrubbed at a time, about 44 engine cycles each in tb/unit/ctx, so 65,536 contexts take about 34 ms.

The scrub posts no event for a single context, because after power-up nearly every context is unreadable and a record for each would bury the record that ends the scrub. It counts the contexts it found uncorrectable and, of the others, those it corrected, so a context is counted once at most. When it ends, STATUS bit 12 rises and error record 7 is posted with both counts (interface specification, section Host link).

The scrub makes every context safe whatever the reset lost. The closed send state means the next message opens a new connection at nxt. The step of 4 in send_conn keeps the new number ahead of any number the lost writes may have used, and the step of 2048 in local_gen rejects every frame of the old generation, including a reclaim that was lost.

SRAM controller
~~~~~~~~~~~~~~~

The SRAM is a pipelined NoBL 512K×36 part at 125 MHz on clk_sram. The controller reads and writes whole lines as bursts of eight words, with the address counted from the context index. A priority fill goes first. Other fills go ahead of writebacks until the writeback queue holds eight lines, and then writebacks go first. One idle cycle separates a read burst from a write burst in either order, so a fill and a writeback together take 18 cycles. Every output, the DQ output enables included, is registered in its I/O cell, and read data is captured in input registers. A writeback is confirmed two cycles after its last word enters the data register, when the SRAM has sampled it.

Host link
---------

Each direction has ten LVDS lanes at 500 Mb/s and a forwarded clock. The beats, packets, CRC and credit counters are given in the interface specification. This section gives the behaviour.

Physical layer and training
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive clock passes ECLKBRIDGECS and one ECLKSYNCB to both receive banks, and CLKDIVF divides it by two to clk_hrx. Each lane has a DELAYF before its IDDRX2F. The transmit side takes the PLL's 250 MHz output the same way to eclk_htx and clk_htx.

Training uses the repeating 16-beat training sequence. The receiver scans all 128 DELAYF taps, comparing each lane with the nibble 16 beats earlier, keeps the longest passing run of each lane (at least MIN_EYE = 16 taps) and sets the lane to its middle. It then aligns each lane's words with ALIGNWD until only 0x1 and 0xE nibbles are seen, lines up the marker beats in per-lane delay lines (up to 7 beats), and checks 40 beats. A search takes about 14,700 clk_hrx cycles (118 µs).

A side sends training beats until its receiver is locked and it has sent TS_HOLD beats, then ready beats, and enters RUN under the rules of the interface specification (section Training and start). In RUN any bad beat, a trailer without its marker, or a loss of lock sends the receiver back to the search, and its transmitter to training.

These rules replace the first ones, which failed in two ways:

- A side that sent ready beats as soon as its receiver locked deadlocked, because a searching receiver cannot lock on ready beats. The hold of TS_HOLD beats gives a searching peer at least two full eye searches.
- A side that left RUN on any ready beat bounced forever on the ready beats still in flight when both entered RUN. A ready beat now counts only after run traffic from the peer.

Link layer
~~~~~~~~~~

Packets carry an 8-bit sequence number, and at most 63 are unacknowledged. The sender keeps each packet in a retry buffer of 1024 64-bit words until the peer's cumulative ack covers it, and replays from the first unacknowledged packet on a NAK or after 4,096 fabric cycles without ack progress. The receiver takes a packet only at its expected sequence, cut through into an 8 KB receive buffer that is also the crossing to clk_engine, and forwards it to the work queues with ok = 0 on the last word if its CRC fails. A packet cut by a retrain is ended the same way, and the work queues discard anything that ends with ok = 0.

The transmit side also counts the RX_SEGMENT packets of each port that the controller has acknowledged. Each stored packet leaves a 3-bit tag (RX_SEGMENT and port, from type 0x61 in bits 7:0 and the port in bits 9:8 of its first word) in a 64-entry table at the slot of its sequence number. A pointer walks one slot a cycle behind una and adds each tagged packet to its port's 10-bit count, and a new packet is stored only while fewer than 63 packets lie between the pointer and the next sequence, so no tag is written over before it is counted. A clear for a fresh peer sets each count to the number of that port's segments ever stored, and an engine reset zeroes the counts until our own clear (section Delivery). The four counts cross to clk_engine as one 40-bit held value and reach the target engines as seg_delivered.

Credits are cumulative 12-bit counters in packets, sent round robin in IDLE beats. The architecture also put them in header beats, but a header has no spare field, so they travel only in IDLE beats. Between two packets the NIC leaves at least five IDLE or NAK beats, so its ten counters all go out within two packet gaps unless NAK beats take their place.

Retrain and fresh start
~~~~~~~~~~~~~~~~~~~~~~~

A retrain resets only the physical layer (gearing, DELAYF search, ALIGNWD state and deskew). Sequence numbers, retry buffers, ack state and credit counters keep their values. On entering RUN each side replays from the expected sequence in the peer's ready beats, and the receiver drops duplicates, so a retrain loses no packet.

A side that has been reset alone restarts its sequence numbers, which the other side cannot follow, so it starts fresh. The other side clears its sequence numbers, retry buffer, ack state and the controller's credit counters and answers with ready beats that carry the cleared bit. The fresh side enters RUN only after two of those, so it never resumes on a ready sequence sent before the clear, and both sides start again at sequence 0. Packets in the surviving side's retry buffer are dropped by a fresh start.

On the NIC every fresh start pulses link_fresh_evt in clk_engine and posts error record 4. The work queues then set each NIC grant to the room free at that moment and clear their egress sent counts, because the controller clears its own counters too. The blocks of a payload chain without its descriptor are marked so the next descriptor of the port fails with reason 5 and frees them.

Every engine reset ends in a fresh start begun by the NIC. While the reset lasts, the transmit side drops a half-written packet, starts no packet and sends IDLE beats without grants. When it ends, the receive side clears its expected sequence, NAK state and credit valid bits, and the transmit side clears its sequence state and sends fresh ready beats, so both ends restart every counter together. Between the receive side's clear and the first fresh RDY beat, the NIC's IDLE beats (and RDY beats, if the link is out of RUN) carry ack 0. The controller may ignore that ack, because the fresh start that follows clears its retry buffer. Packets in flight on the link at the reset are lost in both directions, and the controller learns of it from error record 7.

Records toward the controller
-----------------------------

RX_SEGMENT packets carry received data as described above, and their first and last flags mark the message's first and last blocks. The controller grants them with counter 0.

A COMPLETION is posted for every descriptor, as delivered (status 0) when the message's last byte is acknowledged or as failed (status 1) with a reason. Completions are taken from the four initiators in round robin into a 512-entry FIFO. ERROR_RECORD packets come from the context cache, the work queues, the host link and the clock supervision through a 32-entry log, and each source holds one pending event. The log takes a record only while at most 29 were stored in the cycle before, because its room flag is registered, so it fills to 31 entries at most. An event that finds its source's slot full is dropped and counted.

Both records carry hardware time in the format of the White Rabbit PTP Core FAQ, section "WR PTP core internals": 48 bits of TAI seconds and a count of 8 ns cycles of the 125 MHz reference, which wraps from 124,999,999 to 0 as the seconds advance. The counter runs in clk_core and is set from the registers through a handshake. The engine stamps records from a copy that is refreshed continuously through a held-value handshake, so a stamp lags the counter by a bounded amount (interface specification, section Where requests meet). A core reset clears the time to 0.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - clk_core
     - 125 MHz
     - PLL CLKOS, VCO 500 MHz ÷ 4
     - RGMII transmit of all four MACs, time counter, clock supervision, the ODDRX1F of sram_clk
   * - clk_sram
     - 125 MHz
     - PLL CLKOS3 ÷ 4, behind clk_core by fine phase 7 (I/O timing budget, section SRAM)
     - SRAM controller and its I/O cells
   * - clk_engine
     - 83.33 MHz
     - PLL CLKOS2 ÷ 6
     - Work queues, initiators, target engines, replay buffers, context cache, completions, registers, MDIO
   * - eclk_htx, clk_htx
     - 250, 125 MHz
     - PLL CLKOP ÷ 2, ECLKSYNCB, CLKDIVF ÷ 2
     - Host transmit gearing and link layer
   * - eclk_hrx, clk_hrx
     - 250, 125 MHz
     - hrx_clk, ECLKSYNCB, CLKDIVF ÷ 2
     - Host receive gearing, training and link layer
   * - clk_rx0 to clk_rx3
     - 125 MHz
     - rgmii_rxc of each PHY
     - RGMII receive and MAC receive of that port

The PLL is the upper-right one, fed from ref_clk on its dedicated input, because only the URC and LRC PLLs reach the right side's edge clocks directly. clk_sram passes a DCCA instantiated in the RTL, because nextpnr routes the clock buffers it inserts itself first and hands out the globals that reach fabric inputs (0 to 7) in that order. Eight clocks drive block RAM clock pins, which count as fabric inputs, so clk_sram, which clocks flops only, is left to take global 8. We treat every pair of clocks as asynchronous, including outputs of the one PLL, because nextpnr does not time paths between PLL outputs by their phase. Each gearing cell gets its divided clock from the CLKDIVF of its own edge clock, so at every divided-clock boundary the fabric side runs on that divided clock with a fixed phase to the edge clock. The PHYs are strapped for RGMII-ID, the FPGA launches transmit data with ODDRX1F and forwards TXC edge aligned, and receive data passes a DELAYG in SCLK_CENTERED mode and is captured with IDDRX1F on RXC.

Resets
------

The board reset and PLL lock feed one reset synchronizer per domain, with asynchronous assertion and synchronous release. SOFT_RESET requests one domain alone. A request for the core, SRAM, engine or a receive domain is stretched to 16 engine cycles by flops outside the engine's own reset, and a request for either host-link physical layer crosses to clk_htx with the NIC grants in a held-value handshake and becomes a 17-cycle pulse there. The receive domain of a port is also held in reset while its RXC is missing. No port accepts a transfer while the logic behind it is in reset. Both sides of every asynchronous FIFO and both ends of every handshake reset together through a handshake, and a FIFO whose far side is in reset shows not ready on both sides. Work that crosses into a domain that can be reset alone is kept by the sender until the far side confirms it.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Reset
     - What it does alone
     - What it keeps
     - What neighbours see
   * - Board reset or PLL unlock
     - Resets every domain, the configuration registers and the host link's link layer
     - SRAM contents (scrubbed)
     - The host link starts fresh (fresh = 1), the controller gets error record 4 and then 7
   * - clk_core (SOFT_RESET 0)
     - Resets the four MAC transmitters and the time counter (to 0). phy_rst_n is asserted with it. The clock supervision runs on clk_core but is reset only by the board reset, so it keeps watching every RXC.
     - Frames not yet written to a transmit FIFO
     - The transmit FIFOs and control queues are not ready and their contents are lost. A frame on the wire is cut, and its bytes are recovered by retransmission. Lost acks are made good by the next ack or the sender's timer.
   * - clk_sram (SOFT_RESET 1)
     - Resets the SRAM controller, its I/O registers and the clk_sram side of its crossings
     - SRAM contents, the engine's miss queue and writeback queue
     - Fills and writebacks wait. After the restart notice the engine sends every unconfirmed writeback and outstanding fill again, in order.
   * - clk_engine (SOFT_RESET 2)
     - Resets work queues, initiators, target engines, replay buffers, cache, completions and the register bus logic, then runs the scrub
     - Configuration registers, SRAM contents
     - Every port of the engine is not ready. Held messages are lost without a completion. Both sides of the transmit FIFOs and control queues are reset, so a frame on the wire is cut, with TX_ER or inside its preamble or FCS. The NIC begins a fresh start of the host link when the reset ends, and error record 7 follows the scrub.
   * - Host transmit PHY (SOFT_RESET 3)
     - Resets the ODDRX2F cells for 17 clk_htx cycles and sends the transmitter back to training
     - All link-layer state
     - A retrain. No packet is lost.
   * - Host receive PHY (SOFT_RESET 4), retrain, loss of hrx_clk
     - Resets the receive CLKDIVF, IDDRX2F cells, DELAYF settings and training. A retrain alone restarts only the DELAYF search and training.
     - All link-layer state
     - A retrain. No packet is lost.
   * - clk_rx[n] (SOFT_RESET 8 to 11, RXC missing)
     - Resets receive parsing of port n and aborts the frame in progress
     - Nothing of partly received frames
     - The engine side finishes the frame it is delivering and flushes the receive FIFO. Lost frames are recovered by the peers' timers.

The transmit CLKDIVF of the host link is reset only by the board reset, because clk_htx comes from it. The receive CLKDIVF is held by a pulse of 17 cycles counted in clk_htx, which keeps running while clk_hrx is stopped, so the divider restarts by itself and the receive synchronizers then release on the restarted clk_hrx. An access in the first cycle after any reset ends is either accepted by logic that is out of reset or refused by a not-ready port, never half taken.

The SRAM-side reset is asserted asynchronously, so no flop with a synchronous reset takes it directly. The controller, its restart notice and the SRAM pad registers use rst_sram_sync, a copy that is asserted and released through two flops of clk_sram, and the asynchronous reset of the SRAM side's FIFOs and handshakes is held until that copy releases, so every flop of the domain leaves reset on the same edge. The pad registers take one more flop (pad_reset), and the SRAM pins change only on clk_sram edges. From the fourth clk_sram edge after the reset is asserted (the fifth when the assertion falls in the setup window of the first), CE#, WE#, OE# and BW# are high and DQ is released. The pads leave reset one edge after the controller, while its command registers still hold their idle values, so no command is lost. A write whose command had left the pads before the reset gets no data, and its line is written again after the restart because it was never confirmed.

A fill or writeback that the engine sends between the end of the reset and the restart notice is served twice, once as sent and once after the notice. Each one carries a 2-bit epoch that the engine advances at each restart notice and the SRAM side returns with the fill data or the confirmation, and the engine drops whatever comes back under an older epoch.

Reset distribution
~~~~~~~~~~~~~~~~~~

Every domain reset comes from a three-flop synchronizer with asynchronous assertion. Large domains then pass it through one replica flop per unit and per port (reset_fanout), which asserts with its source and releases one cycle after it, so no single reset net spans the device. The table gives the cycles of each domain's clock from the end of the request at the synchronizer's input to the release of the last flop.

.. list-table::
   :header-rows: 1

   * - Domain
     - Replicas
     - Release of every flop
   * - clk_engine
     - Host link, cache, work queues, registers, and per port the replay buffer, initiator, target engine and MAC
     - 4 cycles (3 synchronizer, 1 replica)
   * - clk_core
     - Time counter and registers, and per port the MAC transmitter
     - 4 cycles
   * - clk_sram
     - Synchronous copy (rst_sram_sync) for the controller and pads, pad_reset for the pad registers
     - 5 cycles, pad registers 6
   * - clk_hrx, clk_htx
     - None (host link only)
     - 3 cycles
   * - clk_rx[n]
     - None (one port's receive side)
     - 3 cycles

The configuration registers and the soft-reset stretch take rst_engine_board, and the clock supervision takes rst_core_board. Both come from synchronizers of their own that see only the board reset and PLL lock, with no replica.

The flops of a crossing leave reset later than the table gives, because both sides are released through the joint reset. The read side of a FIFO, or the destination of a handshake, leaves reset three cycles of its own clock after the reset of the write side (the source) has ended, and the write side three cycles of its own clock after the read side, so the write side is always released last.

Clock crossings
---------------

Every crossing is an asynchronous FIFO with Gray-coded pointers, a toggle handshake with a held value, a two-flop synchronizer of a level, or a reset synchronizer. The routed delay of each Gray-coded pointer and held value, from its source register to its first synchronizer flop, must be under one period of the faster clock, which is the bound given. The release reports these delays from nextpnr's routed timing.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Method
     - Bound
   * - clk_rx[n]
     - clk_engine
     - Received frames
     - Receive FIFO 64 × 512, published write pointer in Gray code
     - 8 ns
   * - clk_engine
     - clk_rx[n]
     - Receive FIFO read pointer
     - Gray code, two flops
     - 8 ns
   * - clk_rx[n]
     - clk_engine
     - Receive reset (flush request)
     - Reset synchronizer
     -
   * - clk_engine
     - clk_rx[n]
     - Flush state (write-side reset)
     - Reset synchronizer
     -
   * - clk_engine
     - clk_rx[n]
     - Port MAC, IP and UDP port
     - Handshake, 96 bits, resent continuously
     - 8 ns
   * - clk_rx[n]
     - clk_engine
     - Receive frame counts
     - Handshake, 12 bits
     - 8 ns
   * - clk_engine
     - clk_core
     - Transmit frames
     - Transmit FIFO 68 × 512, write pointer in Gray code, published once a frame may start
     - 8 ns
   * - clk_core
     - clk_engine
     - Transmit FIFO read pointer
     - Gray code, two flops
     - 8 ns
   * - clk_engine
     - clk_core
     - Control frames
     - Control queue 68 × 32 in distributed RAM read in clk_core, frame count (3 bits) in Gray code, published at a frame's last entry
     - 8 ns
   * - clk_core
     - clk_engine
     - Control queue read pointer
     - Gray code (6 bits), two flops
     - 8 ns
   * - clk_core
     - clk_engine
     - Core reset level
     - Two flops
     -
   * - clk_engine
     - clk_core
     - Engine reset
     - Reset synchronizer and two flops
     -
   * - clk_engine
     - clk_htx
     - Link packets
     - Asynchronous FIFO 64 × 16
     - 8 ns
   * - clk_hrx
     - clk_engine
     - Link packets
     - Asynchronous FIFO 66 × 1024 (receive buffer)
     - 8 ns
   * - clk_hrx
     - clk_htx
     - Lock, peer state, clear echo, acks, NAK and ready sequences (54 bits)
     - Handshake, held value
     - 8 ns
   * - clk_htx
     - clk_hrx
     - Clear request at the end of an engine reset (2 bits)
     - Handshake, held value
     - 8 ns
   * - clk_engine
     - clk_htx
     - NIC grants, soft PHY resets and fresh starts taken (128 bits)
     - Handshake, held value
     - 8 ns
   * - clk_hrx
     - clk_engine
     - Controller grants, valid bits, CRC error count
     - Handshake, held value
     - 8 ns
   * - clk_htx
     - clk_engine
     - Link up, retrain count, fresh start count
     - Handshake, held value
     - 8 ns
   * - clk_htx
     - clk_engine
     - Delivered RX_SEGMENT counts, 10 bits per port
     - Handshake, held value, source side reset with the engine
     - 8 ns
   * - clk_hrx
     - clk_htx
     - Divided clk_hrx (clock present)
     - Two flops
     -
   * - clk_engine
     - clk_htx
     - Engine reset
     - Reset synchronizer
     -
   * - clk_htx
     - clk_hrx
     - Receive PHY reset
     - Reset synchronizer
     -
   * - clk_engine
     - clk_hrx
     - Engine reset to the receive side of the link-status handshake
     - Reset synchronizer
     -
   * - clk_core
     - clk_rx[n]
     - Receive reset while RXC is missing (clock supervision)
     - Reset synchronizer
     -
   * - clk_engine
     - clk_sram
     - Fill requests (two priorities), writeback lines
     - Asynchronous FIFOs 22 × 16, 22 × 16, 73 × 16
     - 8 ns
   * - clk_sram
     - clk_engine
     - Fill data, writeback confirmations
     - Asynchronous FIFOs 80 × 16, 6 × 16
     - 8 ns
   * - clk_engine
     - clk_sram
     - Writeback queue half full
     - Two flops, fed from a clk_engine register
     -
   * - clk_sram
     - clk_engine
     - Restart notice
     - Handshake, 1 bit
     - 8 ns
   * - clk_core
     - clk_engine
     - Time snapshot (76 bits with parity)
     - Handshake, held value
     - 8 ns
   * - clk_engine
     - clk_core
     - Time set
     - Handshake, held value
     - 8 ns
   * - clk_rx[n]
     - clk_core
     - RXC divided by 8 (clock present)
     - Two flops
     -
   * - clk_core
     - clk_engine
     - RXC present per port
     - Two flops
     -
   * - Asynchronous
     - clk_engine
     - PLL lock and RXC present for STATUS
     - Two flops
     -
   * - Asynchronous (mdio pins)
     - clk_engine
     - MDIO read data from the PHYs
     - Two flops
     -
   * - Board reset, PLL lock, soft requests
     - Every domain
     - Resets
     - Reset synchronizer (three flops)
     -

No multicycle or false path is used inside any one clock.

Budgets
-------

We work the rates at 256-byte messages with all four ports sending and receiving at line rate and one ack per data frame, the worst case for operations.

- A data frame takes 8 + 14 + 20 + 8 + 24 + 256 + 4 + 12 = 346 bytes of wire time and an ack 8 + 70 + 12 = 90 bytes. Each direction of a port therefore carries 125 MB/s ÷ 436 B = 286.7 k data frames/s, 0.587 Gb/s of payload.
- The engine runs SEND, RECEIVE and ACK per frame, 3 × 286.7 k × 4 = 3.44 M operations/s against 83.33 M issue slots (4.1%).
- With every operation missing the cache, each operation is a line read and a line write of eight commands each, and the controller holds one idle command cycle at each change of direction. An operation that follows another at once therefore takes 8 + 1 + 8 + 1 = 18 command cycles, 61.9 M of 125 M cycles/s (49.5%) at 3.44 M operations/s, which is the requirement's "about half". The pins also carry the data of every command two cycles behind it, for reads and writes alike. The idle command cycle of a turnaround carries the last data of the burst ahead of it, and the idle data cycle after it carries the second command of the next burst, so back-to-back operations keep the pins busy for the same 18 cycles. A burst with no command right behind it leaves a data tail of two cycles. An isolated operation is therefore busy for 8 + 1 + 8 + 2 = 19 cycles at the pins (52.3%), and a fill and a writeback more than one cycle apart for 2 × (8 + 2) = 20 cycles (55.0%), the most that an operation can take. Fills that run ahead of their writebacks share turnarounds and can bring the figure below 49.5%, but never below the 44.0% of the 16 words alone. We hold the command and turnaround cycles to 49.5% and the busy cycles at the pins to 55.0%. rates_bidir_miss measures 45.5% and 52.5% (runs/rates-3.md), 16.5 and 19.1 cycles an operation, because most changes of direction fall in idle time and more than half of the bursts keep their whole data tail. The 55.0 M words/s are 63% of the 87.5 M words/s that the requirement's 70% efficiency allows. At the pins an operation moves 16 words in at most 20 busy cycles, an efficiency of 80% or better, so even the worst case of 55.0% stays 7.9 points below the 62.9% of cycles that 70% efficiency would need for the same words. With write-through a hit also writes its line, at most 9 command cycles with its turnaround and 10 at the pins, so hits never cost more than misses.
- The scrub after an engine reset needs 65,536 × 18 cycles × 8 ns = 9.4 ms of SRAM time. It runs one context at a time and takes longer (section Scrub after an engine reset).
- The engine's shared 64-bit paths carry 5.33 Gb/s each way against at most 3.9 Gb/s.

On the host link toward the NIC the payload is 2.35 Gb/s. A 256-byte PAYLOAD packet is 1 + 52 + 1 = 54 beats and a DESCRIPTOR 1 + 4 + 1 = 6 beats, and with one gap beat after each the link carries 62 beats of 40 bits per 2,048 payload bits, 2.85 Gb/s of 5.0 (57%). With 1,280-byte frames sent one way only the payload is 4 × 0.934 = 3.74 Gb/s when every frame is full. A 16 KB message is twelve full frames and one of 1,024 bytes, 16,384 bytes in 17,554 bytes of wire time, so the rates cases can reach at most 4 × 0.933 Gb/s, and that is the figure they are held to, and at 55 beats per block (descriptors of long messages negligible) the link runs at 4.02 Gb/s (80%).

Toward the controller, an RX_SEGMENT of 256 bytes is 1 + 55 + 1 = 57 beats and a COMPLETION 1 + 5 + 1 = 7 beats, and we count six beats after each packet, one more than the NIC's least gap of five. At 256-byte messages that is 63 + 13 = 76 beats per message, 3.49 Gb/s (70%). With all four ports receiving 1,280-byte frames the segments alone need 3.74 × 63 × 40 ÷ 2,048 = 4.60 Gb/s (92%). The architecture's figure of 3.0 Gb/s did not count the record and gap beats. The link still carries it, and this is the tightest host-side figure.

Buffers:

- Replay buffer, 32 KB per port: at the one-way line rate of 117 MB/s of payload it holds 280 µs of unacknowledged data, far above a round trip.
- Staging, 8 KB per port: 32 blocks, enough for six 1,280-byte frames while the controller withholds segment credits. After that the target acks with a zero window.
- MAC FIFOs, 4 KB each way per port: at most 169 entries per transmit frame and 165 per receive frame of 512, three 1,280-byte frames.
- MAC control queue, three acks per port: while the longest data frame is on the wire (1,358 bytes and the 12-byte gap, 10.96 µs) at most four 256-byte data frames (346 bytes each) arrive, so four acks are made. Three wait in the queue, and the fourth is built once the first has left, while the other two are still to go, so it starts no later than it would in a deeper queue. A fourth slot would double the RAM to 64 entries.
- Host link retry buffer, 8 KB: 63 packets or 1,021 words, 13 µs of link time at 5 Gb/s against an ack latency of a few microseconds.
- Held-ack queue, 17 acks per port (16 in one column of LUT RAM, which costs the same as 8, and the head). The shortest data frame (1 byte of payload) takes 91 bytes of wire time, so a port receives at most one frame every 728 ns. An ack is held for one host-link round trip plus the segments ahead of it, estimated at 1 to 3 µs with the link loaded, which needs four or five entries. The queue covers a hold of 12 µs at that rate and of 59 µs at 256-byte frames. It fills only while the controller withholds segment credits, when every staged frame keeps an ack waiting. Up to 32 one-block frames fit in staging, so acks beyond the 17th are then dropped and the sender retransmits once after its timeout.
- Descriptor queue 32 per port, completion FIFO 512 records, writeback queue 16 lines, miss queue 12 targets. A live miss-queue entry holds at least one parked operation, or drains for at most four cycles after its last one re-entered while that operation is still outstanding, so the ten clients (the scrub included) never need more than ten entries.

Acks under load. The longest an ack waits in the MAC comes from these steps, at 8 ns a byte on the wire and 12 ns an engine cycle:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Source
   * - Builder finishes one data frame: checksum pass 7 cycles, 9 header and 160 payload entries
     - 2,112 ns
     - cycle count, payload streaming
   * - Ack checksum pass and nine entries
     - 216 ns
     - measured, tb/unit/mac
   * - Publication, crossing and choice at the sequencer
     - 104 ns
     - checked, tb/unit/mac
   * - Longest data frame on the wire and the gap, 1,370 bytes
     - 10,960 ns
     -
   * - Two control frames queued ahead, 90 bytes each
     - 1,440 ns
     -
   * - Ack request to its first byte at the pins
     - 14,832 ns
     -
   * - Ack on the wire, 78 bytes
     - 624 ns
     -
   * - Receive side at the sending port: parse, receive FIFO crossing, split, initiator
     - 2,000 ns
     - assumed
   * - Ack request to the initiator
     - 17,456 ns
     -

The ack round trip of a data frame adds its own wire time (at most 10.86 µs), the receive side and RECEIVE at the target, and the time the target engine holds the ack, so a loaded round trip is 28.3 µs plus those two target terms, where the ack used to wait up to 41 µs in a full transmit FIFO. We take 2.0 µs for the target's receive side and RECEIVE, as at the sender, and up to 11.5 µs for the hold: the frame's five segments behind one segment of each other port in the egress (20 RX_SEGMENT packets of 63 beats at 8 ns, 10.1 µs) and the controller's link ack (1.4 µs, assumed, when it grants and acks at once). The loaded round trip is therefore at most 42 µs, from a data frame's last byte leaving the sender's pins to its ack arriving there. rates_bidir_hit and rates_bidir_miss measure 11.6 and 14.3 µs at the most (runs/rates-1.md). The bound assumes credit in the sequencer. A port that has sent three control frames ahead of ready data within its last 96 data entries sends up to 96 data entries (at most 950 bytes of small frames and one more frame of up to 1,370 bytes) before the third ack waiting, which adds up to 18.6 µs. It also assumes that no data frame is queued in the receive FIFO ahead of the ack. An ack waits there until the target engine has taken those frames, and 3 to 14 µs were seen in the long cases (runs/ctx-stale-context.md).

Resends from an old first unacknowledged byte. A timeout resend that the initiator asked for just before an ack reached it is built from the first unacknowledged byte that the ack replaced. The wire monitor of the top-level testbench must accept such a frame for as long as it can still be queued after the ack was seen at the sending port's pins:

- the ack reaches the initiator 2.0 µs after the pins (assumed, as above)
- the ack waits there for at most one TIMEOUT job and the frame job of a ready frame (section Initiator), and that frame can be a resend from the first unacknowledged byte that the TIMEOUT job rewound to, 782 + 22 = 804 engine cycles, 9.65 µs
- three acks can be built ahead of the resend, 0.65 µs
- at most 512 data entries are ahead of it, because the frame in the builder was taken with room and the FIFO holds 512, and no data entry takes longer than 80 ns on the wire (a zero-length probe is nine entries and 90 bytes), 40.96 µs
- control frames sent ahead of ready data are limited by the credit to (96 + 512) ÷ 32 = 19, and one more may be on the wire or go while no data frame is ready, 20 × 0.72 = 14.4 µs
- the resend's own 12 entries and the crossing to its first byte, 0.28 µs

The sum is 2.0 + 9.65 + 0.65 + 40.96 + 14.4 + 0.28 = 67.9 µs. The monitor's earlier window of 58.3 µs had no wait at the initiator, because an ack then went ahead of every frame. Once a ready frame took its turn ahead of acks while descriptors and any number of expiries could also go first, long_resets saw a resend 67.8 µs after the ack that covered it.

Latency of a new 256-byte message on an idle port with the other ports at full load, from the descriptor's last word at the host pins to the first payload byte at the RGMII pins:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Source
   * - Trailer beat, gearing, deskew, CRC, crossing to clk_engine
     - 150 ns
     - assumed
   * - Descriptor decode and queue
     - 60 ns
     - measured, tb/unit/wq (5 cycles)
   * - Initiator from descriptor to frame request, SEND hit included
     - 204 ns
     - measured, tb/unit/ini (17 cycles)
   * - SEND miss at fill priority: burst in progress 64, turnaround 8, own fill 64, crossings and pipeline 220
     - 356 ns
     - assumed
   * - Frame request to preamble: checksums and header 9 cycles, 12 FIFO entries at one a cycle, pointer crossing
     - 280 ns
     - estimated from cycle counts
   * - Preamble and headers, 74 bytes
     - 592 ns
     -
   * - Output register and pad
     - 20 ns
     - assumed
   * - Total
     - 1,662 ns of 2,000
     -

We keep the requirement's 2 µs. The architecture's budget of 1,402 ns allowed 150 ns from the frame request to the MAC start. The MAC starts a frame once 12 entries (the headers and 24 payload bytes) are in its transmit FIFO, because the FIFO fills at 5.3 Gb/s against 1 Gb/s on the wire, and that takes 280 ns. With the measured initiator and work-queue times the total is 1,662 ns, a margin of 338 ns. A start at 32 entries would have cost 240 ns more. The top-level case rates_latency, with ports 1 to 3 at the load of rates_bidir_miss and three probes that miss the cache, measured 1,828.3, 1,852.7 and 1,957.2 ns on the initiator of release 1.1 (runs/rates-1.md), and smoke_latency 1,828.3 to 1,844.9 ns (runs/tb-long-9.md). On the trees with the initiator's frame turn (78505e4 and f54229a) the third probe took 2,005.1 ns (runs/release-1.2-first.md). With the idle-port rule of 7eb80a8 the probes measure 1,828.3, 1,836.7 and 2,005.1 ns, so the third still misses the limit by 5.1 ns, and smoke_latency measures 1,844.9, 1,828.3 and 1,851.8 ns (runs/idle-port-priority.md). A trace of the third probe shows the loaded ports' SENDs without priority, but the probe's SEND miss still takes 684 ns against 516 ns in the other probes. Two fills without priority started their bursts while its own command was handed on, one of them port 2's SEND miss held in the hand-off stage of the miss queue, and their lines pass the line buffer ahead of its line. On the tree before the MAC control queue the steps of the probes were timed one by one (runs/rates-latency-stamp.md): the initiator and its SEND miss take 720 to 792 ns against the 560 ns above, because the miss-queue pick and writeback lookup (84 ns), the two crossings beyond the burst (about 150 ns) and the fill write with its re-entry (180 ns) are longer than the 220 ns assumed, and a fill that finds a write burst on the bus waits up to 72 ns for it and its turnaround.

A priority fill can still wait for the following, read from the miss queue and line buffer of the context pipeline and the scheduler of the SRAM controller:

- The entry held in the miss queue's hand-off stage when the SEND parks. The stage holds one entry, and a low-priority one is handed on first, after its writeback-queue lookup of up to three engine cycles (36 ns). Its fill can reach the SRAM side ahead of ours and start a burst (64 ns).
- The burst in progress when our command reaches the SRAM side (64 ns), and one turnaround cycle (8 ns) if it was a write.
- Priority fills of other idle ports queued ahead of ours. A port raises at most one in 6.1 µs, so there are at most three, 192 ns of bursts. In the case of the requirement the other ports are loaded and raise none.
- Every line whose burst started before ours. Fill data is taken into the single line buffer in the order it returns, and a line holds the buffer for 11 or 12 engine cycles (132 to 144 ns in the third probe, for four data pairs, the issue and the write at W).

From the park of the SEND to its command at the SRAM side takes 134 to 138 ns (pick and lookup 84 ns, crossing 50 to 54 ns, runs/rates-latency-stamp.md). Once the command is held no low-priority burst starts, so the lines ahead of ours are those already read or being read. A fill starts only while the return FIFO holds seven data pairs or fewer (the check is registered), which keeps about three lines between the SRAM and the buffer, so with the line in the buffer about four lines can be ahead of ours. We have not counted this cycle by cycle. With the other ports loaded, a priority fill can then wait 72 ns at the SRAM and 576 ns in the line buffer, 648 ns over a probe that finds the bus and the buffer free (1,828.3 ns), or 2,476 ns in all. Three other idle ports would add 192 ns of bursts and 432 ns of lines. The bound is loose, because the lines ahead are taken in while ours is read (the third probe had two lines ahead and took 168 ns more than the others), but the design does not keep the probe within 2 µs. It also leaves out two waits that we have not bounded. A low-priority entry in the hand-off stage whose line is in the writeback queue is copied into the line buffer only when the buffer is free and no fill data is waiting, and low-priority bursts go on starting meanwhile, up to the other entries of the miss queue. A fill also waits at the SRAM side while the return FIFO holds more than seven data pairs, and the FIFO drains only as fast as the same line buffer.

Recovery
--------

Stopped RXC. clk_core watches each RXC divided by eight. No edge for 125 cycles (1 µs) marks the clock lost, holds the port's receive domain in reset, raises error record 5 and clears the STATUS bit. The engine side finishes the frame it was delivering and flushes the receive FIFO. The other ports go on. The initiator's timers resend unacknowledged bytes and fail the messages with reason 2 after the retry limit. When the clock has run for 32 edges (about 1 µs) without a gap the reset is released, error record 6 is posted and the port resumes without a register write.

Loss of lane alignment. A bad beat or a lost lock sends the receiver back to the eye search and the transmitter to training, and the peer follows on seeing the training beats. Both sides keep their link state and replay from the ready beats, so no packet is lost. A stopped hrx_clk is seen in clk_htx after 48 cycles and pulses the receive PHY reset every 64 cycles until it returns. Network traffic on all four ports continues meanwhile. Data that cannot reach the controller waits in the staging buffers, and once they fill the targets ack with a zero window, so remote initiators hold off and probe.

Model checking
--------------

We model-checked the transport and the context pipeline in Murphi (``make -C model``). The results and their run records are runs/model-protocol.md and runs/model-pipeline.md.

The protocol model has one initiator context and one target context, two messages of two blocks and one block, a network of two frames each way that loses, duplicates and lets a frame be overtaken by at most two later frames, a staging buffer of two blocks, a held-ack queue of one entry, reclaims, and an engine reset on either side with the SRAM copy one write behind. Connection numbers use the design's 16 values and 1..7 rule and the scrub step of 4. A reject that leaves ahead of a held ack counts as overtaking it, so an ack is overtaken by at most two later frames between the target engine and the initiator. It checks that no frame leaves beyond the window or outside the held bytes, that a replay resends the held bytes from una in order, that no block is delivered twice or out of order within one connection, that a frame older than the open connection never opens another, that a completion comes only after every byte was accepted, that a failure needs some fault, and that every message can still complete or fail. The run with a target engine reset and no network faults (held_end_to_end) also checks that every byte of a delivered message has reached the controller. It leaves out sequence wrap, frames of more than one block, windows above two blocks, more than two messages, a held-ack queue of more than one entry, source address checks and ECC. The fault budgets are split over five runs, so no run combines a reclaim with an engine reset. Only the runs with one loss and one duplicate, or one loss and one reclaim, let a frame be overtaken by two later frames. The runs with two losses and a duplicate, with a duplicate and a reclaim, and with engine resets allow one, because two took them to the five-minute limit on a loaded machine.

Every run holds acks as the design does, except two findings. finding_end_to_end repeats held_end_to_end with acks sent at once and shows the loss that held acks fix. finding_unbounded_delay lets the network delay a frame without bound, as before.

The pipeline model steps the stages cycle by cycle with three clients and three targets in one set of two ways, the stall, the bypass, three recent writes, the miss queue, a writeback queue of three lines, fills served from it, victim choice and one double-bit error. Its first case is X, Y, X. It checks ownership, the newest value, per-target order, the quarantine and deadlock. It leaves out more than one set, more than four operations, a double-bit error with more than three operations, single-bit corrections, fill priority (fills are served in any order) and the SRAM command sequence. The model chooses the victim at A with T to W busy, which is stricter than the choice at H in the design.

What the models decided:

- The same-target stall applies to re-entries and fills, not only to new operations.
- A re-entering operation never parks behind newer operations of its target, and an operation issued while its target has parked operations parks behind them even when it hits.
- An operation sent to the miss path by an eviction raises its own fill.
- Operations issue only while the writeback queue has room for every operation in flight.
- The scrub steps of 4 and 2048 are needed. Without the first a new message completed without delivery, and without the second a duplicated CONNECT_DATA reopened the closed receive state.
- A connection number must never come back while a frame of its earlier use can still arrive. The network may delay a frame by two overtakes, but 16 connection changes of one context within a frame's lifetime would break delivery.
- The time an ack waits in the held-ack queue counts toward that lifetime, because rejects leave ahead of it. An ack held while its target goes through 16 connections can move una past the byte that the new connection expects, and the next message then fails with reason 1 although nothing was lost.
- With acks sent at once, an engine reset of the receiving NIC loses acknowledged bytes that are still staged. Acks held until the controller's link layer has the data fix it.

Differences from the architecture
---------------------------------

- The cache is write-through, because a lost dirty line after an engine reset could let a message complete falsely. Victims are clean, and the scrub closes every context after an engine reset.
- Credits travel only in IDLE beats, because the header beat has no room for them.
- RX_SEGMENT records carry the message id and byte offset, and the controller places data by offset, because a reordered frame at connect can deliver part of a message twice.
- A failure closes the send state, so the next message starts a new connection.
- The ready beats carry a fresh flag and a cleared bit, because the link cannot restart when one end alone was reset. An engine reset ends in a fresh start begun by the NIC, because the controller's credit counters would not follow it otherwise.
- Training holds TS for TS_HOLD beats and leaves RUN on a ready beat only after run traffic, because the literal rules deadlock or livelock.
- A CONNECT_DATA opens a new connection only if its number is 1 to 7 ahead, because 4-bit numbers wrap.
- A double-bit line is written back with a poisoned code, because evicting it clean ended the quarantine.
- The pipeline rules from model checking listed above.
- The latency budget is 1,662 ns instead of 1,402 ns, from the measured unit times and the MAC's start rule.

Open points
-----------

- A fresh start begun by the controller alone drops the RX_SEGMENT packets in the NIC's retry buffer, and the sender still completes those messages as delivered (section Delivery).
- Zero-window acks and probe acks are held behind the staged segments too. A controller that withholds segment credits for longer than RETRY_LIMIT retransmit timeouts (9 ms with the reset values) therefore makes its senders fail their messages with reason 1.
- cnt_acks_dropped is not mapped to a register.
- phy_rst_n follows the core reset, so SOFT_RESET bit 0 also pulses the PHY resets for about 200 ns.
- Completion reason 4 (engine reset) is never posted. Messages held at an engine reset get no completion, and the controller must fail them itself when it sees error record 7.
