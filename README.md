# fumarole-vix

fumarole-vix is the sparse index intersection unit of a long-vector
processor. It intersects two sorted lists of 32-bit column indices: the top
level, `vix_unit`, splits the merged order into eight equal segments by co-rank
binary search over a probe port, and eight identical lane tiles, `vix_tile`,
each retire eight merged positions a cycle and write a 64-bit record for every
equal pair. It is built in ASAP7 at 800 MHz with no macros.

![Placed unit: eight tiles in two rows along the spine](doc/images/vix_unit_place.png)

The design is **not signed off**. The open items are listed below and in
`signoff/pending`.

## Targets and results

Figures come from the commit that last changed this table, and from the runs
named in the last column (records in `runs/`).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 8 x `MERGE_WIDTH` = 64 positions/cycle | 64.00 | bench `test=sustained` | met |
| `MERGE_WIDTH` | 6 to 8 | 8 | bench | met |
| Match latency | at most 8 cycles | 5 worst, 3 in the virus run | bench, all runs | met |
| Tile cells | about 26,000, ceiling 52,000 | 11,394 after synthesis, 13,954 routed (no fill) | `tile-route-1` | under the estimate, see `doc/plan.rst` |
| Top cells | about 18,000, ceiling 36,000 | 13,305 after synthesis, 23,739 placed | `unit-place-1` | within the ceiling |
| Tile utilization | 62% of a rectangle | 62.4% sized, 61.7% routed | `tile-route-1` | met |
| Tile setup at SS, func | 0 ps or better | +47 ps routed | `tile-route-1` | met (flow's timer, not yet sign-off) |
| Tile hold | 0 ps or better | +7 ps routed | `tile-route-1` | met (flow's timer) |
| Top setup at SS, func | within 5% (-62 ps) at placement | +44.8 ps | `unit-place-1` | met at placement |
| SLVT share | at most 25% | tile 4.8%, top 9.7% | `tile-place-1`, `unit-place-1` | met |
| Channels | at most 10 um | 5.04 and 4.90 um | `unit-place-1` | met |
| Skew | 80 ps tile, 100 ps unit | not yet measured flat | | open |
| Static IR drop | tile 0.8%, top 1.6% at virus power | not run | | open |
| Timing closed in both modes | sign-off | not run | | open |

## Using the repository

You need the installed `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed with their versions
in `tools/README.rst`, OpenROAD, Verilator, KLayout and the ASAP7 platform.

| Command | What it does |
|---|---|
| `make ci` | The landing checks, which CI runs: model, bench in both simulators, sign-off's function checks at both levels, the tile flow through placement with equivalence, the floorplan check and early sign-off, and the top flow through placement with early sign-off |
| `make bench` | Every bench run in Verilator and in the simulator |
| `make xcheck` | Four-state runs from X after each reset |
| `make tile`, `make unit` | The layouts |
| `signoff run signoff/vix_tile.toml` | Sign-off of the tile, then `signoff/vix_unit.toml` for the top |

Build results go to `build/`. The test command is `make ci`.

## Documents

- `doc/plan.rst`: the specification of the implementation, with its floorplan,
  clocking, power and test, and the derivations of its sizes and margins.
- `doc/interface.rst`: ports, registers and their rules, enough to verify from.
- `doc/design_review.rst`: the review's failing cases and the runs that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
