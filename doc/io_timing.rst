I/O timing budget
=================

The NIC has six external interfaces, and nextpnr-ecp5 0.11.1 times none of them at the pins. It checks only the fabric clocks, and it knows nothing of the board or of the parts on the other side. This note works each interface out by hand. All times are in ns at the FPGA pins unless a line says otherwise, and a positive margin passes.

The device figures are quoted as those of Lattice's ECP5 and ECP5-5G Family Data Sheet (section External Switching Characteristics) for speed grade 8, but none has been compared with the data sheet's own tables. The three GDDRX2 figures match the timing examples of the ECP5 and ECP5-5G High-Speed I/O Interface technical note, which restates the data sheet's figures for each interface at its highest rate (400 MHz) without naming a speed grade. The other device figures appear in neither document, and the table gives the state of each. The figures of the SRAM, the controller and the PHYs are ours and are marked assumed.

.. list-table:: Device figures
   :header-rows: 1
   :widths: 34 18 48

   * - Figure
     - Value
     - Comparison
   * - GDDRX2_RX.ECLK.Aligned data valid window (tDVA, tDVE)
     - ±0.344 about the middle of the bit
     - Found in the technical note, section Receive Aligned Interface, as −0.344 and +0.344 ns about half a UI at 400 MHz. Matches.
   * - GDDRX2_RX.ECLK.Centered setup and hold
     - 0.32, 0.32
     - Found in the technical note, section Receive Centered Interface, at 400 MHz. Matches.
   * - GDDRX2_TX.ECLK.Aligned tDIA, tDIB
     - ±0.16
     - Found in the technical note, section Transmit Aligned Interfaces, at 400 MHz. Matches.
   * - GDDRX1_RX.SCLK.Centered tSU, tHO, PCLK clock input
     - 0.52, 0.52
     - Taken as the data sheet's figure and not checked against the data sheet.
   * - GDDRX1_TX.SCLK.Aligned tDIA, tDIB
     - ±0.30
     - Taken as the data sheet's figure and not checked against the data sheet.
   * - DELAYF and DELAYG tap
     - 25 ps
     - Assumed, the value our simulation models of both cells use. Not found in either document.
   * - PLL fine phase step (CLKOS3_FPHASE)
     - 1/8 of a VCO period, 0.25 at 500 MHz
     - The RTL's reading of CLKOS3_FPHASE, in eighths of a VCO cycle. Not checked against the data sheet or the ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide.

The DELAYG delays of SCLK_CENTERED (39 taps) and SCLK_ALIGNED (50 taps) are the values that the nextpnr-ecp5 packer sets, not data sheet figures.

Board figures cannot be checked here. The trace mismatches, flight times, board skew and intersymbol interference in the tables below, the PHYs' RGMII-ID straps, their MDIO addresses and the termination of the host transmit pairs at the controller are assumed board figures.

Host link receive
-----------------

The controller sends each lane edge aligned with its forwarded clock at 500 Mb/s (UI 2.000 ns). hrx_clk enters on the PCLK pin G3, passes ECLKBRIDGECS and one ECLKSYNCB to the edge clocks of banks 7 and 6, and CLKDIVF divides it to clk_hrx. Each lane has a DELAYF (USER_DEFINED, zero taps after LOADN) ahead of its IDDRX2F. The training in hl_rx_train places the sampling point as follows:

- All ten DELAYF step together through taps 0 to 127. After each move the search waits 24 beats and then compares each lane with the nibble it gave 16 beats earlier, for 64 beats.
- Each lane keeps its longest run of passing taps. The search starts again if any lane's run is shorter than MIN_EYE (16 taps).
- Each lane is set to the middle of its run, the start plus half the length.
- ALIGNWD and the marker deskew then take up any offset of whole bits and whole beats.

Eye budget
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Term
     - ns
     - Source
   * - Unit interval
     - 2.000
     -
   * - Controller jitter of data against its forwarded clock, peak to peak at a bit error rate of 1e-12
     - −0.300
     - assumed
   * - Duty-cycle distortion of hrx_clk, ±0.05
     - −0.100
     - assumed
   * - Intersymbol interference on the board
     - −0.050
     - assumed board
   * - IDDRX2F capture window, 2 × 0.344 (GDDRX2_RX.ECLK.Aligned)
     - −0.688
     - technical note, section Receive Aligned Interface
   * - Drift of the DELAYF and edge-clock delays after training, ±0.10
     - −0.200
     - assumed
   * - Centring error, ±1 tap
     - −0.050
     - assumed tap
   * - Eye left
     - 0.612
     - ±0.306 about the sampling point

