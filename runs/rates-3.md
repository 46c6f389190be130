# SRAM figures of the all-miss rates case

In the release run (runs/release-1.0.md) rates_bidir_miss counted the SRAM bus busy 52.5 % of the time at the pins, and flow/rates.py marked it missed against the specification's 49.5 %. Its counter line was

    RATE sram cycles 625000 busy 328234 reads 137600 writes 137616 turnarounds 0

## Cause

The 49.5 % is 18 command cycles an operation (a line read and a line write of eight commands each and one idle cycle at each change of direction) at 3.44 M operations/s. The counter at the pins counts a cycle busy when it carries a command or data, and on the pipelined NoBL part the data of every command, read or write, is on DQ two cycles after it. The two figures measure different things. Back-to-back operations are busy for the same 18 cycles at the pins. A burst with no command right behind it adds a data tail of two cycles, so an isolated operation takes 19 cycles (52.3 %) and a fill and a writeback apart from each other take 20 (55.0 %). The measured 19.08 cycles an operation lies between those two, so the upper end of the range is 20 cycles, not 19.

The turnaround count of 0 was a counter fault. ctx_sram does hold one idle command cycle when the direction changes right after a burst. The old rate_sram counted a turnaround only on a gap cycle that carried neither a command nor data. With NoBL timing the idle command cycle always carries the last data of the burst ahead, and the idle data cycle always carries the second command of the next burst, so no turnaround could ever be counted.

## Fix

- rate_sram in tb_top now counts busy cycles as before (a command, or data two cycles behind one) and counts a turnaround as the idle command cycle between a read and a write command, in either order, with no other idle cycle between them. The busy count is unchanged.
- flow/rates.py compares reads + writes + turnarounds with the command-cycle figure (≤ 49.5 %) and busy at the pins with the pin figure (≤ 55.0 %), and reports turnarounds per operation. A missing counter, or one missing its turnaround field, leaves the row missed (not measured), and a value that does not parse stops the script with a non-zero exit status.
- The specification's SRAM budget states both figures, the range at the pins and the margin to the requirement's 70 % efficiency.

`python3 flow/rates.py rates_bidir_miss` was run on the testbench and script of 2ba1800 (the RTL is that of the release, 4e4b99d) in the worktree's build folder, in 610 s of wall time, 275 passed, 0 failed. The log differs from the release run's only in the turnaround count, so every other figure of the case is unchanged.

| Figure | Specification before | Release 1.0, old script | Specification after | 2ba1800, new counter and script |
|---|---|---|---|---|
| SRAM bus busy at the pins | ≤ 49.5 % | 52.5 %, missed | ≤ 55.0 % | 52.5 %, met |
| SRAM command and turnaround cycles | no row | | ≤ 49.5 % | 45.5 %, met |
| Turnarounds in the window | | 0 | | 9,056 (0.53 an operation) |
| Busy cycles at the pins an operation | | 19.08 | | 19.08 |
| Command and turnaround cycles an operation | | | | 16.53 |
| rates_bidir_hit, busy at the pins (release log) | ≤ 49.5 % | 26.9 %, met | ≤ 55.0 % | 26.9 %, met |

On the release logs the new script gives 44.0 % of command cycles for rates_bidir_miss, without turnarounds because the old counter had none. The hit case only writes, so its turnaround count of 0 is right.

As a cross-check of the counter, the shortened case below was run once more without a fault and with +sram_trace. Counted from the SRAM model's trace of commands, 53 window positions give the counter's reads and writes (8,270 and 8,264), and one of them gives exactly its busy cycles and turnarounds (19,721 and 551). The testbench does not print where the window opens, so the positions were matched on reads and writes.

## Checks on bad inputs

flow/rates.py also exits with status 1 when any row of any case is missed, so `make rates` and the release's rates step fail on a missed figure, where they passed before with only a case that failed to run counted. On the unchanged release logs it exits 0.

| Input | SRAM line or result | Rows |
|---|---|---|
| `--fault sram` (+rate_fault_sram, every cycle a command), shortened case | busy 37500 of 37500, reads 29236, writes 8264, turnarounds 0 | 100.0 % and 100.0 %, both missed |
| Release log with busy edited to 350000 | 56.0 % at the pins | busy row missed |
| Release log without the SRAM line | | both rows missed (not measured) |
| Release log without the turnaround field | | command row missed (not measured) |
| Release log with busy edited to 328x34 | | script stops with ValueError, exit status 1 |
| Release logs, `--report-only`, busy edited to 350000 | 56.0 % at the pins | exit status 1, "5 of 5 cases ran, 1 with a missed figure" |

The shortened case is a copy of rates_bidir_miss in the build folder with a warm-up of 300 µs and a window of 300 µs, and it is not committed. Its port 3 received 286.0 k frames/s, so the frame and payload rows of those runs were missed too, and they count for nothing here.

## Not checked

- Only rates_bidir_miss was run with the new counter. rates_bidir_hit, rates_oneway, rates_receive and rates_latency were not rerun, and the command row of rates_latency on the release logs lacks its turnarounds. The run was on the worktree, not on a fresh clone, and not through `make rates`.
- The command row would pass a counter that misses every turnaround, as the old one did. Only the trace cross-check shows that the new counter finds them.
- No check holds the pin figure above its floor of 44.0 % (16 words an operation).
- The trace of the shortened case shows one write command at 285 ns, before the first clock edge that resets the pads in Verilator's two-state start. It falls outside every window and was not looked into.
