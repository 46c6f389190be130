Interface specification
=======================

This note gives what the NIC shows at its pins, its registers and the host link, and what happens wherever two requests meet on one address or resource. The formats of network frames and context operations are in the specification.

Top-level ports
---------------

The pins are those of constraints/pins.lpf. An LVDS port is declared on its P pin, and the N pin follows from the pair (shown after the slash). Every bank is at 2.5 V. SRAM, RGMII and host link outputs leave from I/O cell registers or ODDR cells, and their inputs are captured in I/O cell registers or IDDR cells. rgmii_rxd and rgmii_rx_ctl pass a DELAYG in SCLK_CENTERED mode before their IDDRX1F. MDC, MDIO and phy_rst_n are driven from fabric flops. rgmii_txc is forwarded from an ODDRX1F on clk_core with D0 = 1 and D1 = 0, so it is edge aligned with its data. sram_clk is forwarded the same way from clk_core, while every other SRAM pad register runs on the later clk_sram, so sram_clk rises between two changes of the command (I/O timing budget, section SRAM). sram_a is held at 0 between commands. htx_clk is forwarded like rgmii_txc, from an ODDRX2F at 250 MHz. phy_rst_n follows the core reset (low while rst_core is asserted).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Pins, bit 0 first
     - Bank
     - I/O standard
     - Clock
   * - ref_clk
     - in
     - A19
     - 1
     - LVCMOS25
     - (clock) 125 MHz
   * - board_rst_n
     - in
     - P3
     - 6
     - LVCMOS25 PULLMODE=UP
     - asynchronous
   * - hrx_clk
     - in
     - G3/F3
     - 7
     - LVDS DIFFRESISTOR=100
     - (clock) 250 MHz
   * - hrx_data[9:0]
     - in
     - A2/B1, C1/D1, H4/G5, G2/F1, J4/J5, K2/J1, K4/K5, M4/N5, N3/M3, N2/M1
     - 6, 7
     - LVDS DIFFRESISTOR=100
     - hrx_clk, both edges
   * - htx_clk
     - out
     - J19/K19
     - 2
     - LVDS
     - eclk_htx
   * - htx_data[9:0]
     - out
     - C20/D19, E20/F19, G19/H20, K16/K17, L20/M20, L16/L17, N16/M17, N17/P16, N19/N20, P20/R20
     - 2, 3
     - LVDS
     - eclk_htx, both edges
   * - rgmii_txc[3:0]
     - out
     - F4, L3, H18, T20
     - 2, 3, 6, 7
     - LVCMOS25 SLEWRATE=FAST
     - clk_core
   * - rgmii_tx_ctl[3:0]
     - out
     - E3, L2, H17, U20
     - 2, 3, 6, 7
     - LVCMOS25 SLEWRATE=FAST
     - clk_core, both edges
   * - rgmii_txd[15:0]
     - out
     - E5, F5, B2, C2, N4, P5, L4, L5, J17, J16, D20, E19, P19, P18, R16, R17
     - 2, 3, 6, 7
     - LVCMOS25 SLEWRATE=FAST
     - clk_core, both edges
   * - rgmii_rxc[3:0]
     - in
     - F2, H2, J20, L19
     - 2, 3, 6, 7
     - LVCMOS25
     - (clock) 125 MHz
   * - rgmii_rx_ctl[3:0]
     - in
     - E2, G1, K20, M19
     - 2, 3, 6, 7
     - LVCMOS25
     - rgmii_rxc, both edges
   * - rgmii_rxd[15:0]
     - in
     - H5, H3, D2, E1, J3, K3, H1, K1, J18, K18, F20, G20, L18, M18, N18, P17
     - 2, 3, 6, 7
     - LVCMOS25
     - rgmii_rxc, both edges
   * - mdc[1:0]
     - out
     - L1, U19
     - 3, 6
     - LVCMOS25
     - clk_engine
   * - mdio[1:0]
     - inout
     - N1, T18
     - 3, 6
     - LVCMOS25 PULLMODE=UP
     - clk_engine
   * - phy_rst_n[1:0]
     - out
     - M5, T16
     - 3, 6
     - LVCMOS25
     - clk_core
   * - sram_dq[35:0]
     - inout
     - E6, D6, E7, D7, C6, C7, E8, D8, C8, B8, A7, A8, D9, E9, C9, D10, E10, B9, D14, E14, A15, B15, C15, D15, E15, A16, B16, C16, D16, B17, C17, A17, B18, A18, B19, B20
     - 0, 1
     - LVCMOS25 SLEWRATE=FAST
     - clk_sram
   * - sram_a[18:0]
     - out
     - C10, A9, B10, A10, A11, B11, C11, A13, B13, C13, D13, E13, A14, C14, F16, E16, A3, C5, B5
     - 0, 1, 2, 7
     - LVCMOS25 SLEWRATE=FAST
     - clk_sram
   * - sram_bw_n[3:0]
     - out
     - A6, B6, E12, A12
     - 0, 1
     - LVCMOS25 SLEWRATE=FAST
     - clk_sram
   * - sram_clk
     - out
     - D11
     - 1
     - LVCMOS25 SLEWRATE=FAST
     - clk_core
   * - sram_ce_n
     - out
     - E11
     - 1
     - LVCMOS25 SLEWRATE=FAST
     - clk_sram
   * - sram_we_n
     - out
     - B12
     - 1
     - LVCMOS25 SLEWRATE=FAST
     - clk_sram
   * - sram_oe_n
     - out
     - C12
     - 1
     - LVCMOS25 SLEWRATE=FAST
     - clk_sram
   * - sram_adv_ld_n
     - out
     - D12
     - 1
     - LVCMOS25 SLEWRATE=FAST
     - clk_sram

