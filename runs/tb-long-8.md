# Long top-level cases with the restart epoch

Every case of tests/cases/ was run on the tree of commit 2b65094 (the cache's restart epoch), with the testbench binary that `make tb-smoke` built from that tree, six cases at a time with the commands of `make tb-long` (the same binary, arguments, time-out and pass rule), each followed by its reference check.

    42 passed, 0 failed    (21 cases, each with its reference check)

| Case | Result |
|---|---|
| long_resets | 40 passed, 0 failed, `SRAM setup or hold violated 0 times` |
| smoke_latency | 28 passed, 0 failed, first payload byte 1,804.9, 1,812.3 and 1,811.8 ns after the descriptor trailer beat (limit 2,000 ns) |
| every other case and reference check | passed |

The `make tb-smoke` run that built the binary ended 11 passed, 0 failed, with tb_ecp5 passing in Verilator and in Icarus.

## Not checked

The runs were made on the integrated tree, not on a fresh clone, and not with `make tb-long` itself. long_resets resets the SRAM side alone in mid-traffic, but the fill race of runs/ctx-restart-epoch.md needs the reset within a few cycles of a fill leaving, which this case was not shown to hit.

## Rerun with the probed SRAM contention check

The same cases were run again on the tree of commit 02b1d5e, whose testbench takes the FPGA's DQ enable from probes on the pad buffers (runs/sram-contention-check.md), with the binary of its `make tb-smoke` run and the same commands:

    42 passed, 0 failed    (21 cases, each with its reference check)

Every case saw 36 of 36 DQ pads and 0 contention cycles, and smoke_latency measured the same 1,804.9, 1,812.3 and 1,811.8 ns.
