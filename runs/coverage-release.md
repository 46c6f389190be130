# RTL line coverage

The top-level testbench is built with Verilator `--coverage-line` from the same sources and options as `make tb-smoke`, every case in tests/cases/ is run once, and the data files are merged with `verilator_coverage`. A line counts as covered when any instance of its file executed it at least once, as in the `DA` records of the merged lcov file.

    flow/coverage.sh

The script builds into build/release_sims/coverage/, runs two cases at a time, and fails when the build fails, when a case ends without the testbench's summary line, passes no check or leaves no data file, when the merge fails, or when the total is under 90%.

## Result

We ran the script twice on the working tree, once early and once after further cases and unit changes had landed, and a third time on the tree of commit 201009e after the area changes. All three reach the release target.

| Run | Cases | Instrumented lines | Covered | Total |
|---|---|---|---|---|
| First | 19 | 3,733 | 3,489 | 93.5% |
| Second | 21 | 3,900 | 3,728 | 95.6% |
| Third, tree of 201009e, `JOBS=4` | 21 | 4,040 | 3,896 | 96.4% |

    PASS coverage merged from 21 runs
    RTL line coverage 95.6% (target 90%)
    24 passed, 0 failed

The ten files with the most uncovered lines in the second run:

| File | Lines | Covered | Percent |
|---|---|---|---|
| ctx_pipe.v | 629 | 592 | 94.1% |
| initiator.v | 604 | 574 | 95.0% |
| hl_crc32.v | 45 | 17 | 37.8% |
| hl_tx_link.v | 295 | 277 | 93.9% |
| reg_file.v | 185 | 171 | 92.4% |
| hl_rx_train.v | 181 | 170 | 93.9% |
| hl_rx_link.v | 255 | 248 | 97.3% |
| cpl_errlog.v | 70 | 64 | 91.4% |
| mac_rx_parse.v | 186 | 180 | 96.8% |
| wq_ingress.v | 131 | 126 | 96.2% |

The full per-file table is written to build/release_sims/coverage/report.txt on every run.

- hl_crc32.v stays at 38% because its uncovered lines are constant functions that build the update matrices during elaboration. They never run in simulation, so this file cannot reach 100% as written.
- reg_mdio.v went from 40% to 100% between the runs, because a case with MDIO commands was added.
- The misses in ctx_pipe.v and initiator.v were not analysed further in this run.

## Caveats

- Every case also reported testbench failures of its own (one to 28 each in the second run). The commonest is the SRAM setup and hold check, which fails in all four smoke cases. Coverage counts the lines the run executed whether its checks passed or not, and those failures are judged by `make tb-smoke` and `make tb-long`, not by this script.
- Seven files have no line coverage points because they contain only continuous assignments and instances: ctx_ecc_fix.v, ctx_ecc_index.v, ctx_ecc_parity.v, hl_rx_phy.v, hl_tx_phy.v, host_link.v and replay_buffer.v. They are not part of the total.
- Line coverage says nothing about toggle, branch-condition or FSM-arc coverage, and none of those was measured.
- The RTL was the working tree at the time of the run, with units still changing. The figure has to be made again from the release checkout.

## Checks seen failing

| Input | Result |
|---|---|
| Target raised to 96% on the second run's data (`--target 96`) | `RTL line coverage 95.6% (target 96%)`, report exits 1, which the script reports as FAIL |
| Coverage file that does not exist | `cannot read ...`, exits 1 |
| A case file that does not exist, next to a 5 µs case (`CASES=...`) | `FAIL does_not_exist did not finish or wrote no coverage`, total 34.4%, `3 passed, 2 failed`, exit 1 |

## Rerun on the landed tree

`JOBS=3 bash flow/coverage.sh` on a fresh clone of commit dd805d1 reached 95.8 % of the RTL's lines (24 passed, 0 failed). The files with the most uncovered lines were ctx_pipe.v (41 of 700), initiator.v (30 of 604) and hl_crc32.v (28 of 45, constant functions evaluated only at elaboration).
