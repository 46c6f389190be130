# Long top-level cases on the current RTL

`make tb-long` was run on commit d7b7b32, whose RTL is that of the rates run (d332339) and holds the initiator change of b94db63 (operation priority dropped a cycle after the request). The cases now run four at a time through flow/run_cases.sh, with the same binary, arguments, time-out and pass rule as before. The run took 7 minutes of wall time with the testbench binary already built by `make tb-smoke`.

    47 passed, 0 failed    (primitive and board model checks, 22 cases, each with its reference check)

| Case | Result |
|---|---|
| long_resets | `SRAM bus contention in 0 cycles`, `SRAM setup or hold violated 0 times` |
| smoke_latency | first payload byte 1,844.9, 1,828.3 and 1,835.8 ns after the descriptor trailer beat (limit 2,000 ns) |
| model_target_reset_staged, model_target_reset_retry | passed, each with its reference check |
| every other case and reference check | passed |

Before the runner change, `make tb-long` ran the cases one after another. The runner was fed a missing binary and reported every case and reference check as failed (`0 passed, 4 failed`, exit 1).

## Not checked

The run was made on the integration tree, not a fresh clone.
