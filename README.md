# Tarporley-MFIB

Tarporley-MFIB is the multicast route lookup with RPF check of the router ASIC, on ASAP7 at 1.35 GHz. Each of eight
ingress pipes sends a 96-bit key (VRF, source, group, ingress interface, tag) and gets back a 36-bit result 44 core
cycles later. Every pipe has its own lane with a full copy of the tables, so the block does eight lookups a cycle. A lane
walks a stride-5 tree-bitmap source trie rooted per VRF, then the matched source's group trie, reads the route from its
entry table and checks the ingress interface (RPF). The partition `mfib_part` holds two lanes (26 node memories of
256x128 and 8 entry banks of 256x32) and is placed four times in the top `mfib`, which holds the register-ring master,
the clock-domain bridge, the write scheduler, counters, hit bits and the punt queue.

| Partition `mfib_part`, routed and signed off | Top `mfib`, placed |
|---|---|
| ![mfib_part routed](doc/images/mfib_part_final.png) | ![mfib placed](doc/images/mfib_place.png) |

The partition `mfib_part` is signed off: `signoff run signoff/mfib_part.toml` gave SIGNOFF PASS on commit 1b8323e,
rebuilt from a clean checkout (runs/part_signoff.rst). The top `mfib` is not signed off. It places within the
target and its own clock tree by region legalizes, but its global route overflows, so it has no detailed routing,
GDS, IR drop or flat timing. The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in
[doc/interface.rst](doc/interface.rst). The review table is [doc/design_review.rst](doc/design_review.rst) and the
correlation record [doc/correlation.rst](doc/correlation.rst).

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 740.7 ps | partition: setup +7.1 ps, hold +8.5 ps at FF (met); top placed: setup +48.3 ps with clocks ideal (within the 37 ps allowed before routing), FF hold -6.8 ps at the punt memories (top-place-25) | part-signoff-3 at 1b8323e; top-place-26 at a614ee0 |
| Lookups a cycle, every pipe busy | at least 8.0 | 8.0 | bench `test=workload`, part-signoff-3 |
| Latency, key accepted to result | at most 48 cycles | 44 | bench `test=workload`, part-signoff-3 |
| Bubbles a write, each lane | at most 1.0 | 1.0 | bench `test=workload`, part-signoff-3 |
| SLVT share of cells | at most 35% | partition 2.5% routed, top 4.6% placed | part-final-25, top-place-26 |
| Idle power against full load | at most 15% | partition 4.2%, whole block 13.3% (top placed, estimated parasitics, no clock tree) | `make idle-power` at b6a5656 (doc/checks.rst) |
| Static IR drop | 1% partition, 2% top | partition 0.80%; top not routed | part-signoff-3 |
| Starting utilization | 62% | partition 62.1%; top 61.5% over its rows (misses by 0.5 points), no region above 66.9% | floorplan check on part-final-25 and top-floorplan-14 |
| Outline | about 3:2 | top 628.188 x 425.250 um, 1.477:1; partition 594.972 x 101.520 um | top-floorplan-14, part-final-25 |
| Channels between partitions | at most 12 um | 4.06, 1.32 and 3.82 um | floorplan check, top-floorplan-14 |
| Estimated against extracted slack after global route | within 25 ps | partition 21.3 ps on the worst of 500 endpoints (met); top not measured | part-final-25 |
| Coverage, lines and branches | at least 90% | top 99.2% and 99.6%, partition 100% and 100% | sign-off's coverage check |
| Mutants caught | 85% of all, 70% in control logic | top 96.7% and 85.0%, partition 96.7% and 95.0% | sign-off's mutants check, part-signoff-3 |

Figures on paths through the memories rest on their typical-only views, derated by 10%, and are estimates. Runs are
listed in [runs/runs.csv](runs/runs.csv) with a record of each in `runs/`.

## Building

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts, OpenROAD, the sign-off command `signoff`, and
the team's synthesis, layout, simulation and equivalence tools, which [tools/README.rst](tools/README.rst) names with
their versions and steps. Results go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: locked limits, design rules, bench and mutants at both levels, the four-state reset check, the bench's regression, the proofs, the partition to GDS with early and layout sign-off, the top through placement with early sign-off, the project's own checks against `signoff/pending`, and equivalence of the partition's final netlist with the RTL |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on the partition and then the top, the proofs and the own checks; only SIGNOFF PASS at both levels and passing own checks sign the block off |
| `make handoff` | Every level to GDS, then each level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and constraints by mode with a manifest under `build/handoff`; the partition's part (`make handoff-part`) works, the top's fails until the top is routed and its own views are written |
| `make function` | Sign-off's design, bench and mutant checks at both levels |
| `make flow-part`, `make flow-top` | The partition from synthesis to GDS, the top through placement; the kit set-up (library and cell lists, layer RC) is generated first |
| `make top-cts top-grt top-route top-final` | The top's later stages, each from the database the stage before saved; not yet through on the current floorplan |
| `make xcheck` | Four-state simulation in which no control output is unknown after reset, and the same from random starts |
| `make regress` | The bench's long sweeps, more seeds and random starts (tests/regress) |
| `make proofs` | The proofs of the counter reads and of the write trunk's two-cycle path (formal/) |
| `make own-checks` | Floorplan and scan targets, SLVT share, slack correlation and scan shift (doc/checks.rst) |
| `make equiv-part` | Equivalence of the partition's last netlist with the RTL |

The sign-off command checks the rest. Its own checks are not repeated here.

## Open items

The top is not signed off and RTL is not frozen. Misses of the project's own checks stand in
[signoff/pending](signoff/pending), and the review table lists what is not yet covered.

- The top's own clock tree is built by region and legal on the current placement (top-cts-17: every register within
  30 ps of the mean at SS and FF, setup +6.45 ps and hold +0.29 ps after the tree), but global routing then stops at
  25,274 tracks over, beside the punt memories and in the west column (top-route-5). The top therefore has no
  detailed routing, GDS, IR drop, flat timing or whole sign-off.
- The placed top misses hold at FF by 6.8 ps at the punt memories' write data (top-place-25), which the tree's repair
  then meets.
- The top starts at 61.5% over its rows, against 62%.
- Idle power of the whole block is 13.3% on the placed top without a clock tree; the routed block is not measured,
  and the key stage's ungated data registers take much of the margin that is left.
- Hand-off views exist for the partition only (`make handoff-part`); the top has no routing and no views of its own.
