# Long top-level cases after the area changes

Every case of tests/cases/ was run on the tree of commit 9a5168f (the RTL of 60e76dd and 9a5168f together), with the testbench binary that `make tb-smoke` built from that tree. The cases ran five at a time with the commands of `make tb-long` (the same binary, arguments, time-out and pass rule), each followed by its reference check. The three primitive and board-model runs of `make tb-long` were not repeated here, and `make ci` on a fresh clone ran them on the same RTL.

    41 passed, 1 failed    (21 cases, each with its reference check)

| Case | Testbench | Reference |
|---|---|---|
| long_resets | 39 passed, 1 failed | 13 passed, 0 failed |
| every other case | passed | passed |

## long_resets

The SRAM model flagged one control setup violation at 784.597 us, during `soft_reset 0x2`, the SRAM domain's reset alone in mid-traffic:

    784597000 FAIL sram: control setup violation
    2294268000 FAIL SRAM setup or hold violated 1 times

The SRAM's control, byte-write, data and output-enable pad registers in ctx_sram_io are OFS1P3BX and OFS1P3DX with an asynchronous preset or clear from rst_sram, which its reset synchronizer asserts asynchronously. When the SRAM domain is reset alone, CE#, WE# and the rest therefore change at a time unrelated to the SRAM clock, and can change inside its setup window. The same case passed in runs/tb-long-5.md only because the reset landed elsewhere in the clock period. Under the reset rules of the specification every unconfirmed fill and writeback is reissued after that reset, so a write that the SRAM takes half-formed is written again, but the pads still break the SRAM's input timing. The fix is to make the pad registers change on a clk_sram edge only.

## Not checked

The runs were made on the integrated tree, not on a fresh clone, and not with `make tb-long` itself.