The capture window is the figure that the technical note gives from the data sheet for an edge-aligned GDDRX2 input at 400 MHz, data valid from 0.344 ns before to 0.344 ns after the middle of the bit. The note states it about half a UI, so we keep the same window at 250 MHz. It is wider than the centred figure (0.32 setup and 0.32 hold in the technical note's section Receive Centered Interface), and we take the difference to cover the spread of the input delay.

Static skew takes nothing from this budget, because training removes it. We assume ±0.20 of data-to-clock skew at the controller's pins and ±0.15 of lane-to-clock trace mismatch on the board, ±0.35 in all, plus the difference between the edge clocks of banks 7 and 6 behind the bridge, for which we have no figure.

DELAYF range
~~~~~~~~~~~~

The scan spans 127 steps, 3.18 ns with the assumed tap. The eye that the scan sees is about 0.95 ns wide (the 0.862 ns left after jitter, interference and capture window, plus the 0.09 ns by which its error rate flatters the eye, as below). A whole eye is certain to lie inside the scan when the span is at least one unit interval plus that eye, 2.95 ns. The span covers this with 0.23 ns to spare and keeps covering it for any tap of 23.2 ps or more.

The lane-to-clock skew needs no more range than that. Skew of whole bits is taken up by ALIGNWD and skew of whole beats by the deskew (up to 7 beats). The range therefore covers the assumed ±0.35 and any larger skew. If the real tap were below 23.2 ps, the longest run could be an eye cut off by an end of the scan, and its middle would be off centre.

Smallest accepted eye
~~~~~~~~~~~~~~~~~~~~~

Because the scan judges each tap on 64 beats, it sees the eye at an error rate near 1e-2. With 10 ps rms of random jitter (assumed) that eye is about 0.09 ns wider than the eye at 1e-12. The sampling point needs ±0.125 for drift and centring, so an accepted run must be at least 2 × 0.125 + 0.09 = 0.34 ns, 14 taps. MIN_EYE is 16 taps (0.40 ns). A healthy lane shows about 38 taps, so the limit rejects only eyes that would fail in operation. The first RTL accepted 8 taps (0.20 ns), which let a lane lock with no room for drift.

Host link transmit
------------------

The ten htx_data lanes and htx_clk leave through ODDRX2F on eclk_htx, the clock with D0 to D3 = 1, 0, 1, 0. Each data edge is launched by the edge-clock edge that makes a clock edge. The clock and lanes 0 to 3 are in bank 2, and lanes 4 to 9 are in bank 3 behind the bridge.

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Term
     - ns
     - Source
   * - Unit interval
     - 2.000
     -
   * - Data edges against clock edges at our pins, ±0.16 (tDIA, tDIB of GDDRX2_TX.ECLK.Aligned)
     - −0.320
     - technical note, section Transmit Aligned Interfaces
   * - Bank 3 lanes against the bank 2 clock through the bridge, ±0.10
     - −0.200
     - assumed
   * - Lane-to-clock trace mismatch, ±0.15
     - −0.300
     - assumed board
   * - Duty-cycle distortion of eclk_htx, ±0.05
     - −0.100
     - assumed
   * - Intersymbol interference on the board
     - −0.050
     - assumed board
   * - Data eye at the controller's pins, all skew counted
     - 1.030
     -

The jitter of the PLL's CLKOP is common to the lanes and the clock and does not close the eye at a source-synchronous receiver. If the controller centres each lane as we do, the static bridge and board skew drop out and its receiver sees 1.53 ns. A receiver built like ours needs 0.94 ns (capture window, drift and centring from the table above). That leaves 0.09 ns if it had to absorb the static skew as well, and 0.59 ns after per-lane training. The controller's own capture figures are not known to us.

RGMII receive
-------------

The PHYs are strapped for RGMII-ID (assumed board figure), and RXC arrives delayed into the middle of the data at our pins. Each RXC enters on a PCLK pin of its own bank and reaches its IDDRX1F cells through the primary clock network, which is the data sheet's case "GDDRX1_RX.SCLK.Centered using a PCLK pin for the clock input". The technical note builds this case with a DELAYG in DEL_MODE SCLK_CENTERED ahead of the IDDRX1F, and we take the data sheet's setup and hold for the case to apply to that arrangement. In the mac module RXD and RX_CTL pass a DELAYG with DEL_MODE SCLK_CENTERED between the pad and the IDDRX1F.

We take the RGMII v2.0 figures as the PHY's own (assumed). The PHY gives at least 1.2 of setup and hold at its own pins (TsetupT and TholdT with the delay in the PHY). We assume at most 0.2 of skew on the board between RXC and any RXD or RX_CTL, which leaves the RGMII v2.0 receiver figures of 1.0 setup and 1.0 hold (TsetupR, TholdR).

The device needs 0.52 of setup and 0.52 of hold (tSU and tHO of GDDRX1_RX.SCLK.Centered, not checked against the data sheet). nextpnr-ecp5 sets SCLK_CENTERED to 39 taps, about 0.98 ns. Without the DELAYG the data reaches the register that much earlier against the clock, so the hold needed rises by 0.98 and the setup needed falls by the same amount. SCLK_ALIGNED (50 taps) delays the data 0.275 ns more than SCLK_CENTERED.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Data path
     - Setup needed
     - Hold needed
     - Setup margin
     - Hold margin
   * - No delay
     - −0.46
     - 1.50
     - 1.46
     - −0.50
   * - DELAYG, SCLK_CENTERED
     - 0.52
     - 0.52
     - 0.48
     - 0.48
   * - DELAYG, SCLK_ALIGNED
     - 0.80
     - 0.25
     - 0.20
     - 0.75

Without the delay the capture fails hold by 0.5 ns, as it did in the first RTL. The DELAYG in SCLK_CENTERED mode on each of RXD[3:0] and RX_CTL balances the window at 0.48 on each side.

RGMII transmit
--------------

TXD and TX_CTL leave through ODDRX1F on clk_core, and TXC leaves through the same kind of cell with D0 = 1 and D1 = 0. The data edges are aligned with TXC at our pins, and the PHY adds the clock delay. The data edges are taken to lie within ±0.30 of the TXC edges (tDIA and tDIB of GDDRX1_TX.SCLK.Aligned, taken as the data sheet's figure and not checked against it). With ±0.10 of trace mismatch (assumed board figure), the PHY sees the data edges within ±0.40 of TXC. We assume the PHY accepts the RGMII v2.0 transmitter skew TskewT of ±0.50, which leaves 0.10 ns. This is a thin margin, and it rests on the board matching TXC to its data within 0.10 ns.

SRAM
----

The SRAM is a pipelined NoBL 512K×36 part at 125 MHz (T = 8.000). The controller (ctx_sram) and its pad registers (ctx_sram_io) run on clk_sram, and sram_clk leaves through an ODDRX1F on clk_core with D0 = 1 and D1 = 0. The phase between the two clocks is derived below. Address, control, write data and the DQ output enables are registered in the I/O cells, and read data is captured in the DQ input registers. The address registers (OFS1P3DX) have no reset and follow the command register, which holds 0 outside a burst. The others use a synchronous clear or preset (OFS1P3IX, OFS1P3JX and IFS1P3IX) from a copy of the SRAM-side reset registered on clk_sram. A reset of that domain alone therefore moves the pins on a clk_sram edge, and the margins below hold through it.

Times below are measured from the edge at which a command leaves its pad registers (time 0, one edge after the command register). θ is the time from a command's change at our pins to the sram_clk rising edge that is meant to take it, also at our pins.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Time
     - Event
   * - −8
     - ctx_sram registers the command
   * - 0
     - The pad registers put the command on the pins
   * - θ
     - sram_clk rises and the SRAM takes the command
   * - 16
     - Write data and its output enable leave the pad registers (WRITE_DELAY = 2), and the SRAM takes the data at θ + 16
   * - θ + 8 + tCO to θ + 16 + tDOH
     - Read data is valid at the SRAM's pins
   * - 24
     - The DQ input registers capture the read data (READ_DELAY = 5)
   * - 32
     - ctx_sram takes the word from the input registers

Figures
~~~~~~~

The part is a 200 MHz-grade pipelined NoBL SRAM. Its figures are assumed and are the same ones the behavioural SRAM model uses.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Figure
     - ns
     - Source
   * - Clock to data valid, tCO (max)
     - 3.0
     - assumed SRAM
   * - Data hold after clock, tDOH (min)
     - 1.3
     - assumed SRAM
   * - Clock to output on, tCLZ (min)
     - 1.3
     - assumed SRAM
   * - Clock to output off, tCHZ (max)
     - 3.0
     - assumed SRAM
   * - Output enable to valid, on and off (tOEV, tOELZ, tOEHZ)
     - 3.0, 0, 3.0
     - assumed SRAM, not in any path while OE is low
   * - Setup of address, control and write data (min)
     - 1.4
     - assumed SRAM
   * - Hold of address, control and write data (min)
     - 0.4
     - assumed SRAM
   * - Flight time of each SRAM net, f
     - 0.4 to 0.6
     - assumed board
   * - sram_clk against the other SRAM outputs at our pins, one clock, s
     - ±0.50
     - ±0.30 for GDDRX1_TX.SCLK.Aligned (not checked against the data sheet), plus 0.20 assumed for four banks and for SDR against DDR output cells
   * - The same, sram_clk on another PLL output, s
     - ±0.80
     - adds ±0.30 assumed for the PLL's output phase error and the two clock trees
   * - Pad register to pin plus pin to input register, D
     - 1.3 to 3.5
     - assumed
   * - Input register setup and hold against its clock
     - 0.2, 0.3
     - assumed

Windows for θ
~~~~~~~~~~~~~

Address, control and write data meet the SRAM's setup and hold when θ − s − 0.2 ≥ 1.4 and 8 − θ − s − 0.2 ≥ 0.4, where 0.2 is the largest difference between two flight times.

The input register at 24 must see the read data settle in time and stay long enough:

- For setup, θ + s + 2 × 0.6 + 8 + 3.0 ≤ 24 − 3.5 − 0.2.
- For hold, θ − s + 2 × 0.4 + 16 + 1.3 ≥ 24 − 1.3 + 0.3.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sram_clk source
     - Address and write data
     - Read capture at 24
   * - clk_sram, like the pad registers (s = 0.50)
     - 2.1 ≤ θ ≤ 6.9
     - 5.4 ≤ θ ≤ 7.6
   * - Another PLL output (s = 0.80)
     - 2.4 ≤ θ ≤ 6.6
     - 5.7 ≤ θ ≤ 7.3

The read window is narrow because the round trip through the pads and the board is not known to better than 2.6 ns. A capture at 16 or at 32 (READ_DELAY = 4 or 6) moves the read window by a whole cycle, clear of the address window. READ_DELAY = 5 stays.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 12 13 13 13 13

   * - sram_clk
     - θ
     - Address setup
     - Address hold
     - Read setup
     - Read hold
   * - ODDRX1F on clk_sram, D0 = 1 (first RTL)
     - 8.00
     - 5.90
     - −1.10
     - −0.40
     - 2.60
   * - Inverted on clk_sram, D0 = 0, D1 = 1
     - 4.00
     - 1.90
     - 2.90
     - 3.60
     - −1.40
   * - On clk_core, D0 = 1, CLKOS3 1.75 ns behind CLKOS (RTL)
     - 6.25
     - 3.85
     - 0.35
     - 1.05
     - 0.55
   * - Inverted on clk_sram behind an 88-tap output DELAYG
     - 5.76 to 6.64
     - 3.66
     - 0.26
     - 0.96
     - 0.36

In the first RTL sram_clk left on clk_sram and rose together with each command change, so the command raced the clock at the SRAM. Taken at the edge that follows its launch (θ = 8), the command has −1.10 of hold and the read data comes 0.40 late for the input register.

The CLKOS3 phase cannot help that arrangement. When clk_sram clocks sram_clk's ODDRX1F as well as all the pad registers, SRAM_CLOCK_PHASE and SRAM_CLOCK_FINE_PHASE move them together and change none of the margins. Inverting sram_clk alone fixes the address but leaves the read 1.40 short.

The RTL therefore forwards sram_clk from clk_core:

- sram_clk's ODDRX1F is clocked by clk_core with D0 = 1 and D1 = 0. The pad registers stay on clk_sram. No path crosses between the two clocks, because the ODDRX1F has constant inputs.
- SRAM_CLOCK_PHASE = 0 and SRAM_CLOCK_FINE_PHASE = 7, so CLKOS3 runs 1.75 ns behind CLKOS and sram_clk rises 6.25 ns after each command leaves. This assumes that both settings delay CLKOS3 and that a fine step is one eighth of a VCO period (table Device figures).
- The read data of a command is captured by the clk_sram edge three cycles after the command leaves its pad registers, four after the command register. READ_DELAY = 5 and WRITE_DELAY = 2 stay.

The worst margin is then 0.35 ns, at the hold of address, control and write data. It rests on our assumed pad delays. The passing range of SRAM_CLOCK_FINE_PHASE should therefore be measured with a memory test at bring-up, and the setting moved to the middle of that range.

The 88-tap DELAYG on an inverted sram_clk would also close, with 0.26 ns. It keeps one clock, but its margin depends on the spread of an uncalibrated delay line, taken here as ±20% (assumed).

The capture at 24 relies on the round trip through the pads and the board. With this phase and no delays at all, the read data leaves the bus 0.45 ns before the capture edge. The top-level testbench therefore puts 1.0 ns (assumed board figure) on sram_clk and on DQ in each direction and none on the address and controls. The model SRAM then sees 7.25 of setup and 0.75 of hold against its 1.4 and 0.4, and the read data is valid at the input registers from 4.75 before to 1.55 after the capture edge. The model holds read data until tCO after the next edge rather than tDOH, so the read hold is not exercised in simulation.

Turnaround
~~~~~~~~~~

sram_oe_n is held low after reset, and the SRAM's clocked turn-on and turn-off times (tCLZ, tCHZ) set the bus changes. The figures below are at the SRAM's pins with θ = 6.25, comparing the last moment the one driver may still drive with the first moment the other may start.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change
     - No idle cycle
     - One idle cycle
   * - Read to write (SRAM off by 26.65)
     - −2.75 (our drive from 23.90)
     - 5.25 (our drive from 31.90)
   * - Write to read (our drive off by 25.60)
     - −2.45 (SRAM on from 23.15)
     - 5.55 (SRAM on from 31.15)

Our drive off time includes 0.5 ns (assumed) for the output buffer to turn off after its enable register. Both changes fight for about 2.5 ns without an idle cycle, and no θ inside the windows above avoids that. ctx_sram already inserts one idle cycle in each direction, and it must keep both.

MDIO
----

MDC runs at 2.45 MHz (17 engine cycles a phase, 408 ns a period), far below any pad or board delay. reg_mdio changes MDIO one engine cycle after MDC falls, which gives the PHY 192 ns of setup and 216 ns of hold against the 10 ns that Clause 22 asks for. On a read the PHY drives MDIO at most 300 ns after MDC rises, and our synchronizer samples the pin about 24 ns before the next rising edge, 84 ns after the data is valid at the latest.

What was run
------------

A check build with yosys, nextpnr-ecp5 0.11.1 and ecppack placed a DELAYG in SCLK_CENTERED mode ahead of an IDDRX1F on H5 (rgmii_rxd[0] of PHY 0, clock from F2), and an ODDRX1F with an 88-tap output DELAYG on D11 (sram_clk). nextpnr packed both delays into the I/O logic of their pins, gave SCLK_CENTERED 39 taps, and ecppack accepted the result. The check build is not kept.

The smoke cases of the top-level testbench (``make tb-smoke``, 11 of 11 passed, runs/sram-contention-check.md) run the RTL with the DELAYG on every receive pin and sram_clk on clk_core. The SRAM model's setup, hold and bus contention checks report none in every case, where the clk_sram clocking gave 3,861 to 14,906 setup or hold violations a case (runs/ctx-ooc.md, section SRAM clock). The SRAM model takes the FPGA's DQ enable from probes on the 36 DQ pad buffers and counts every clk_sram cycle in which both sides drive, the SRAM from 1.3 ns after a read's edge to 3.0 ns after the edge that ends it. It catches DQ driven all the time in every smoke case and a missing write-to-read idle cycle in long_cache (runs/sram-contention-check.md). The case long_sram_turnaround puts 80 reads within 64 ns before a write in its rate window and fails if it finds none. With the read-to-write idle cycle removed from a copy of ctx_sram it fails on 290 contention cycles, and every case now fails on a change of direction without an idle cycle (runs/sram-read-write.md).

Nothing else here has been checked by a tool or measured on a board, and none of the pad margins is seen by nextpnr.

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 16 22 40 22

   * - Interface
     - Worst margin
     - Main assumptions
     - Change needed
   * - Host link receive
     - ±0.31 about the sampling point
     - Controller jitter 0.30 peak to peak, ±0.10 of drift after training, 25 ps tap
     - None
   * - Host link transmit
     - 1.03 eye at the controller, 1.53 after its own training
     - ±0.15 of lane-to-clock mismatch, ±0.10 across the bridge
     - None
   * - RGMII receive
     - 0.48 with the DELAYG
     - PHY gives 1.0 setup and hold at our pins, device figure 0.52 not checked against the data sheet
     - None
   * - RGMII transmit
     - 0.10
     - PHY accepts ±0.50 of skew, ±0.10 of trace mismatch, device figure 0.30 not checked against the data sheet
     - None
   * - SRAM
     - 0.35 address hold
     - 200 MHz part figures, pad delays 1.3 to 3.5, flight 0.4 to 0.6
     - None. Measure the passing range of SRAM_CLOCK_FINE_PHASE at bring-up and keep both idle cycles
   * - MDIO
     - 84 on a read
     - PHY drives within 300 ns of MDC rising
     - None
