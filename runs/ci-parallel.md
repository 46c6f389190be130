# CI checks side by side

`make ci` ran its 23 checks one after another in 22 to 41 minutes, of which synthesis took 7 to 11. flow/ci.sh now runs them in chains side by side, with at most half the cores in use (CI_JOBS to change, six chains at most), and prints the results in the old order once every chain has finished. Synthesis and the pack form one chain, the static checks and self-tests another, the host-model checks a third, and each unit test, tb-smoke and the planted-bug check run on their own, the longest first. A check that leaves no result, because its chain died, counts as failed. The release runs CI with CI_JOBS=3 beside its four seeds.

On 385cb5c with the change, in /work/main with build/ kept from earlier runs except synthesis, on a machine running three nextpnr seeds at the same time:

    PASS synth (590 s)
    PASS unit-ini (360 s)
    PASS unit-hl (321 s)
    PASS mutants (305 s)
    23 passed, 0 failed
    real	10m6.704s

| Run | Wall time |
|---|---|
| Release 1.1, checks one after another | 1,301 s |
| .ci/run beside release 1.1 | 35 minutes |
| Chains side by side, CI_JOBS=4 | 607 s |

The summary was seen to fail in a scratch clone whose `make` was replaced by a stub that failed synthesis and killed the chain of the replay buffer's unit test: it printed `FAIL synth`, `FAIL unit-rb` with "no result", `21 passed, 2 failed`, and exited 1.

Not checked: a machine with fewer cores than this one.

## From a fresh clone

`bash .ci/run` on adf50df, from a fresh clone with build/ empty and an empty HOME, beside the release run of f54229a (four seeds routing and the gate-level run), ended `23 passed, 0 failed` in 10 minutes 33 seconds (real 10m33.175s, user 52m23.219s). Synthesis took 607 s, the initiator's unit test 330 s, tb-smoke 331 s and the planted-bug check 276 s.
