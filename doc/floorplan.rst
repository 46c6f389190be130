Floorplan
=========

The die of the LFE5U-85F is 127 tile columns by 96 rows, with the left pins at x = 0, the right pins at x = 126, the top pins at y = 0 and the bottom pins at y = 95. Its 208 block RAMs sit in four rows (y = 22, 46, 70 and 82) of 52 sites each. The design uses 190 of them. The rows at y = 22 and 46 are full, and the rows at y = 70 and 82 hold 52 and 34 in the placement of seed 2 of ab22c28 and 50 and 36 in the routed seed 3 of c8d0f59 (runs/handoff-reading.md). The cache's 34 take most of the row at y = 22.

The SRAM is across the top, the host receive pairs and PHYs 0 and 1 on the left, and the host transmit pairs and PHYs 2 and 3 on the right. The floorplan follows the pins. constraints/floorplan.py runs as nextpnr's ``--pre-place`` script and creates seven regions:

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles (x, y)
     - Cells
   * - cache
     - (16, 2) to (110, 34)
     - Everything under ``cache.``: pipeline, SRAM controller, crossings and pads
   * - ports_left
     - (2, 20) to (66, 94)
     - Everything under ``ports[0].`` and ``ports[1].``
   * - ports_right
     - (60, 20) to (124, 94)
     - Everything under ``ports[2].`` and ``ports[3].``
   * - host_receive
     - (2, 30) to (64, 94)
     - The host link's receive training and link layer and their resets (``host_link.core.rx_train.``, ``rx_link.``, ``hrx_reset.``, ``hrx_phy_reset.``)
   * - host_transmit
     - (80, 28) to (124, 94)
     - The host link's transmit link layer and its reset (``host_link.core.tx_link.``, ``htx_reset.``)
   * - work_queues
     - (48, 52) to (104, 94)
     - Everything under ``work_queues.``
   * - registers
     - (40, 36) to (96, 74)
     - Everything under ``registers.``

Of the SRAM pads only the DQ pads match ``cache.``, because their buffers (BB) are instantiated in the cache. Their 36 I/O buffers and the 36 I/O logic cells that hold their registers are bound to their pins at y = 0 by the packer, outside the region, so the region does not move them. The address and control pad registers are packed into I/O logic cells that take the names of their pins and match no region. The host link's two link layers run on their own clocks from the pins, so they sit beside their pairs, receive on the left and transmit on the right. The rest of the host link (its engine-side buffers and crossings) and the clock logic are not constrained, and the work-queue and register regions lie around the middle of the die, where they were placed without regions. The register region starts below the cache region, because the registers spread into the cache's band from y = 4 made that band the most congested part of the die (runs/router2-heatmap-ab22c28.md, runs/floorplan-registers.md). Regions for the whole host link routed worse and lowered the placer's estimates of clk_htx and clk_core (runs/pnr-full-7.md). Region corners are inclusive, so the two port regions share seven columns in the middle (x = 60 to 66), and the cache region overlaps both between y = 20 and 34, where the engine logic of the ports meets the cache's client buses.

A flop takes the region of the LUT that drives its D input, and the region of its own name only when no LUT drives it. A flop driven by a LUT outside every region is left free as well. The packer can place a LUT and the flop it drives in one slice, and Yosys often names a flop after a net of another unit, so a pair constrained to two regions could only sit where they overlap. Without the rule, a change of the regions could leave the static placer in strict legalisation for more than half an hour, and the committed regions routed worse on two of three seeds (runs/pnr-full-5.md).

The script fails when a region matches no cell, which happens when the hierarchy names change. It writes its cell-to-region assignment to ``regions.json`` in the seed's folder (the path comes from ``REGION_ASSIGNMENT``, set by the place-and-route rule of the Makefile), so the flop rule exists only in the floorplan.

Region repair and check
-----------------------

