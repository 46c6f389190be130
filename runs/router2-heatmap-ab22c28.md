# Router2 and congestion on the netlist of ab22c28

The netlist of `make synth` on ab22c28 (the RTL of f54229a) was placed with the settings of `make pnr` (static placer, the seven regions of constraints/floorplan.py, the region repair) on seeds 2 and 3, the two seeds that router1 had not finished after 8,800 s in the release run of f54229a. Each seed was routed once with router1 and once with router2 (`--router router2 --threads 2`), and seed 3 a third time with `--router2-heatmap`. The runs went side by side with unit simulations on the same machine and were stopped to leave the machine to the next release run.

Router2 levels off after seven iterations and then grows, as it did on the netlists of runs/pnr-full-2.md to runs/pnr-full-4.md, so it stays out of the flow:

    iter=4 wires=1107571 overused=27709 overuse=28707
    iter=8 wires=1139620 overused=19651 overuse=20071
    iter=11 wires=1159406 overused=21807 overuse=22288

| Run | Remaining arcs or overused nodes | Stopped at |
|---|---|---|
| router1, seed 2 | 81,708 arcs at 726 s, 54,731 at 1,399 s | 1,530 s of routing |
| router1, seed 3 | 86,738 arcs at about 800 s | about 800 s of routing |
| router2, seeds 2 and 3 | 19,476 and 19,651 nodes at iteration 8, 21,209 and 21,807 at iterations 10 and 11 | iteration 11 |

The heat map of iteration 8 (39,722 overused node counts) spreads the overuse over the places where regions overlap rather than one unit. The cache region alone holds 2.8 % of it, the overlap of the cache and register regions 14.8 %, the overlap of the cache, left port and register regions 11.1 %, the host receive region inside the left port region 9.1 % and the host transmit region inside the right port region 5.6 %. The nets with the most overuse are the cache pipeline's miss-way, argument, bypass and select nets (150 nodes on the worst), the MAC frame builders' accept nets and the constant-zero net. The seeds of f54229a had their worst clk_engine paths from the cache region to port 3 on the right with about 10 ns of routing (runs/release-1.2.md), in the same band.

## Not done

- No floorplan change was tried, so it is not known whether regions without overlap would route faster.
- Router1's time on these seeds was not measured to the end.
