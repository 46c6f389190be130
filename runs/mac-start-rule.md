# MAC transmit start rule under held-back payload

The MAC starts a frame once 12 entries are in its transmit FIFO (the headers and 24 payload bytes) or the frame's last entry is written. The unit's fault table caught 18 of its 20 faults in runs/mac-area.md, and both misses were faults in this rule, because every unit case delivered the payload back to back.

We added cases to tb/unit/mac/tb_mac.v in which the payload source withholds word 1, words 1 and 2, or word 3 for 1 to 3,000 engine cycles, short frames of 9 to 33 bytes released by their last entry, and holds behind a 1,280-byte frame. The testbench records when the releasing word is taken and checks that the frame starts after it and no more than 104 ns after it, besides the byte, checksum, FCS, TX_ER and gap checks that apply to every frame.

| Run | Before | After |
|---|---|---|
| `make -C tb/unit/mac` | 335 passed, 0 failed | 520 passed, 0 failed |
| `make -C tb/unit/mac mutants` | 18 of 20 caught | 20 of 20 caught |

The two start-rule faults now give 345 passed, 130 failed each. The unmodified RTL passes every new case. Each new check was seen to fail on a copy with a start one entry early, one entry late and a one-byte inter-frame gap.

## Limits

- The 104 ns start limit is measured, not specified. A released frame reaches the pins 96 or 100 ns after its release word with the clock phase, and one more entry would add 12 ns, so a change to the pointer crossing will need the limit measured again.
- A frame that has started can still run dry if its source stops. A hold on word 3 of up to 65 cycles was absorbed, and 66 or more cycles gave an underrun (TX_ER, received as an FCS error). The initiator's stream keeps up to four words queued and issues its reads without waiting, and no top-level check measures its gaps.