Port n of the RGMII buses uses rgmii_txd[4n+3:4n] and rgmii_rxd[4n+3:4n]. mdc[0] and mdio[0] serve PHY 0 and PHY 1 at MDIO addresses 0 and 1, and mdc[1] and mdio[1] serve PHY 2 and PHY 3 at the same addresses (assumed board figures, like the PHYs' straps). Lane i of the host link carries beat bits [4i+3:4i] with bit 4i first on the wire.

Registers
---------

The register bus is reached through REG_WRITE and REG_READ packets. Addresses are 16-bit word addresses and data is 32 bits. One access is served at a time, and every access gets a response, writes included (a REG_READ_DATA packet is formed only for reads). The request is registered as it arrives and decoded in the next cycle, so a write is answered two engine cycles after it is accepted and a read four cycles after, except for the TIME_SEC_LO wait below. An address outside the map returns status 1 with data 0, for a read or a write. A write to a read-only register is accepted with status 0 and has no effect. Write-only registers read 0 with status 0. Bits above a register's width read 0. The configuration registers (0x0020 to 0x0025 and the port addresses) are cleared only by the board reset or a PLL unlock, so a SOFT_RESET of the engine keeps them. Every other stored value, CTX_DATA and CTX_INDEX included, is cleared by an engine reset as well.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x0000
     - ID
     - RO
     - 0x524E4943
     -
   * - 0x0001
     - VERSION
     - RO
     - 0x00010000
     -
   * - 0x0002
     - SOFT_RESET
     - WO
     - 0
     - A 1 in a bit resets one domain alone: bit 0 core, 1 SRAM, 2 engine, 3 host transmit physical layer, 4 host receive physical layer, 8 to 11 receive domain of port 0 to 3. Other bits are ignored. Bits 0 to 2 and 8 to 11 are held for 16 engine cycles, and bits 3 and 4 start a reset pulse of 17 clk_htx cycles in the host link. The response to a write of bit 2 can be lost, because the engine reset also resets the register bus.
   * - 0x0003
     - STATUS
     - RO
     -
     - Bit 0 PLL lock, bit 1 host link up, bits 8 to 11 RXC present on port 0 to 3, bit 12 scrub done.
   * - 0x0010
     - TIME_SEC_LO
     - RW
     - 0
     - Read: latches seconds[47:32] and cycles of the engine's time copy and returns seconds[31:0]. Write: seconds[31:0] of the set value.
   * - 0x0011
     - TIME_SEC_HI
     - RW
     - 0
     - Read: seconds[47:32] latched by the last TIME_SEC_LO read. Write: seconds[47:32] of the set value ([15:0]).
   * - 0x0012
     - TIME_CYCLES
     - RW
     - 0
     - Read: cycles latched by the last TIME_SEC_LO read. Write: cycles of the set value. A value above 124,999,999 is stored as 124,999,999.
   * - 0x0013
     - TIME_SET
     - WO
     -
     - Bit 0 = 1 loads the set value into the time counter in clk_core.
   * - 0x0020
     - FIRST_WINDOW
     - RW
     - 8
     - Window in blocks given to a new connection and to a replay ([7:0]). A value of 0 is stored as 1.
   * - 0x0021
     - RETX_TIMEOUT
     - RW
     - 83,333
     - Retransmit timeout in engine cycles ([23:0], 1 ms at reset). Each in-flight entry is compared with it once per scan of the 128 entries, which takes 128 cycles and stands still while a found expiry waits for the initiator. With no other expiry found first, the TIMEOUT job starts at most RETX_TIMEOUT + 1,864 cycles after the restart, plus what the job under way, one frame job and one ACK or REJECT job wait for their context results, the payload stream and the completion output. An expiry is seen only if a compare falls while the 24-bit count since the restart lies between this value and 2^24 − 1, and is otherwise seen 2^24 cycles (201 ms) later. The value must therefore be at most 2^24 minus the longest scan. The scan stands still for at most 1,738 cycles and the same waits for each expiry it finds, so a scan that finds 127 expiries takes at most 220,854 cycles plus those waits. A value below the loaded round trip is legal and causes resends that were not needed.
   * - 0x0022
     - RETRY_LIMIT
     - RW
     - 8
     - Timer expiries that resend before a message fails ([3:0]).
   * - 0x0023
     - COARSE_TICK
     - RW
     - 8,333,333
     - Engine cycles per coarse time step ([23:0], 100 ms at reset). 0 or 1 steps every cycle.
   * - 0x0024
     - SEND_IDLE_LIMIT
     - RW
     - 50
     - Coarse steps after which a send opens a new connection ([7:0]).
   * - 0x0025
     - RECV_IDLE_LIMIT
     - RW
     - 100
     - Coarse steps after which receive state is reclaimed ([7:0]).
   * - 0x0040 to 0x0047
     - CTX_DATA0 to CTX_DATA7
     - RW
     - 0
     - Context words: CTX_DATA(2w) is word w [31:0], CTX_DATA(2w+1) is word w [63:32]. Writes are ignored while CTX_STATUS is busy.
   * - 0x0048
     - CTX_INDEX
     - RW
     - 0
     - Context index for CTX_CMD ([15:0]). Writes are ignored while busy.
   * - 0x0049
     - CTX_CMD
     - WO
     -
     - Only bits 1:0 are decoded. 1 reads the context into CTX_DATA (corrected words, or the raw words if uncorrectable). 2 writes CTX_DATA as the context with fresh check bits, which ends a quarantine. The send state and chain fields are not taken from CTX_DATA (specification, section Context operations). Other values of bits 1:0 are ignored, and so is a write while busy.
   * - 0x004A
     - CTX_STATUS
     - RO
     -
     - Bit 0 busy from CTX_CMD until the operation's result, bits 7:4 status code of the last operation.
   * - 0x0050
     - MDIO_CMD
     - WO
     -
     - Bit 31 bus, bit 30 read, [25:21] PHY, [20:16] register, [15:0] write data. Ignored while busy. MDC runs at 2.45 MHz.
   * - 0x0051
     - MDIO_STATUS
     - RO
     -
     - Bit 31 busy, [15:0] read data.
   * - 0x0060
     - ERR_COUNT
     - RO
     - 0
     - Error records taken into the log.
   * - 0x0061
     - ECC_CORRECTED
     - RO
     - 0
     - Single-bit corrections reported by the context cache. The scrub's counts are not included.
   * - 0x0062
     - ECC_UNCORRECTABLE
     - RO
     - 0
     - Double-bit errors reported by the context cache.
   * - 0x0063
     - MISS_QUEUE
     - RO
     - 0
     - Bit 0 miss-queue overflow, set when a miss was parked with all 12 entries taken and held until the next engine reset. Bits 11:8 largest number of entries in use at once since the engine reset (0 to 12). Both follow the miss queue within three engine cycles.
   * - 0x0100 + 0x20n
     - PORT_MAC_LO
     - RW
     - 0
     - MAC address [31:0] of port n.
   * - 0x0101 + 0x20n
     - PORT_MAC_HI
     - RW
     - 0
     - MAC address [47:32] of port n in [15:0].
   * - 0x0102 + 0x20n
     - PORT_IP
     - RW
     - 0
     - IPv4 address of port n.
   * - 0x0103 + 0x20n
     - PORT_UDP
     - RW
     - 0x4D52
     - UDP port of port n ([15:0]).
   * - 0x0108 + 0x20n to 0x0110 + 0x20n
     - Port counters
     - RO
     - 0
     - In address order: frames sent, frames received, frames dropped, FCS errors, acks sent, rejects sent, replays, completions delivered, completions failed. Frames sent counts every frame that the builder writes whole, data, ACK and REJECT alike. Each frame received after its SFD is counted once: as an FCS error if its FCS is bad or RX_ER was asserted in it, as dropped if it fails another receive check (specification, section Frames) or finds the receive FIFO without room or flushing, and as received otherwise. 32 bits, wrapping, cleared by an engine reset. A frame that reaches a port shortly before or during an engine reset can be counted after the reset has cleared the counters. The two completion counters are cleared in the eight engine cycles after the reset ends and read 0 until then.

The counters and time registers are read through the same single-access bus, so a set of counters is not one snapshot.

Host link
---------

Each direction has ten LVDS lanes at 500 Mb/s and a forwarded 250 MHz clock. IDDRX2F and ODDRX2F gear four bits a lane to a 125 MHz fabric clock, so one beat of 40 bits moves per fabric cycle. The beats between packets carry a CRC-8 check byte in [39:32] (polynomial 0x07, initial value 0, not reflected, over bytes 0 to 3 with byte 0 first). The CRC-8 of the ASCII string "123456789" is 0xF4.

.. list-table:: Beats outside packets
   :header-rows: 1

   * - Byte 0
     - Beat
     - Fields
   * - 0x3C
     - IDLE
     - [11:8] credit counter index, [23:12] counter value, [31:24] next expected link sequence
   * - 0x5A
     - NAK
     - [15:8] next expected link sequence (replay from here), [31:16] 0
   * - 0xA5
     - RDY
     - [15:8] next expected link sequence, [16] fresh, [17] receiver locked (always 1), [18] cleared, [31:19] 0
   * - 0x11, 0xEE
     - TS
     - Training: fifteen beats of 0x1111111111 and one marker beat of 0xEEEEEEEEEE, no check byte
   * - 0x41 to 0x44, 0x61 to 0x64
     - Header
     - Start of a packet (below)

Example beats: IDLE of counter 0 with value 64 and ack 0 is 0x150004003C, RDY with expected 0, fresh and locked is 0x8E000300A5, RDY with expected 0, locked and cleared is 0xCF000600A5, and NAK of sequence 5 is 0xA00000055A.

A packet is a header beat, ceil(length / 5) payload beats and a trailer beat. Payload bytes are little-endian in the beat and the last beat is zero padded. At least one beat outside a packet separates two packets (the NIC itself leaves five).

.. list-table:: Packet beats
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - Header
     - [7:0]
     - Packet type
   * -
     - [15:8]
     - Link sequence of this packet (modulo 256)
   * -
     - [23:16]
     - Next expected sequence of the peer's packets (cumulative ack)
   * -
     - [32:24]
     - Payload length in bytes, 0 to 511
   * -
     - [34:33]
     - Port
   * -
     - [39:35]
     - 0
   * - Trailer
     - [31:0]
     - CRC-32 of the five header bytes and the payload bytes, without padding (IEEE 802.3 FCS polynomial, reflected, initial value and final XOR 0xFFFFFFFF; "123456789" gives 0xCBF43926)
   * -
     - [39:32]
     - 0xC3

The receiver takes a packet only at its expected sequence, judged from the header before its CRC is known. The NIC drops a packet behind it ((seq − expected) mod 256 in 128..255) silently, whether or not its CRC passes. A packet ahead of it (1..127), and a packet at the expected sequence that fails its CRC or finds no room, is dropped and answered with one NAK. No further NAK follows until the expected packet has been taken or a fresh start has cleared the receiver. NAK beats go out only in RUN, and a NAK that falls due while the link is out of RUN is not sent, because the replay on entering RUN takes its place. The controller may also NAK a packet that fails its CRC whatever its sequence. The NIC keeps at most 63 packets unacknowledged, and the rule above holds for any sender that keeps at most 128. A sender takes a NAK whose sequence lies between its first unacknowledged packet and its next new one as a cumulative ack and replays from that sequence, and it ignores any other NAK. It also replays from the first unacknowledged packet after 4,096 fabric cycles in RUN without ack progress or a NAK.

.. list-table:: Packets
   :header-rows: 1

   * - Type
     - Name
     - Direction
     - Payload (little-endian fields, byte offsets)
   * - 0x41
     - PAYLOAD
     - to NIC
     - 1 to 256 bytes for the port in the header. Fills one replay block. Every packet of a message but the last carries 256 bytes.
   * - 0x42
     - DESCRIPTOR
     - to NIC
     - 16 bytes: [0:1] target index, [2:3] message length (1 to 16,384), [4:7] message id, [8:15] 0. It takes the blocks filled on its port since the previous descriptor, and the length must equal their sum.
   * - 0x43
     - REG_WRITE
     - to NIC
     - 8 bytes: [0:1] register address, [2:3] 0, [4:7] data
   * - 0x44
     - REG_READ
     - to NIC
     - 4 bytes: [0:1] register address, [2] tag, [3] 0
   * - 0x61
     - RX_SEGMENT
     - to controller
     - 16-byte record and 1 to 256 data bytes: [0:1] context index, [2] port, [3] flags (bit 0 first segment of the message, bit 1 last), [4:7] sender's message id, [8:9] byte offset in the message, [10:11] data length, [12:14] sequence of the first byte, [15] connection number
   * - 0x62
     - COMPLETION
     - to controller
     - 24 bytes: [0:3] message id, [4:5] target index, [6] port, [7] status (0 delivered, 1 failed), [8] reason, [9] 0, [10:11] message length, [12:17] TAI seconds, [18:21] cycles, [22:23] 0
   * - 0x63
     - ERROR_RECORD
     - to controller
     - 16 bytes: [0] code, [1] port, [2:3] context index, [4:7] detail, [8:11] cycles, [12:15] TAI seconds [31:0]
   * - 0x64
     - REG_READ_DATA
     - to controller
     - 8 bytes: [0:1] address, [2] tag, [3] status (0 ok, 1 no such register), [4:7] data

The NIC drops a packet of a type meant for the controller (0x61 to 0x64) or with the wrong length for its type (PAYLOAD 1 to 256, DESCRIPTOR 16, REG_WRITE 8, REG_READ 4) and acts on nothing before the trailer has passed its CRC.

.. list-table:: Credit counters (12-bit, cumulative, carried in IDLE beats)
   :header-rows: 1

   * - Granted by
     - Index
     - Counter (one unit is one packet)
     - Initial value
   * - NIC
     - 0 to 3
     - PAYLOAD packets of port n (one per free replay block)
     - 128
   * - NIC
     - 4 to 7
     - DESCRIPTOR packets of port n
     - 32
   * - NIC
     - 8
     - REG_WRITE packets
     - 16
   * - NIC
     - 9
     - REG_READ packets
     - 1
   * - Controller
     - 0
     - RX_SEGMENT packets
     - set by the controller
   * - Controller
     - 1
     - COMPLETION and ERROR_RECORD packets
     - set by the controller
   * - Controller
     - 2
     - REG_READ_DATA packets
     - set by the controller

A sender may start a packet of a class while (limit − sent) mod 4096 lies in 1..2047. Other counter indexes are ignored, and the NIC sends index 15 with value 0 until its first grant snapshot after a reset.

Completion reasons are 0 none, 1 timeout, 2 link down, 3 context error, 4 engine reset, 5 bad descriptor and 6 context disabled or wrong port. Error record codes are 1 ECC corrected (detail is the word number, 0 to 3, the lowest if several were corrected), 2 ECC uncorrectable, 3 bad descriptor (detail is the message id), 4 fresh start of the host link, 5 RX clock lost, 6 RX clock back, 7 engine reset done (scrub finished), 8 frame dropped for a bad source and 9 miss-queue overflow. Record 9 is posted once when the overflow bit of MISS_QUEUE sets, with port, context index and detail 0, and again only after an engine reset has cleared it. The scrub posts no record for a single context. Its record 7 carries the number of uncorrectable contexts in detail [15:0] and of the other contexts that it corrected in [31:16], each held at 65,535 once reached. Time fields follow the White Rabbit PTP Core FAQ, section "WR PTP core internals": TAI seconds and a count of 8 ns cycles that wraps after 124,999,999.

Training and start
~~~~~~~~~~~~~~~~~~

Each side sends TS in whole 16-beat blocks until its receiver has locked and it has sent at least TS_HOLD beats (32,768 in the NIC, counted from its first TS beat), then RDY beats. The controller may end its TS sooner, at the end of a block after its receiver has locked, once RDY or run beats from the NIC show that the NIC's receiver is locked too. A side enters RUN once all of these hold:

- two RDY beats in a row have been received since the last TS,
- at least 16 RDY beats have been sent since it entered RDY or since its last clear,
- no clear is pending, and
- if it sends fresh = 1, two RDY beats in a row with cleared = 1 have been received since its own clear.

A side sending RDY goes back to TS if its receiver loses lock or the peer has sent TS for more than 2 × TS_HOLD beats in a row. In RUN a TS beat from the peer, or a loss of lock, sends a side back to TS at once (a packet in flight is cut and later replayed). A RDY that follows IDLE, NAK or packet beats from the peer means the peer left RUN, and the side returns to RDY between packets. RDY beats that the peer sends before its own RUN do not count as a return to RDY (the NIC still takes their sequence as a cumulative ack). Training resets only the physical layer. Sequence numbers, retry buffers, ack state and credits survive it. On entering RUN each side replays from the sequence that the peer's RDY gives when that sequence lies between its first unacknowledged packet and its next new one, and otherwise from its first unacknowledged packet.

A fresh start clears the link layer on both ends:

- A side sends fresh = 1 in its RDY beats from its own board reset until it enters RUN. The NIC does the same after every engine reset, so each engine reset ends in a fresh start begun by the NIC.
- A side that sees fresh = 1 clears its sequence numbers, retry buffer, ack state and credit counters, and then sends cleared = 1 in its RDY beats until it enters RUN, at least 16 of them.
- A side entering RUN after a fresh start of either end starts its sequence and ack pointer at 0 and does not use the peer's RDY sequence.
- A side whose own state was cleared takes no packet (dropped without a NAK) and no credit value until it receives a RDY with cleared = 1. Acks are applied only in RUN.
- Each entry to RUN after a fresh start of either end makes the NIC post error record 4, at power-up and after its own engine reset as well.

Where requests meet
-------------------

Each row gives the outcome when two requests reach one address or resource together, or states that the order is free and either outcome is correct.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two operations on one context from different clients (SEND and RECEIVE, ACK and RECEIVE)
     - They take effect in the order the arbiter issued them, and the later one sees the earlier one's result, whatever else issued between them or missed the cache. Which one issues first is free (round robin). Checked by the pipeline model.
   * - An operation on a context that has operations parked on a miss
     - It parks behind them and takes effect after them. This holds for every operation issued before the last parked one re-enters, also one still in T or H at that moment, because the entry stays live for three cycles after the re-entry. An operation issued after the re-entry does not park. It follows the re-entered one through the pipeline and sees its result like any later operation.
   * - CONFIG_WRITE and an initiator or target operation on one context
     - Arbiter order. A CONFIG_WRITE leaves the send state closed, so an ACK or REJECT issued after it is IGNORED and the next SEND opens a new connection. A CONFIG_WRITE ends a quarantine, and operations issued before it still get ECC_ERROR.
   * - CTX_CMD while CTX_STATUS is busy, or a write to CTX_DATA or CTX_INDEX while busy
     - Ignored, so the operation's arguments stay stable.
   * - A fill and a writeback of the same line
     - The fill takes the newest copy of the line in the writeback queue, or SRAM when none is queued. Checked by the pipeline model.
   * - A priority fill and older misses or queued writebacks
     - The priority fill is handed to the SRAM side ahead of older misses still waiting in the miss queue. The miss already in the hand-over register when the priority miss parks, and at most one more picked in the next three cycles, go first. On the SRAM side the priority fill goes ahead of every other fill and of the writeback queue whatever its level, and waits only for the burst in progress, a turnaround and room for its data in the return crossing. It never overtakes a writeback of its own line, because a line still queued is filled from the writeback queue.
   * - A fill and operations in flight on the victim line
     - A busy way is never a victim. An operation that read the set before the fill wrote it and hit the victim way goes to the miss path. Checked by the pipeline model.
   * - Two fills for one set with lines holding parked operations
     - A line whose parked operations have not all re-entered is never a victim. A fill that finds no free way at H leaves the pipeline and issues again from A until a way is free. The cache has one fill line buffer, so a second fill enters the pipeline only after the first has been written.
   * - Time read (TIME_SEC_LO) and a time set in flight
     - The read waits until no set is in flight and the time copy shows every set, so a read after TIME_SET returns the new time. After 255 engine cycles it returns the copy as it is with status 0, so a core domain held in reset cannot hold the bus.
   * - Write to TIME_SEC_LO, TIME_SEC_HI or TIME_CYCLES while a set is in flight
     - Ignored while the set waits to enter its crossing, which is at most 5 engine cycles after TIME_SET is accepted while clk_core is out of reset. The set waits only for the acknowledge of the set before it. That set can enter in the cycle in which TIME_SET is accepted, and its acknowledge is back at most 4 cycles later (two clk_core synchronizer flops and the acknowledge flop, 24 ns, then two clk_engine synchronizer flops). With the crossing free the set enters in the next cycle, before the bus can take another write. During a clk_core reset the set waits until the reset has ended.
   * - Completion stamp and a time set
     - A record is stamped from the engine's copy of the time, which lags the counter by at most 14 counts (112 ns). That is one round trip of the snapshot handshake plus its forward crossing, with every synchronizer wait at its longest. A simulation of reg_time at every phase of the two clocks gives at most 12 counts (96 ns, runs/time-stamp-lag.md). Until the first snapshot after an engine reset arrives, the copy reads 0. A record stamped before the copy shows a set can carry the old time, and in the same simulation the copy showed a set at most 132.3 ns after the set entered its crossing.
   * - A replay block freed and reallocated
     - A freed block can be handed out from the fourth cycle after the free. Its commit clears its chain pointer and last flag, and the initiator never reads a block entry after freeing it, so the old chain is never followed into the new message.
   * - Free and abort of the same block in one cycle
     - Must not happen (the work queues abort only the block they are filling). It is not detected.
   * - Free of a block that is not committed
     - Ignored and flagged on the replay buffer's free_error, which no register shows.
   * - A payload packet and the descriptor of the previous message on one port
     - The blocks filled since the previous descriptor belong to the next descriptor of that port, so a payload packet that arrives first goes to the next message.
   * - Payload credit returned while the controller uses it
     - Counters are cumulative, so a return only raises the limit. A grant that changes between the check and the packet start can only give more room.
   * - Controller credit update racing an egress packet
     - The egress check is one cycle behind the sent count, and every egress packet is at least two words long, so a class never starts twice on a stale check.
   * - Credit return in the cycle of a peer fresh start
     - A return in the cycle before the fresh start is in the new grant. One in the fresh cycle itself is added in the next cycle.
   * - A target's ACK and the RX_SEGMENT packets it covers
     - The ACK reaches the MAC only after the controller's link layer has acknowledged the last of those packets. A REJECT made later can reach the MAC first. Each target engine holds 17 ACKs (16 queued and the head), and an ACK made while all 17 are held is dropped. No register counts these drops, and the next ACK or the sender's timer makes the lost one good.
   * - A fresh start begun by the controller while ACKs are held
     - The RX_SEGMENT packets in the NIC's retry buffer are dropped and counted as delivered, so the held ACKs are sent.
   * - ACK or REJECT of a connection that was just replaced
     - Ignored: send_conn changed on the REPLAY, and the old number no longer matches.
   * - ACK covering bytes beyond a rewound send cursor
     - The cursor moves to the new head, so nothing acknowledged is sent again after the ack is seen.
   * - A timer expiry and an ack or reject at one initiator
     - When a timer expiry and an ack or reject wait together, the initiator takes them in turn, so a due expiry waits for at most one ack or reject job. After an ack or reject job, a frame that is ready goes before the next ack or reject, and while an ack waits for that frame nothing else goes ahead of it. No descriptor job starts while an expiry waits, and a frame job only as such a turn. A descriptor waits behind every waiting ack, reject and expiry.
   * - An ack or reject and data frames waiting in one MAC
     - At the builder the ack is taken first when the control queue has room. On the wire it goes at the next frame boundary, ahead of data frames already in the transmit FIFO, unless three control frames have gone ahead of ready data within the last 96 data entries. A frame that has started is never interrupted.
   * - PORT_MAC, PORT_IP or PORT_UDP write while a frame is sent
     - The frame keeps the values latched when its request was accepted. The receive checks take a new value within a few clk_rx cycles, and frames in that window are checked against either value.
   * - MDIO_CMD while MDIO_STATUS is busy
     - Ignored.
   * - A REG_WRITE followed by a REG_READ of the same register
     - Served in arrival order from one queue, so the read returns the written value. A write has landed once a later read has returned.
   * - SOFT_RESET of a domain while a transfer crosses into it
     - The crossing of that domain stops accepting from both sides until the reset has ended on both sides. Work that must survive (fills, writebacks, host link packets) is held by the sender and sent again.
   * - Engine reset while the controller holds host link credits
     - The NIC begins a fresh start when the reset ends, and both ends restart their counters together. On link_fresh_evt the work queues set each NIC grant to the room free at that moment and clear their egress sent counts. Packets in flight on the link are lost in both directions.
