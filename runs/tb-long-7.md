# Long top-level cases with the SRAM pad fix

Every case of tests/cases/ was run on the tree of commit fe7907e, with the testbench binary that `make tb-smoke` built from that tree, six cases at a time with the commands of `make tb-long` (the same binary, arguments, time-out and pass rule), each followed by its reference check.

    42 passed, 0 failed    (21 cases, each with its reference check)

The primitive and board-model runs of `make tb-long` passed in the `make tb-smoke` run of the same tree (tb_ecp5 28 passed, 0 failed in Verilator and in Icarus, and the network and PHY models).

| Case | Before (runs/tb-long-6.md, 9a5168f) | After |
|---|---|---|
| long_resets | 39 passed, 1 failed | 40 passed, 0 failed, `SRAM setup or hold violated 0 times` |
| long_resets, reference | 13 passed, 0 failed | 13 passed, 0 failed |
| every other case and reference check | passed | passed |

smoke_latency measured 1,804.9, 1,812.3 and 1,811.8 ns for its three messages against the 2,000 ns limit.

## Not checked

The runs were made on the integrated tree, not on a fresh clone, and not with `make tb-long` itself.
