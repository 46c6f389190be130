# Release gate on all seeds

`make pnr-seeds` used to print each seed's checks and pass whatever they said, because every check ended in `|| true` and each nextpnr rule ended in `exit 0`. A seed that missed a clock, or whose report was missing, still let `make release` go on to the bitstream.

Each seed's rule now writes nextpnr's exit status to nextpnr.status beside its reports, and reruns when the content of the netlist, the constraints or the floorplan changes. flow/release_gate.py runs the routed, timing, hold and crossing checks on every seed, counts a seed with a missing status or report as failed, and passes only when the committed seed and at least one other pass every check. The crossing check now runs on every seed, not only on the committed one.

## Seen to fail

The gate was run on the two seeds of the last routed netlist that were still on disk (2b65094, runs/pnr-full-6.md). Their nextpnr.status files were written as 1 by hand from the logs, which end in `ERROR: Max frequency for clock '$glbnet$clk_engine': 63.36 MHz (FAIL at 83.33 MHz)`, because those runs predate the status file.

      seed  nextpnr  routed  timing  hold  crossings  verdict
         1        1    pass    FAIL  pass       pass  FAIL
         4        1    pass    FAIL  pass       pass  FAIL
    release_gate: committed seed 1 fails, 0 other seeds pass (none); gate NOT met

flow/release_gate_selftest.sh (in `make ci` as release-gate-selftest) feeds the gate empty seed folders, a failed nextpnr status with empty reports, a seed list without the committed seed and a list of one seed, and expects a failure with the verdict line each time. With the gate's last line changed to always pass, the self-test reported 2 failures, so it catches a gate that passes everything.

The planted-bug check in flow/ci.sh also ran only when its script existed. It now runs unconditionally, and with flow/mutants.py moved away it failed with `can't open file`.
