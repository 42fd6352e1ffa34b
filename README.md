# Tarporley-MFIB

Tarporley-MFIB is the multicast route lookup with RPF check of the router ASIC, on ASAP7 at 1.35 GHz. Each of eight
ingress pipes sends a 96-bit key (VRF, source, group, ingress interface, tag) and gets back a 36-bit result 43 core
cycles later. Every pipe has its own lane with a full copy of the tables, so the block does eight lookups a cycle. A lane
walks a stride-5 tree-bitmap source trie rooted per VRF, then the matched source's group trie, reads the route from its
entry table and checks the ingress interface (RPF). The partition `mfib_part` holds two lanes (26 node memories of
256x128 and 8 entry banks of 256x32) and is placed four times in the top `mfib`, which holds the register-ring master,
the clock-domain bridge, the write scheduler, counters, hit bits and the punt queue.

![mfib_part routed](doc/images/mfib_part_final.png)

The design is not signed off. The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in
[doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 740.7 ps | partition placed, ideal clock: WNS -5.5 ps | part-place-2 |
| Lookups a cycle, every pipe busy | at least 8.0 | not yet measured | |
| Latency, key accepted to result | at most 48 cycles | 43 by design, bench not yet run | |
| Bubbles a write, each lane | at most 1.0 | not yet measured | |
| SLVT share of cells | at most 35% | partition placed: 3.3% | part-place-2 |
| Idle power against full load | at most 15% | not yet measured | |
| Starting utilization | 62% | partition: 62.0% at the floorplan, 65.9% placed | part-floorplan-2, part-place-2 |
| Outline | about 3:2 | top not yet placed | |
| Channels between partitions | at most 12 um | top not yet placed | |
| Static IR drop | 1% partition, 2% top | not yet run | |
| Estimated against extracted slack after global route | within 25 ps | not yet run | |

Runs are listed in [runs/runs.csv](runs/runs.csv) with a record of each in `runs/`.

## Building

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts, OpenROAD, the sign-off command `signoff`, and
the team's synthesis, layout, simulation and equivalence tools, which [tools/README.rst](tools/README.rst) names with
their versions and steps. Results go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: locked limits, design rules, bench and mutants at both levels, the four-state reset check, both levels through placement, early sign-off of the placed layouts, and the floorplan, scan and SLVT checks |
| `make function` | Sign-off's design, bench and mutant checks at both levels |
| `make flow-part`, `make flow-top` | Synthesis, floorplan and placement of one level |
| `make xcheck` | Four-state simulation in which no control output is unknown after reset |
| `make floorplan-check` | Utilization, keep-outs, pin sides, macro orientation, chains and routing layers of the placed levels |

## Open items

Open items stand in [signoff/pending](signoff/pending). Clock trees, routing, GDS, the hand-off views and a whole
sign-off run are not done yet at either level.
