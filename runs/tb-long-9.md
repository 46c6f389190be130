# Long top-level cases with held acks and the MAC control queue

Every case of tests/cases/ except the rates cases was run on the tree of commit bc93707, which holds the work-queue, host-link, register and replay-buffer pipelining, the acks held until the controller's link layer has their segments, the MAC control-frame queue, the network monitor's resend window of 58.3 µs and the reference model that checks delivery across engine resets. The testbench binary was the one `make tb-smoke` built from that tree (11 passed, 0 failed). Five cases ran at a time with the commands of `make tb-long` (the same binary, arguments, time-out and pass rule), each followed by its reference check.

    44 passed, 0 failed    (22 cases, each with its reference check)

| Case | Result |
|---|---|
| model_target_reset_staged | 22 passed, 0 failed, reference 13 passed, 0 failed |
| model_target_reset_retry | 22 passed, 0 failed, reference 13 passed, 0 failed |
| long_resets | 41 passed, 0 failed, `SRAM bus contention in 0 cycles`, `SRAM setup or hold violated 0 times` |
| smoke_latency | 29 passed, 0 failed, first payload byte 1,844.9, 1,828.3 and 1,835.8 ns after the descriptor trailer beat (limit 2,000 ns) |
| every other case and reference check | passed |

The two model_target_reset cases are new. On the RTL of b51db13 each fails in the testbench and in the reference check, with a message reported delivered and 0 of 8 (staged) or 6 of 8 (retry buffer) of its blocks at the host, and both pass here.

## Not checked

The runs were made on the integration tree, not on a fresh clone, and not with `make tb-long` itself. The initiator change of the next commit (op_prio dropped a cycle after the request) came after these runs and was checked with the unit tests and `make tb-smoke` only.
