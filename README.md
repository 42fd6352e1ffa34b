# Tarporley-MFIB

Tarporley-MFIB is the multicast route lookup with RPF check of the router ASIC, on ASAP7 at 1.35 GHz. Each of eight
ingress pipes sends a 96-bit key (VRF, source, group, ingress interface, tag) and gets back a 36-bit result 43 core
cycles later. Every pipe has its own lane with a full copy of the tables, so the block does eight lookups a cycle. A lane
walks a stride-5 tree-bitmap source trie rooted per VRF, then the matched source's group trie, reads the route from its
entry table and checks the ingress interface (RPF). The partition `mfib_part` holds two lanes (26 node memories of
256x128 and 8 entry banks of 256x32) and is placed four times in the top `mfib`, which holds the register-ring master,
the clock-domain bridge, the write scheduler, counters, hit bits and the punt queue.

| Partition `mfib_part`, routed | Top `mfib`, placed |
|---|---|
| ![mfib_part routed](doc/images/mfib_part_final.png) | ![mfib placed](doc/images/mfib_place.png) |

The design is not signed off. The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in
[doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Targets

Figures come from the runs named beside them, on the partition of commit d820175 and the top of commit 5600903.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 740.7 ps | partition, whole sign-off: setup +17.8 ps, hold +8.3 ps at FF; top placed: setup -34.6 ps (within the 37 ps allowed before routing), hold -3.0 ps at FF | part-signoff-1, top-place-12 (runs/top-second-floorplan.rst) |
| Lookups a cycle, every pipe busy | at least 8.0 | 8.0 | bench `test=workload` |
| Latency, key accepted to result | at most 48 cycles | 43 | bench `test=workload` |
| Bubbles a write, each lane | at most 1.0 | 1.0 | bench `test=workload` |
| SLVT share of cells | at most 35% | partition routed 4.6%, top placed 3.5% | part-final-4, top placement |
| Idle power against full load | at most 15% | partition 2.6%, whole block 10.0% (top placed, estimated parasitics, no clock tree) from the workload's busy and idle windows at gate level | doc/checks.rst, Idle power |
| Static IR drop | 1% partition, 2% top | partition 0.87%; top not routed | part-signoff-1 |
| Starting utilization | 62% | partition 62.1%, top 62.0% over its rows, no region above 69.3% | floorplan check |
| Outline | about 3:2 | top 623.95 x 423.09 um, 1.475:1; partition 594.65 x 101.52 um | floorplan check, part-final-4 |
| Channels between partitions | at most 12 um | 3.24, 1.37 and 2.71 um | floorplan check |
| Estimated against extracted slack after global route | within 25 ps | partition 106.8 ps on the worst of 500 endpoints (fails) | part-final-4 |
| Coverage, lines and branches | at least 90% | 100% and 100% at both levels | part-signoff-1, sign-off's coverage check on the top |
| Surviving mutants | at least 85% caught | top 93.3%, partition 100% | CI |

Figures marked with the memories' paths rest on their typical-only views, derated by 10%, and are estimates.
The partition has had one whole sign-off run (runs/part_signoff.rst), which passed every layout, timing and deck
check. The top has not been through its clock tree or routing.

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
| `make top-cts top-grt top-route top-final` | The top's later stages, each from the database the stage before saved; not yet through on the current floorplan |
| `make xcheck` | Four-state simulation in which no control output is unknown after reset |
| `make own-checks` | Floorplan and scan targets, SLVT share, slack correlation and scan shift (doc/checks.rst) |
| `make equiv-part` | Equivalence of the partition's last netlist with the RTL |

The sign-off command checks the rest. Its own checks are not repeated here.

## Open items

The design is not signed off and RTL is not frozen. Open items stand in [signoff/pending](signoff/pending) with their
figures, and the review table lists what is not yet covered. The top's own clock tree does not yet legalize
(runs/top-cts.rst), so the top has no routing, GDS, IR drop or flat timing. Placed hold at FF misses by 3.0 ps and
global routing of the placed top still overflows. The partition's slack correlation misses. Idle power on the workload is an estimate at the top
until it is routed. Hand-off views are only the partition's own LEF and Liberty.