After the static placer, nextpnr refines the placement with placer1. Its single-cell move draws the new bel inside the moving cell's region, but the cell it displaces is moved to the old bel without a region test. A clustered cell (carry chain, wide LUT, distributed RAM, LUT with its flop in one slice) can never leave its region, while a single LUT or a flop fed through M can be pushed out by a neighbour. On the four seeds of release 1.0 31 to 44 LUTs, up to 14 flops and up to two EBRs were outside their regions, by at most 22 tiles (runs/floorplan-escape.md, runs/pnr-regions.md).

flow/region_repair.py runs as nextpnr's ``--pre-route`` script. It reads the assignment, moves every assigned cell that lies outside its region to the nearest free bel inside it that passes nextpnr's bel validity test, and writes each move to ``region_repair.log`` beside the assignment. Cells bound with user strength stay where they are. The cache's EBR row at y = 22 also holds port RAMs, and on seeds 1 and 2 of release 1.0 it had no free site left for the cache RAMs that had escaped to x = 10 to 15 (runs/pnr-regions.md). When no free bel is left, the cell therefore trades places with the nearest occupant that may stand on the vacated bel (an unassigned cell, or one whose own region contains that bel). The run fails when a cell outside its region is clustered, because moving one member alone leaves an arc that cannot be routed, and when no bel or trade is found.

flow/check_regions.py reads the assignment and the routed design and fails on an assigned cell outside its region that is not user-bound, on a cell without a bel, on an assigned cell missing from the design, on a region with no cell, and on an input it cannot read. It lists the user-bound cells outside their regions, which are the 72 SRAM pad cells. It runs in ``make pnr`` and for every seed of the release gate, and ``make regions-selftest`` (a CI check) shows it failing on damaged copies of a small placed design and the repair moving lone cells into a region the placer was not given.

Routing
-------

With the seven regions and the region repair, the four seeds of the release 1.1 netlist route with router1 in 4,085 to 7,550 s, meet every clock and hold and pass the region check, with clk_engine at 89.14 to 94.70 MHz (runs/pnr-regions.md). On the same netlist the cache and port regions alone took 4,050 to 6,946 s. On the netlist of f54229a seeds 1 and 4 took 8,890 and 8,472 s and met every clock with 2.3 and 1.5 % on clk_engine, on paths from the cache to port 3, and seeds 2 and 3 had not finished after 8,800 s (runs/release-1.2.md). On the netlist of c8d0f59, with the register region from y = 4, router1 took 4,495 to 10,223 s on seeds 1, 3 and 4 and stalled on seed 2 with 19,457 arcs left after 16,598 s (runs/release-1.3.md). With the register region from y = 36 it took 3,268 to 5,171 s on all four seeds, which meet every clock, hold, crossing and region check, with clk_engine at 85.16 to 90.96 MHz and clk_hrx down to 125.06 MHz on seed 2 (runs/floorplan-registers.md). On the netlist of efbcd31 it took 2,483 to 3,071 s, and seeds 1 and 4 missed clk_rx[2] and clk_core on paths of port 2's MAC that the placer stretched across the ports_right region, because no region keeps a MAC's pin-side logic near its pins (runs/release-efbcd31.md). Regions for the whole host link at the pins left more arcs unrouted after the same time than the cache and port regions and lowered the placer's estimates of clk_htx and clk_core, and with regions for the work queues and registers added router1 still had 44,343 arcs left after 1,758 s (runs/pnr-full-7.md). Of the host link only the link layers therefore have regions, and the work-queue and register regions lie where those units were placed without one (runs/pnr-regions.md). Router2 on the placement of the cache and port regions with the flop rule stood at 11,015 overused nodes at iteration 65 of seed 1 (runs/pnr-full-5.md). Before the flop rule its overuse covered the block from x = 20 to 100 and y = 12 to 60, where the cache's pipeline, its 256-bit result broadcast and the client arguments meet the initiators, MACs and target engines. Moving the registers or the target engines to the bottom of the die, or the cache's pipeline to the middle, made router2's overuse worse (runs/pnr-full-5.md).
