# Replay buffer unit test

The testbench tb/unit/rb/tb_replay_buffer.v drives one replay_buffer instance in Icarus.

    make -C tb/unit/rb

It first checks that no control output is unknown after reset, then covers the clear sweep after reset, allocation of all 128 blocks without a duplicate, a free and an abort in one cycle, a double free and a free of an uncommitted block (both refused with free_error), reallocation in return order, allocation and return in one cycle, data RAM writes and reads, commit, link, last and slot writes, an initiator link that overrides the work queues' link and the reverse, read during write, a commit that clears the link and the last flag, a link and a last that meet a commit in the same cycle, an entry that holds without a read while its block is written, frees and links of blocks that share a flag word, and reset in use.

    42 passed, 0 failed

## Checks seen failing

Each mutant is a copy of rtl/ under build/wq/ with one line changed, run with `make -C tb/unit/rb RTL=<copy>`.

| Mutant | Result |
|---|---|
| free_count not decremented on allocation | 6 failed, make exits 2 |
| Newest-pointer select reads only the initiator's bit | 2 failed, make exits 2 |
| free_count without its reset value | 9 failed (first: controls known after reset), make exits 2 |
| Sum RAM read enable tied high (copy under build/area) | 1 failed (entry holds without a read), make exits 2 |
| Clear word written with the new bit in all four positions | 1 failed (free leaves neighbours committed), make exits 2 |
| Work-queue select word written with the new bit in all four positions | 1 failed (work-queue link after initiator link), make exits 2 |
| Work-queue select read from position 0 of its word | 3 failed (first: link newest again), make exits 2 |

## Not checked

The testbench does not run the initiator, so the rule that the work queues and the initiator never write the same block in one cycle is assumed, not tested here.
