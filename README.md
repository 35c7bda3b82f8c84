# fumarole-vix

fumarole-vix is the sparse index intersection unit of a long-vector
processor. It intersects two sorted lists of 32-bit column indices: the top
level, `vix_unit`, splits the merged order into eight equal segments by co-rank
binary search over a probe port, and eight identical lane tiles, `vix_tile`,
each retire eight merged positions a cycle and write a 64-bit record for every
equal pair. It is built in ASAP7 at 800 MHz with no macros, and the RTL is
frozen.

![Routed unit: eight tiles in two rows along the spine](doc/images/vix_unit_route.png)

Both levels are signed off. A `make signoff` from a clean checkout of commit
ff4c5f8 rebuilt them from the RTL and gave SIGNOFF PASS at the tile and at the
top, and the project's own checks passed (run `signoff-clean-1`). The virus list
pattern changed after that run (`virus-patterns-1`), and the bench, power
and IR checks then passed again at both levels on the same layouts, but no
whole run has followed. The power of both workloads is measured
(`workload-power-2`), and nothing is pending.

## Targets and results

Each figure names the run that made it; the records are in `runs/`, and the
sign-off figures are in `runs/signoff.csv`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 8 x `MERGE_WIDTH` = 64 positions/cycle | 64.00 | bench `test=sustained` (`bench-1`) | met |
| `MERGE_WIDTH` | 6 to 8 | 8 | `synth-tile-1` | met |
| Match latency | at most 8 cycles | 3 in the virus run, 5 worst over all runs | `bench-1` | met |
| Tile cells | about 26,000, ceiling 52,000 | 11,501 after synthesis | `tile-signoff-2` | under the estimate (`doc/plan.rst`) |
| Top cells | about 18,000, ceiling 36,000 | 13,391 after synthesis, 21,086 routed | `unit-signoff-2`, `unit-route-2` | within the ceiling |
| Tile utilization | 62% of a rectangle | 61.6% routed, 79.92 x 45.90 um | `tile-signoff-2` | met |
| Unit outline | tiles in two rows, channels at most 10 um | 344.682 x 132.840 um, channels 5.04 and 4.90 um | `unit-route-1` | met |
| Lane pins | on the edge facing the lane's tile, over the tile | 4,272 on their edges, all over their tile | `unit-floorplan-check-1` | met |
| Setup and hold, tile | closed in func and shift, SS and FF | +48.0 ps, +6.1 ps | `tile-signoff-2` | SIGNOFF PASS |
| Setup and hold, top | closed in func and shift, SS and FF | +87.7 ps, +5.2 ps | `unit-signoff-2` | SIGNOFF PASS |
| Setup and hold, flat | closed across the hierarchy | +38.6 ps (SS), +4.8 ps (FF) | `flat-1` | met |
| Skew | 80 ps in a tile, 100 ps across the unit | 13.9 ps, 37.4 ps (flat, SS) | `flat-1` | met |
| SLVT share | at most 25% of cells | tile 2.2%, top 10.8% | `tile-signoff-1`, `unit-route-2` | met |
| Static IR drop, tile | 0.8% at virus power | 0.47% (VSS) | `virus-patterns-1` | passed |
| Static IR drop, top | 1.6% at virus power | 0.77% (VDD) | `virus-patterns-1` | passed |
| IR drop, both levels | 3% at 1.25 times virus power | 1.47% worst tile (VSS, `u_tile_4`) | `make ir-maps` on the runs of `virus-patterns-1` | met |
| Scan | chains within 2,500 flops, shift through every chain | 8 tile chains of 288 and 289, 35 unit chains, all shift | `make scan-sim-tile scan-sim-unit` | met |
| Sign-off | SIGNOFF PASS at every level | PASS at both levels | `signoff-clean-1` | met |
| Sustained workload power | reported from its activity | 21.87 mW for the unit and 2.294 mW a tile, against 33.28 and 3.562 mW under the virus | `workload-power-2` | met |

## Using the repository

You need the installed `signoff` command, which is the project's sign-off,
and the synthesis, layout, simulation and equivalence tools named with their
versions in `tools/README.rst`, as well as OpenROAD, Verilator, KLayout and the
ASAP7 platform.

| Command | What it does |
|---|---|
| `make ci` | The landing checks, which CI runs: the reference model's cases, the bench in both simulators, sign-off's function checks at both levels (coverage and mutants included), the tile flow through placement with equivalence, the floorplan check and early sign-off, the power source tables, the scan flush of the routed tile, and the top flow through placement with early sign-off and the floorplan check |
| `make tile`, `make unit` | The layouts, to GDS, with the tile's views, flat timing and the floorplan checks |
| `make bench`, `make xcheck` | Every bench run in both simulators, and four-state runs from X after each reset |
| `make ir-maps` | IR maps and sums at 1.25 times virus power from the last whole sign-off runs, with a map and a figure for each tile instance and rail in `build/ir/ir_instances.tsv` |
| `make ir-maps-selftest` | Shows that the per-instance check fails on an instance over 3% and on a missing rail |
| `make ir-image` | Copies the worst instance's map to `doc/images/ir_worst_instance.png` |
| `make views`, `make check-views` | The hand-off views of both levels in `build/views/`, and their read-back against the routed layouts |
| `make timing-reports` | Setup, hold and limit reports of the final layouts at both levels and flat, in `build/reports/` |
| `make workload-power` | Power of the virus and sustained workloads at both levels by the sign-off power check, with each run's activity, into `build/power/workload_power.tsv`; `make workload-power-selftest` shows it failing on a bad report |
| `signoff run signoff/vix_tile.toml` | Sign-off of the tile, then `signoff/vix_unit.toml` for the top |

Build results go to `build/`. The test command is `make ci`.

## Documents

- `doc/plan.rst`: the specification of the implementation, with its floorplan,
  clocking, power, test and the derivations of its sizes and margins.
- `doc/interface.rst`: ports, registers and their rules, enough to verify from.
- `doc/integration.rst`: how to place, connect, clock and power the unit in a
  chip, the hand-off views and how they are checked, and the timing reports.
- `doc/design_review.rst`: the review's failing cases and the runs that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and the step each one runs.
