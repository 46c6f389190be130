# Fills served twice after an SRAM-side reset

A fill command that leaves the engine after the engine side of the fill FIFO comes out of an SRAM-side reset, but before the restart notice arrives, is sent back to NEW by the notice and served a second time. When the second copy returns, its miss-queue slot can already belong to another target. The old line is then taken as the new target's line, fails SECDED under the new index (the index is folded into the check bits), and the new target gets status 11, an uncorrectable event and a poisoned writeback.

## Test

tb/unit/ctx/tb_ctx.v now sweeps a reset of the SRAM side alone over 48 clk_sram offsets around a probe fill, for reset lengths of 1, 4, 11 and 27 cycles (192 trials), while eight other clients keep three operations each in flight on 64 targets in eight sets. After each trial it checks that every operation completed exactly once, that every result agrees with the reference copy, that no uncorrectable error was reported and that the SRAM holds every context. A trace of one failing trial on the old RTL:

    412266000 engine  fill command leaves: slot 1 target 0666        <- before the notice
    412314000 engine  restart notice
    412317000 sram    read burst: slot 1 index 0666                  <- copy 1
    412458000 engine  fill command leaves: slot 1 target 0666        <- reissue
    412517000 sram    read burst: slot 1 index 0666                  <- copy 2
    412830000 engine  fill command leaves: slot 1 target 0664
    412878000 engine  fill data complete for slot 1: line of index 0666 taken as target 0664
    413058000 engine  result client 1 target 0664 status 11

28 of the 192 trials failed, all with the reset asserted 1 to 9 cycles after the probe fill left.

## Fix

Fill commands and writeback headers carry a 2-bit epoch that the engine advances at each restart notice. The SRAM side returns it with the fill data and the writeback confirmation, and the engine drops a return or a confirmation from an older epoch. A fill handed to the FIFO in the cycle of the notice still carries the old epoch, so its entry goes back to NEW with those already sent. The ports of ctx_cache are unchanged.

| Run | Before | After |
|---|---|---|
| `make -C tb/unit/ctx` | 49 passed, 13 failed | 62 passed, 0 failed |
| `make tb-smoke` | 11 passed, 0 failed | 11 passed, 0 failed |
| Cache alone, `make -C tb/unit/ctx ooc`, clk_engine (111 MHz) seeds 2, 3, 4 | 112.04, 112.83, 111.92 MHz | 117.01, 114.57, 114.77 MHz |
| Same, clk_sram (167 MHz) seeds 2, 3, 4 | 207.94, 213.22, 197.51 MHz | 188.54, 207.38, 186.53 MHz |
| Cache alone, Yosys LUT4, flops | 7,386, 6,213 | 7,488, 6,279 |

The new checks were seen to fail on a copy with the restart notice tied off (45 passed, 16 failed with the older mid-traffic reset case removed, since that case hangs on such a copy), and the probe check on a copy that shifts the probe by up to two cycles.

## Not checked

No failure came from a writeback confirmation alone, so the writeback half of the epoch is not exercised by a failing case. Confirmations return in send order and the 16-slot queue never holds more than 15 lines, so a duplicate confirmation could only match the head after the queue wraps. The long top-level cases, the four-state run and the gate-level run were not repeated on this change when this record was written.
