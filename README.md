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
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 740.7 ps | partition routed, sign-off of timing and layout: setup +19.8 ps, hold +7.6 ps at FF (runs/part_route.rst); top placed: -688.8 ps | part-final-2, top-place-5 |
| Lookups a cycle, every pipe busy | at least 8.0 | 8.0 | bench `test=workload` |
| Latency, key accepted to result | at most 48 cycles | 43 | bench `test=workload` |
| Bubbles a write, each lane | at most 1.0 | 1.0 | bench `test=workload` |
| SLVT share of cells | at most 35% | partition routed 1.8%, top placed 14.0% | part-final-2, top-place-5 |
| Idle power against full load | at most 15% | 3.2% on the routed partition from a short simulation of our own, not yet from the workload | doc/checks.rst |
| Starting utilization | 62% | partition 62.1%, top 59.9% | floorplan check on part-place-4, top-place-5 |
| Outline | about 3:2 | top 1.73:1 on the old partition; the partition is now 594.5 x 101.5 um to stack to 3:2 | top-floorplan-5, part-floorplan-3 |
| Channels between partitions | at most 12 um | 1.08 um | top-floorplan-5 |
| Static IR drop | 1% partition, 2% top | not yet run | |
| Estimated against extracted slack after global route | within 25 ps | partition 42.2 ps on the worst of 500 endpoints (mean 1.9 ps) | part-final-2 |

Figures marked with the memories' paths rest on their typical-only views, derated by 10%, and are estimates.

Runs are listed in [runs/runs.csv](runs/runs.csv) with a record of each in `runs/`.

## Building

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts, OpenROAD, the sign-off command `signoff`, and
the team's synthesis, layout, simulation and equivalence tools, which [tools/README.rst](tools/README.rst) names with
their versions and steps. Results go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: locked limits, design rules, bench and mutants at both levels, the four-state reset check, the partition to GDS with early and layout sign-off, the top through placement with early sign-off, the project's own checks against `signoff/pending`, and equivalence of the partition's final netlist with the RTL |
| `make function` | Sign-off's design, bench and mutant checks at both levels |
| `make flow-part`, `make flow-top` | The partition from synthesis to GDS, the top through placement |
| `make xcheck` | Four-state simulation in which no control output is unknown after reset |
| `make own-checks` | Floorplan and scan targets, SLVT share, slack correlation and scan shift (doc/checks.rst) |
| `make equiv-part` | Equivalence of the partition's last netlist with the RTL |

The sign-off command checks the rest. Its own checks are not repeated here.

## Open items

The design is not signed off, and no level has had a whole sign-off run. Open items stand in
[signoff/pending](signoff/pending) with their figures. The top has no clock tree or routing yet and its placed timing
misses by far, the flat timing, idle power on the workload and IR drop have not been run, and the hand-off views are
only the partition's own LEF and Liberty. RTL is not frozen.
