# SRAM bus contention at the top level

The SRAM model's contention check in tb_top did not fire with the controller driving DQ all the time. The testbench could only infer the FPGA's drive from the value on sram_dq, and Verilator resolves two drivers on one two-state net as the OR of their values, so the FPGA driving zeros into read data left no trace. With the enable held on, smoke_registers saw both sides drive on 2,048 clk_sram edges and still ended 33 passed, 0 failed. A missing write-to-read idle cycle went through long_cache unflagged (72 passed, 0 failed).

## Fix

A probe bound into every DQ pad buffer (BB in the RTL, TRELLIS_IO in the netlist, which the design uses for DQ alone) counts the pads that drive. The count reaches the SRAM model after the 1.0 ns trace and turns off 0.5 ns later (assumed buffer turn-off), and the FPGA's value crosses the board only while it is on. The model counts a clk_sram cycle once when the SRAM drove at any time in it (from 1.3 ns after a read's edge to 3.0 ns after the edge that ends it, the figures of the SRAM budget) and the FPGA's enable was on at any time in it. The old value check stays for the four-state bench, which leaves the enable open. tb_top fails unless it sees 36 probes, and tb_models gained three model checks: the FPGA driving zeros into read data, a write straight after a read and a read straight after a write.

## Results

| Run | Before | After |
|---|---|---|
| `make tb-smoke`, unmodified RTL | 11 passed, 0 failed | 11 passed, 0 failed, 0 contention cycles in every case |
| tb_models | 22 passed, 0 failed | 25 passed, 0 failed (23 passed, 2 failed with the enable left open) |
| 17 long and model cases, unmodified RTL, without their reference checks | passed | passed, 0 contention cycles |
| `flow/gate_sim.sh` | 13 passed, 0 failed | 13 passed, 0 failed, 36 of 36 pads watched on the netlist |
| `flow/fourstate.sh` | 110 passed, 0 failed | 110 passed, 0 failed |

Planted faults, each in a copy of the RTL:

| Fault | Smoke cases | Other cases |
|---|---|---|
| DQ enable held on | all four fail, 2,304 to 2,340 contention cycles | long_cache, long_resets and model_engine_reset_scrub fail |
| Enable on every command | all four fail | the same three fail |
| Write-to-read idle cycle removed | pass | long_cache fails with 5 contention cycles |
| Read-to-write idle cycle removed | pass | pass |
| Enable register bypassed | smoke_latency fails on time-out, completion and ECC checks, 0 contention | long_cache fails on other checks |

A copy with the probe bound to a wrong name failed with `FPGA drive watched on 0 of 36 DQ pads`.

## Not checked

No case has a read within 64 ns before a write, and no smoke case has a turnaround closer than 100 ns, so the read-to-write idle cycle and an enable that turns on a cycle early are seen only by tb_models and tb/unit/ctx. A case that forces back-to-back turnarounds at the top level was not written. The reference checks were not run on the fault runs, and no fault was planted in the netlist.
