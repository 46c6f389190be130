# Work queues out of context

The work queues (work_queues) were synthesized alone and placed and routed out of context at the clk_engine target of 111 MHz. The four replay buffers are not part of this run.

    make -C tb/unit/wq ooc SEED=1

The target runs `synth_ecp5 -nowidelut -top work_queues` and `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed $(SEED)` with a pre-pack file that adds clk_engine at 111 MHz. SEED is 1 unless given, and it fails unless clk_engine passes.

## Result

The first routed run failed at 86.64 MHz. The path ran from a descriptor queue's pointers through the level subtraction and the full compare, the ingress stall, the register-request push and the held-access count into the grant that is rebased on a peer fresh start. We rebased the grants from registered counts only, since no packet can arrive while the link is still training. The second run reached 97.10 MHz on the same kind of path through the queue level, so the queue levels and full flags became registers of their own. The third run passed at 115.83 MHz with the egress pick feeding the read-grant counter. The returns that advance the grants (blocks, descriptors, register accesses) are now counted one cycle late, which only delays a grant and never raises it early. That run reached 121.82 MHz, but the next one, whose only change was to hold the grants in flat vectors instead of arrays, fell to 110.63 MHz on the egress path, so the margin was placement noise. The pick then fed a multiplexer in front of one shared incrementer for the three class counters. Each class counter now has its own incrementer and the pick drives only the enables.

    Info: Max frequency for clock 'clk_engine': 128.39 MHz (PASS at 111.00 MHz)
    Info:               DP16KD:      12/    208     5%
    Info:           TRELLIS_FF:    1218/  83640     1%
    Info:         TRELLIS_COMB:    2286/  83640     2%
    Info:         TRELLIS_RAMW:      30/  10455     0%

| Run | Change | clk_engine |
|---|---|---|
| 1 | First version | 86.64 MHz, fail |
| 2 | Rebase from registered counts | 97.10 MHz, fail |
| 3 | Queue levels held in registers | 115.83 MHz, pass |
| 4 | Returns counted one cycle late | 121.82 MHz, pass |
| 5 | Grants held in flat vectors | 110.63 MHz, fail |
| 6 | One incrementer per class counter | 128.39 MHz, pass |

nextpnr run again on the netlist of run 6 with `--seed 2` and `--seed 3` gave 135.69 and 131.37 MHz.

The critical path now runs from a descriptor queue's full flag through the ingress stall and the push back into the queue count (7.79 ns). Yosys reports 1,456 LUT4, 232 CCU2C and 30 DPR16X4. The twelve EBRs are the four descriptor queues (32 x 79 each).

## Not checked

The replay-buffer and link ports are unconstrained in an out-of-context run, so the combinational path from the host link's header word through hl_rx_ready and rb_alloc_take into the replay buffer's free list is timed only in the full design. Hold was not analysed.

## Registered boundary

The routed whole device missed clk_engine at 63.36 MHz on seed 1, and 548 of its 1,396 failing endpoints were in the work queues. The worst path (15.78 ns) left the host link's receive buffer RAM, went through about ten LUT levels of the ingress decode (is_write, reg_full, head_accept, desc_word1) and ended at a replay buffer's block table or at the error log. The register master fed the head of its LUT RAM straight into the register file and MDIO, and the egress pick ran from the registers' busy flag into a target engine's pop. None of this shows out of context, because those paths pass through ports.

We registered the boundary of the unit:

- A two-entry skid buffer takes every host link word. hl_rx_ready is its spare flag, and the header compares are split into four-bit parts as the word arrives.
- The block take, the descriptor push, the last-block flag, the register request, the bad-descriptor event and the drop event leave from flops. The commit, abort and link writes gained a fourth stage, so they leave from flops and keep their order against the last-block flag.
- The free-list valid is sampled a cycle late, and a port is not offered again for three cycles after a take.
- The register master copies its head into a request register and fetches the next one while an access is outstanding.
- The egress has a two-entry output buffer. Each ready is the one-hot active bit and the buffer's spare flag, the pick works from valids sampled a cycle late, and the controller's grants are registered. A packet boundary costs one idle cycle, or two when one source sends two packets in a row.

tb/unit/wq/port_levels.py counts LUT levels between the ports and the nearest flop or RAM on the Yosys netlist. `make -C tb/unit/wq ooc-synth` fails if an output has more than one level or an input more than three. On the previous RTL it reports 26 ports over the limit, among them hl_tx_data at 10 levels from seg_valid and rb_alloc_take at 9 from hl_rx_data. On the new RTL it reports none. The deepest are rec_valid, seg_valid, seg_data, rsp_valid and desc_ready at three levels. Synthesis chained the six egress valids into four levels, so they are now paired under a keep attribute.

    make -C tb/unit/wq ooc-synth
    make -C tb/unit/wq ooc SEED=1 & make -C tb/unit/wq ooc SEED=2 & make -C tb/unit/wq ooc SEED=3

    Info: Max frequency for clock 'clk_engine': 152.14 MHz (PASS at 111.00 MHz)
    Info: Max frequency for clock 'clk_engine': 159.26 MHz (PASS at 111.00 MHz)
    Info: Max frequency for clock 'clk_engine': 157.63 MHz (PASS at 111.00 MHz)
    Info:           TRELLIS_FF:    1395/  83640     1%
    Info:         TRELLIS_COMB:    2038/  83640     2%

| | Before | After |
|---|---|---|
| clk_engine, seeds 1, 2, 3 | 128.39, 135.69, 131.37 MHz | 152.14, 159.26, 157.63 MHz |
| Ports over the level limit | 26 | 0 |
| Flops | 1,218 | 1,395 |
| TRELLIS_COMB | 2,286 | 2,038 |
| Descriptor latency in tb/unit/wq | 2 cycles, counted after the stall | 5 cycles, counted from the link handshake |

Every critical path now starts and ends inside the ingress. Each runs from a pipeline flag through the stall and the accept into a registered output or the skid buffer (6.57, 6.28 and 6.34 ns on seeds 1, 2 and 3). The same logic written with one more named wire gave a slightly different netlist (2,050 TRELLIS_COMB) that reached 159.41, 154.94 and 149.79 MHz, with the egress pick on its critical path, so the spread between seeds is placement noise. The before column is run 6 above and was not run again.

The descriptor path is two clk_engine cycles longer (skid buffer and registered push). The unit test now also counts the cycle in which the last descriptor word waits for the commit of the payload packet just ahead of it, which was spent in the host link before. An idle descriptor takes 4 cycles instead of 2. smoke_latency moved from 1,804.9 to 1,812.3 ns to 1,820.9 to 1,836.3 ns.

Not checked: the whole device was not placed and routed with this change, so the 548 endpoints are not yet confirmed closed. The level count does not see the logic of the neighbouring units on either side of a port. Hold was not analysed.
