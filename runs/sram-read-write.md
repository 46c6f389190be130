# SRAM read just before a write at the top level

No top-level case had an SRAM read within 64 ns before a write, so a controller without the read-to-write idle cycle passed every case and was caught only by tb_models and the context cache's unit test (runs/sram-contention-check.md). Fills and writebacks of a lightly loaded cache are far apart on the bus. They come close only when fills and writebacks queue together, which needs misses on every port at once.

## Case and checks

tests/cases/long_sram_turnaround.txt runs the traffic of rates_bidir_miss for a short time: four ports send and receive 256-byte messages to 64 targets each, all in four cache sets, so every operation misses and every victim is dirty. A rate window of 100 µs opens 20 µs after the load starts, and `rates_close read_write` asks for at least one read followed by a write within 64 ns in that window. The load then stops and every message must complete. The case takes 87 s of wall time.

tb_top gained sram_turn_watch, a monitor at the SRAM pins apart from rate_sram. It decodes NoBL commands and measures each change of direction in clk_sram edges from the last command of one direction to the first of the other. It counts:

- every change, and those without an idle cycle (a gap of one edge), for the whole run,
- reads followed by a write within 8 edges (64 ns) and the shortest such gap,
- the same in the rate window, and the turnarounds with exactly one idle cycle.

Every case now fails if any change of direction has no idle cycle, beside the SRAM model's contention check. The read-then-write count is checked only where a case asks for it.

## Results

| Run | Result | Read then write within 64 ns (window) | Shortest | No idle cycle | Contention cycles |
|---|---|---|---|---|---|
| long_sram_turnaround, this tree | 276 passed, 0 failed, reference passed | 80 | 16 ns | 0 of 1,830 | 0 |
| long_sram_turnaround, read-to-write idle cycle removed | 274 passed, 2 failed | 79 | 8 ns | 290 of 1,866 | 290 |
| long_cache, this tree | 74 passed, 0 failed, reference passed | 8 (whole run) | | 0 of 198 | 0 |
| long_cache, read-to-write idle cycle removed | 72 passed, 2 failed | 8 (whole run) | | 4 of 198 | 4 |
| smoke_registers, this tree | 35 passed, 0 failed, reference passed | 0 | | 0 of 2 | 0 |

The fault was planted in a scratch copy of ctx_sram outside the repository, with the turnaround term changed from `pick_read != last_read` to `pick_read && !last_read`, so the idle cycle is kept only from write to read. Lines of the faulty run:

```
           684085000 FAIL sram: bus contention in the cycle before this edge (FPGA enable 1, read-back differs 1)
          1066784000 FAIL SRAM bus contention in 290 cycles
          1066784000 FAIL SRAM direction changes without an idle cycle: 290 of 1866 (345 reads followed by a write within 64 ns)
```

The monitor shows 8 reads followed by a write within 64 ns in long_cache on this tree, and long_cache fails with the fault (4 contention cycles), where the earlier record found no such pair and the case passing. The cause of the difference was not looked into. long_sram_turnaround has about 40 times as many pairs and asks for them, so it does not rest on that.

## Not checked

- The four smoke cases were also run on the new testbench through flow/run_cases.sh (8 passed, 0 failed with their reference checks, 0 direction changes without an idle cycle, 2 to 14 changes a case). `make tb-long` and `make tb-smoke` were not run, so the other long and model cases have not been seen with the new idle-cycle check.
- The write-to-read direction and an enable that turns on a cycle early were not planted in this run.
- The read-then-write count depends on the load timing. A change of the cache or the traffic could bring it to zero, and the case would then fail on it rather than pass silently.
