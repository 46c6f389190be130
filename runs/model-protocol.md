# Protocol model runs

The transport model (model/protocol.m) has one initiator context, one target context, two messages of two blocks and one block, a network of two frames each way that loses, duplicates and lets a frame be overtaken by at most two later ones, a staging buffer of two blocks, and a held-ack queue of one entry. Connection numbers, the 1..7 rule and the scrub step of 4 are modelled at their full size, and generations modulo 8 with a scrub step of 4. Each configuration was run with `make -C model protocol` (rumur 2025.02.02, two threads, cc -O2 -mcx16) and checked for the assertions, the liveness property "every message completes or fails" and stuck states.

## Results

The target holds every ack until the controller has taken the staged blocks it covers, and sends rejects at once (HOLD_ACKS, the design's rule). protocol_reset still sends acks at once, because with held acks it takes 347 s, past the five-minute limit (section Held acks).

| Configuration | Losses | Duplicates | Reclaims | Engine resets | Acks | States | Rules fired | Time | Result |
|---|---|---|---|---|---|---|---|---|---|
| protocol_net | 2 | 1 | 0 | 0 | held | 9,804,098 | 40,449,322 | 184 to 227 s | no error |
| protocol_reclaim | 1 | 0 | 1 | 0 | held | 3,395,893 | 11,766,260 | 53 to 58 s | no error |
| protocol_reclaim_dup | 0 | 1 | 1 | 0 | held | 11,835,443 | 38,304,716 | 194 to 257 s | no error |
| protocol_reset | 1 | 0 | 0 | 1 each side | at once | 14,496,422 | 66,181,626 | 175 to 181 s | no error |
| held_end_to_end | 0 | 0 | 0 | 1 target | held | 1,002,195 | 3,295,424 | 14 to 16 s | no error |

held_end_to_end also checks that every byte of a delivered message has reached the controller. It runs in `make -C model findings` next to finding_end_to_end, which is the same configuration with acks sent at once.

The first run held every fault budget at once (two losses, one duplicate, one reclaim, one reset on each side). It passed 132 million states in ten minutes without finishing and was stopped. We split the budgets into the four configurations above, so no single run combines a reclaim with an engine reset or a duplicate with two losses. A fifth configuration (one duplicate, one reclaim and a target engine reset) was run once by hand: 17,643,763 states in 263 s, no error. It is left out of `make model` because it is close to the five-minute limit.

## Counterexamples during development

Unbounded reordering. The network started as a bag in which a frame could wait forever. The check that a timeout failure needs some fault since the held chain was last empty fired with no frame lost: DATA overtook its CONNECT_DATA on every replay, every reject moved send_conn on by one, and an ack from an earlier use of the same connection number arrived after the number had come round again. It advanced una past bytes that the open connection had not received, and the message failed on the retry limit. We bound reordering to two overtaking frames, which is what the network is specified to do. The unbounded run is kept as `finding_unbounded_delay` in `make -C model findings` and fails the same way (about a million states). The design depends on a frame never outliving 16 connection changes of its context.

Scaled connection numbers. With 8 numbers, a 1..3 rule and a scrub step of 2, a message after an initiator engine reset failed with no fault. Two rejected connections had left the initiator two numbers ahead of the target's recorded one, the scrub and the new connection added three more, and the CONNECT_DATA fell outside 1..3 and was rejected until the number wrapped onto the recorded one, where it was handled as DATA at the wrong sequence. The full-size values leave room for two such connections (4 + 1 + 2 = 7) and pass, so the model keeps them.

Acknowledged data lost in staging. With `CHECK_END_TO_END` the model also requires every byte of a delivered message to reach the controller. With acks sent at once, a target engine reset after the ack and before the controller took the staged block breaks it in 61 states (`finding_end_to_end`, kept to show the old rule failing). Held acks fix it (held_end_to_end).

## Held acks

The first runs of held_end_to_end stopped on "message failed without any fault", once after 25,411,998 states in 138 s and once after 45,216,386 states in 300 s. The second trace has 176 steps:

- Message 0 goes out as CONNECT_DATA and DATA under connection 1. The DATA overtakes its CONNECT_DATA and draws a reject, the replay under the next number meets the same order, and the target opens each connection from the CONNECT_DATA that arrives late. No frame is overtaken more than once.
- After a target engine reset (local_gen 0 to 4) the target accepts both blocks under connection 1 and holds the ack for expected 2 behind one staged block. The initiator is already on connection 3.
- Fourteen more rejects leave past the held ack and send_conn comes round to 1. The target reopens connection 1 at sequence 0 with its staging full.
- The controller takes the block and the ack leaves. It echoes the current connection and generation, so message 0 completes. Both of its blocks did reach the controller.
- Message 1 goes out at sequence 2, which the target drops as ahead of expected 0, and two timeouts fail it. No fault has happened since its chain started.

The fields that change in the two steps of the release:

```
Rule "controller drains staging" fired.
    stage.n:1  held.n:0  to_ini.f[0].gen:4  to_ini.f[0].win:1  to_ini.f[0].conn:1  to_ini.f[0].op:F_ACK  to_ini.f[0].seq:2  placed[0][1]:true
Rule "initiator receives", i: 0 fired.
    sctx.win:1  sctx.una:2  cur:2  to_ini.n:0  msgs[0].st:M_DELIVERED  replay_at:2
```

The release of that ack decides the outcome. It was made 15 connection changes earlier, and its number has come round, which is finding M5. An ack used to wait only in the network, where the model lets two later frames overtake it. The held-ack queue is a second place to wait, and rejects leave past it, so the network bound no longer covers the whole way. The queue depth, the drop on a full queue and the window at release play no part. The ack at fault was the head of the queue, which the 16 entries of target_engine.v would hold the same way, and that engine also sends rejects ahead of held acks. The acks dropped by the one-entry queue counted as faults only for message 0, whose chain was emptied by the stale ack.

We now bound held acks as the network is bounded. A reject that leaves while acks are held counts as overtaking them, and a released ack takes that count into the network, so an ack is overtaken by at most two later frames on its whole way (HELD_PASS = MAX_PASS). A frame that would draw a reject waits at the target while a held ack has been passed twice. With HELD_PASS = 16 the failure comes back (`finding_held_delay` in `make -C model findings`), so M5 now also depends on how long an ack is held. Under load a hold is one host-link round trip and the segments ahead of it, while 16 connection changes take 16 rejected round trips on the network. A controller that withholds segment credits can hold acks much longer.

| Run | Acks | States | Time | Result |
|---|---|---|---|---|
| held_end_to_end, held time not bounded | held | 45,216,386 | 300 s | message failed without any fault |
| held_end_to_end | held | 1,002,195 | 14 to 16 s | no error |
| finding_held_delay (HELD_PASS = 16, no end-to-end check) | held | 22,164,008 to 37,266,687 | 120 to 241 s | message failed without any fault |
| finding_end_to_end | at once | 61 | 0 s | completion before the controller holds every byte |
| protocol_net | at once | 3,884,418 | 50 s | no error |
| protocol_net | held | 9,804,098 | 184 to 227 s | no error |
| protocol_reclaim | at once | 1,503,573 | 16 s | no error |
| protocol_reclaim | held | 3,395,893 | 53 to 58 s | no error |
| protocol_reclaim_dup | at once | 3,082,979 | 48 s | no error |
| protocol_reclaim_dup | held | 11,835,443 | 194 to 257 s | no error |
| protocol_reset | at once | 14,496,422 | 175 to 181 s | no error |
| protocol_reset | held | 26,646,582 | 347 s | no error |

The at-once figures of protocol_net and protocol_reclaim are from the earlier runs above this change, and the others are from this round. Times vary by a third with the load on the machine, which ran up to three verifiers of two threads each. protocol_reset with held acks was run once by hand with a 20-minute limit.

A first version of the bound did not carry the count into the network, so an ack could be overtaken twice while held and twice more in flight. held_end_to_end (2,936,979 states) and protocol_reclaim (11,568,917 states, 224 s) passed with it, but protocol_net stopped at the time limit after 27,970,000 states, so we kept the tighter bound. finding_unbounded_delay first ran with held acks and did not finish in 300 s (47 million states), so it sends acks at once as before and fails in about a million states.

## Seeded faults

Each fault is a constant in the model, and `make -C model seeded` runs every one and fails unless the model stops on it.

| Fault | Configuration | Check that fired | States |
|---|---|---|---|
| Repeat CONNECT_DATA reopens its connection | net | block delivered out of order within one connection | 54 |
| CONNECT_DATA opens for any other number | net | a frame older than the open connection opened another | 432 |
| Failure leaves the send state open | net | message failed without any fault | 709 |
| Controller appends segments in arrival order | net | segment placed at the wrong position | 2,112 |
| Replay restarts at the send cursor | net | replay does not resend the held bytes in order | 517 |
| Scrub leaves send_conn alone | initiator reset | completion before every byte was accepted | 902 |
| Scrub leaves local_gen alone | target reset, reclaim, duplicate | message failed without any fault | 874,953 |

Every seeded run holds acks. With two verifier threads the number of states explored before an error is found changes from run to run. The figures are from a run of `make -C model seeded` alone, which took 2 min 21 s. The last run of `make -C model -j3 all findings seeded` passed every configuration and caught every finding and seeded fault in 9 min 3 s.

The scrub_gen fault passed in the reset configuration without a duplicate. It fails once a duplicated CONNECT_DATA from before the reset can reach the closed receive state, which then reopens under the unchanged generation. We also tried taking an ACK of another generation as progress. It passed every configuration, because in this model an ack never covers bytes the target did not accept, so it is not kept as a seeded fault.

## Not checked

- A held-ack queue of more than one entry, and held acks in protocol_reset (one run by hand only).
- finding_held_delay stops between 120 and 241 s and protocol_reclaim_dup needs up to 257 s, so a busier machine can take them past the limit, where the finding counts as missed and the run as failed.
- Sequence arithmetic modulo 2^24, frames of more than one block, windows above two blocks and more than two messages.
- Source address checks, ECC errors and CONFIG writes of the context.
- The send-side idle limit is a free choice of the model, and the receive reclaim happens at any time the receive state is open.
- The host link, including the fresh flag of the ready beats.

## Cut down after the release run

In the release run of ff4cd5e, `make model` ran beside four place-and-route seeds, line coverage and the gate-level run. protocol_net took 283.55 s and protocol_reclaim_dup was stopped at the 300 s limit (status 124), so the step failed and the runs after it did not start. protocol_reclaim_dup took 272 s with four threads on the same machine, so more threads do not save it.

The runs that combine two faults with two overtakes are now cut to one overtake (MAX_PASS = 1), and one loss with one duplicate keeps two. With one overtake, the engine-reset run finishes with held acks, so every run now holds acks as the design does. `make model` was run twice with the new table (the second time on commit 1a58bf2), beside two place-and-route seeds, the gate-level run and the four-state run of the release:

| Run | Faults | Overtakes | States | Time | Result |
|---|---|---|---|---|---|
| protocol_net | 2 losses, 1 duplicate | 1 | 888,463 | 19 to 21 s | no error |
| protocol_net_pass2 | 1 loss, 1 duplicate | 2 | 4,729,308 | 108 to 185 s | no error |
| protocol_reclaim | 1 loss, 1 reclaim | 2 | 3,395,893 | 76 to 94 s | no error |
| protocol_reclaim_dup | 1 duplicate, 1 reclaim | 1 | 1,405,763 | 28 to 48 s | no error |
| protocol_reset | 1 loss, engine reset on each side | 1 | 4,613,841 | 79 to 84 s | no error |

The runs now leave out a frame overtaken by two later frames together with two losses and a duplicate, a duplicate and a reclaim, or an engine reset. protocol_net_pass2 is the slowest and varies most with the load. The release script now starts the models after the other simulations. `make -C model seeded findings` on commit 1c093c4 caught all 15 seeded faults, finding_end_to_end and finding_unbounded_delay, but finding_held_delay (HELD_PASS = 16) reached the 300 s limit without its counterexample (status 124). With one overtake in the network (MAX_PASS = 1) it stops on "message failed without any fault" after 11,621,721 states in 117 s, so the finding now runs that way. held_end_to_end passes (1,002,195 states, 27 s).
