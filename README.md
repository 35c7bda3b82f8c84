# fumarole-vix

fumarole-vix is the sparse index intersection unit of a long-vector
processor. It intersects two sorted lists of 32-bit column indices: the top
level, `vix_unit`, splits the merged order into eight equal segments by co-rank
binary search over a probe port, and eight identical lane tiles, `vix_tile`,
each retire eight merged positions a cycle and write a 64-bit record for every
equal pair. It is built in ASAP7 with no macros, at 1 GHz (`clk` at
1.000 ns), in a narrow outline for the processor's 260 um slot: a die of
258.282 by 177.12 um with tiles of 58.32 by 63.18 um. The head builds
release 5.0's part with two faults of its RTL mended, a lane that never
finished on a list out of order and a job cycle count that changed under the
register side's DONE, laid out anew and signed off again (below). Its tile
gives SIGNOFF PASS; its unit ends SIGNOFF OPEN on the virus power goal
alone, 45.521 mW against 44.9 mW, 0.072 mW under release 5.0's 45.593 mW
since the top's load data crossings are driven by their port buffers alone,
so release 5.0 (signed off before that goal) stays the last signed-off
release. `make OUTLINE=wide`
builds the wide part, 344.682 by 132.84 um, from the same scripts; its
release 4.0 builds from ead2584. Releases 3.0, 2.2, 2.1 and 2.0 are the
900 MHz grade, and releases 1.0 and 1.1 the 800 MHz grade. Release 5.1,
which was to meet the power goal, was not made. The head also adds a proof of the probe arbiter's
service rule, the better test for the unit's surviving mutants 96 and 109,
and a cross-check of every proof on two solvers (below).

![Routed narrow unit: eight tiles in two rows along the spine](doc/images/vix_unit_route_narrow.png)

Release 1.0 is commit 89d4b0f (run `release-1`) and release 1.1, which adds
the `CYCLES` register at 0x18 as ECO 1, is commit d24cbaf (run `release-2`).
Release 2.0 is commit d1da0b7 (run `release-4`): the same function and RTL as
release 1.1, laid out again at 900 MHz on the same die and pins, with the
bench's clock start mended. Each gave SIGNOFF PASS with the release bars from
a clean checkout of its own commit. Commit 4524f6b was release 2.0's first
candidate, which ended SIGNOFF OPEN on the bench's clock start. Release 2.1,
which adds spare cells to both levels, is commit 47b0acf (run `release-5`).
Release 2.2, which adds the `STATUS` flag `IGNORED` as ECO 2 in metal alone,
is commit 9731733 (run `release-6`). Release 3.0, a new top with `IGNORED` in its RTL on release 2.1's tile, is
commit 1bb8170 (run `release-7`). Release 4.0, the 1 GHz grade, is commit
ead2584 (run `release-8`). Release 5.0, the narrow outline, is commit
9c08815 (run `release-9`).

## The head: two faults of release 5.0 mended

Release 5.0 has two faults of its RTL, both against the interface
specification. A lane whose window held its list out of order never
finished: its cross-diagonal compares were no longer a thermometer, the
staging read pointers passed the write pointers, and the lane retired stale
entries at every edge without DONE ever rising. And a core reset after DONE
cleared the job cycle count one `clk` edge after it took effect, while the
register side's DONE view, behind its synchronizer, still selected the count
across the qualified read crossing. The head mends both and lays both
levels out again at release 5.0's outline, pins and grid:

* The frontier step ANDs each compare with those of the slots before it
  (`rtl/tile/vix_tile_frontier.sv`). Sorted windows step as before, and any
  window retires a prefix of each list within its entries present, and a
  position whenever both lists hold one or one is drained. `make
  frontier-proof` proves this on windows in any order and fails on the old
  step and on retire vectors cut to prefixes one list at a time
  (`frontier-proof-1`).
* `cycles_q` has no reset and changes only outside reset
  (`rtl/unit/vix_job_control.sv`), like the counts and bounds behind the
  same crossing. `make cycles-proof` adds its hold through a core reset, and
  its self-test fails on the old reset clear.
* The bench runs seven jobs on lists out of order to DONE within a bound in
  `test=directed`, and holds `CYCLES` to the finished job's count for reads
  taken by the second `reg_clk` edge after a core reset in
  `test=core_reset`, as the interface now states. Both fail on the old RTL
  (`mend-bench-1`).
* The tile's first layout missed the load data inputs' hold floor (+3.3 ps
  against 5 ps), so the tile's hold margins were derived again over release
  5.0's layout and that one, and the load inputs' repair extra rose from
  4.4 to 6.1 ps (`mend-hold-1`). The trial change in metal passes on both
  new levels (`metal-trial-6`).

The first mended layouts (`mend-signoff-1`, at 5d937f5) drew 46.458 mW
under the virus, 0.865 mW more than release 5.0, though the mends change a
few gates. The cause (`mend-power-1`): the tile's port buffers are held from
repairs, so the hold repair of the load inputs, at their raised extra, put
87 buffers on the load data pins' own nets up to 26 um from the pins, and
seven of placement's buffers served as port buffers up to 65 um away. 72
pins carried more than 2 fF in the tile's timing view (3 in release 5.0),
and the top's repair put 617 buffers on those crossings (218). The head
mends the cause and lays both levels out again:

* Each input buffer of the tile stands at its pin and stays there, the
  pin's net is held from later repairs, and the data inputs' delay cell is
  HB2xp67, which covers their hold margin at the pin (`flow/tile/`).
* The tile's synthesis weighs power under the virus: 1% of power is worth
  0.18% of area, by what moves at a tile's ports in the bench's virus run
  on the RTL (`TILE_SYNTH_POWER`). That is the largest weight tried that
  keeps the floorplan's sized utilization; at 0.3 the tile drew 0.057 mW
  less, but its netlist came to 63.2% of the core against 63%.
* The top's repair on the global routes reads `test_mode` free when it
  repairs slew and load, and gives a crossing within 25 ps of its tile
  budget the SLVT buffer of least delay; its register port inputs carry a
  3.2 ps hold extra and its probe outputs 0.8 ps. Each came from a layout
  of the new tile that missed the check that now holds: `test_mode` at
  176.8 ps on global route's wires, a `store_ready` crossing at 621.0 of
  615 ps, the register port inputs at 9.5 ps of flat hold against 10
  (`mend-power-1`).

`make signoff SIGNOFF_FLAGS=--record` at 474fa1a (`mend-signoff-2`) built
both levels from the RTL and signed the tile off (SIGNOFF PASS). Its last
check failed: the tile's slew charges, derived at SS, fell short of
`rst_n`'s cost at FF (5.1 ps against 5 ps). At 849d956 the charges take
both corners, and the tile's sign-off with `--record` and the checks after
it pass. The unit
ends SIGNOFF OPEN with the virus power goal the one item open: 45.821 mW
against 44.9 mW, 0.637 mW under the first mended layouts and 0.228 mW over
release 5.0's 45.593 mW. The tiles draw 4.727 mW each (release 5.0 4.701 mW,
the first mended 4.738 mW), and the top's own cells 8.007 mW (7.988, 8.551);
the tile's logic, 0.046 mW a tile over release 5.0, is the mended frontier
step's synthesis. At the release bars the unit's sign-off ends SIGNOFF FAIL
on that goal alone, with 29 checks passed, and the tile's SIGNOFF PASS.

That left the mended design 0.228 mW over the figure listed for the goal
before the mends. On that top the repair had put a BUFx12f beside the port
buffer on 251 of the 2,048 load data crossings, to meet the tile pin slew
tables, and those buffers drew 0.260 mW of internal power, about twice a
port buffer's each (`crossing-drivers-1`). Each load data crossing is now
one net from its port buffer to the tile pin, held from every repair, and
its port buffer is sized for its own crossing: the smallest LVT buffer from
BUFx4f up that keeps the tile pin within the global route slew table less
15 ps, at placement and again on the global routes (`flow/unit/drivers.tcl`,
finding 47). 26 port buffers grew, the load data reach the tile pins 39.1
ps sooner, and the top's own cells draw 7.707 mW instead of 8.007 mW.
`make signoff SIGNOFF_FLAGS=--record` at 5a9346a (`drivers-signoff-1`)
signed the tile off again (SIGNOFF PASS, its layout unchanged) and ended
the unit SIGNOFF OPEN on the virus power goal alone: 45.521 mW against
44.9 mW, 0.072 mW under release 5.0's 45.593 mW, with 28 checks passed and
every project check after it passing; at the release bars it ends SIGNOFF
FAIL on that goal alone, with 29 passed. CI passed 14 of 14 checks on a
clean clone of b0374d1 (`ci-17`, 2,543 s), and `make signoff` from a clean
clone of 0b3818a rebuilt both levels' layouts byte for byte and gave the
same verdicts and figures (`release-11`, 4,665 s). The goal stays open, so the head is
not a release; release 5.0 stays the last signed-off release, with both
faults listed among its limitations (`doc/release_notes.rst`).

| Target | Specification | Measured, head | Run | State |
|---|---|---|---|---|
| A job on lists out of order | ends | 7 of 7 unsorted jobs end, in 35 to 81 cycles against limits of 936 to 6,632; release 5.0's RTL hangs 6 of 7 | `mend-bench-1` | met |
| Frontier step on any window | a prefix of each list within its entries present, at most `MERGE_WIDTH`, progress | proved, with covers; fails on the old step | `frontier-proof-1` | met |
| `CYCLES` behind the DONE view | still while the register side can select it | the counter proved to hold through a core reset; the bench's reads over a core reset pass, and fail on the old RTL | `mend-bench-1`, `mend-signoff-2` | met |
| Function | release 5.0's, with the mends | bench 26 of 26 in both simulators at 1.0 ns; four-state runs on the routed netlists 3 of 3 | `mend-signoff-2`, `drivers-signoff-1` | met |
| Mutants, coverage | the unit's bars | tile 29 of 30 and 20 of 20; unit 30 of 30 and 15 of 20 (96, 109 caught by the arbiter proof, 102, 105, 108 by `make mutant-proofs`); coverage passed at both levels | `drivers-signoff-1` | met |
| Tile's own setup, inputs charged, both modes | at least +25 ps | +43.7 ps | `drivers-signoff-1` | SIGNOFF PASS |
| Tile's own hold, both modes; class floors | at least +5 ps; every floor | +5.3 ps; 36 of 36 | `drivers-signoff-1` | SIGNOFF PASS, met |
| Top's own setup and hold, both modes | at least +25 ps; at least +5 ps | +75.8 ps; +11.3 ps; 33 of 33 class floors (register port inputs +12.3 ps flat against 10, load inputs +19.9 ps) | `drivers-signoff-1` | met (SIGNOFF OPEN on the goal alone) |
| Tile pin budgets | every group within its budget on the routed top | load valid 582.7 of 620 ps, load data 595.1 of 670, `store_ready` 596.5 of 615, ready outputs 585.9 of 605, store outputs 584.3 of 600 | `drivers-signoff-1` | met |
| Tile pin slews | within both tables | every group, on global route's wires and extracted; load B data extracted 130.1 ps rise of 140 and 118.1 ps fall of 120 | `drivers-signoff-1` | met, load B fall thin |
| Tile slew charges | no port timed more easily than the measured slews, at SS and FF | every group at SS and FF once the charges take both corners (`rst_n` 6 ps) | `mend-signoff-2` | met |
| Tile utilization | both area checks at 62% and one point | 62.85% at sign-off, sized netlist 62.9% | `mend-signoff-2` | met |
| Top cells | at most 25,000 | 22,364 placed | `drivers-signoff-1` | met |
| SLVT share | at most 25% at each level | tile 4.6% in synthesis, top 11.0% at global route | `mend-signoff-2`, `drivers-signoff-1` | met |
| Skew, clock slew | 80 ps in a tile, 100 ps across; 60 ps | tile 11.9 ps, top 23.7 ps; 29.4 and 31.0 ps | `drivers-signoff-1` | met |
| Unit power, virus | at most 44.9 mW (goal); at most release 5.0's 45.593 mW for the mended design | 45.521 mW (tiles 4.727 mW each, top's own 7.707 mW) | `drivers-signoff-1` | goal open, pending; under release 5.0 by 0.072 mW |
| Unit power, sustained | at most 30.7 mW | 30.487 mW | `drivers-signoff-1` | met |
| Static drop at virus power; at 1.25 times | tile 0.8%, top 1.6%; 3% in every tile instance and rail | 0.52%, 1.13%; 1.38% (`u_tile_2` and `u_tile_6`, VSS) | `drivers-signoff-1` | SIGNOFF PASS, met |
| Sign-off | SIGNOFF PASS of both configurations with the release bars | tile PASS; unit OPEN with `--record`, FAIL with the release bars (29 passed), on the virus power goal alone | `drivers-signoff-1`, `mend-signoff-2` | open, pending |

The trial change in metal passes on both levels of these layouts
(`metal-trial-7`: frozen, equivalence, placement, routing, DRC, LVS and flat
timing; no untouched net moved). The spare reach, measured again
(`spare-reach-4`), serves every top class and more of the tile's staging
logic than release 5.0 (239 of 1,108 endpoints within 20 um), but leaves 30
of the tile's 234 control endpoints and one compaction endpoint without a
gate at 20 um, since the mended tile's worst path (+43.6 ps) is now in its
control logic. Not run again on these layouts: the
narrow trial's slew spread (`narrow-trial-1`), the wide outline (which
leaves the crossing drivers off). The power account of the top ran on the power
check of `crossing-drivers-1`; the tile's is that of `mend-power-1`.

## The probe arbiter's service rule

The probe arbiter gives each read pair to the first requesting searcher
after the one last served, so a searcher whose request stays high waits
behind at most 6 pairs to others, counted from the later of the request's
rise and the end of a core reset (`doc/plan.rst`, "Top"). The interface
leaves the order of service free, so the locked bench does not hold the
searchers to it, and sign-off's mutant check counts the unit's control
mutants 96 and 109, which both act on the arbiter's pointer, as survivors
of the bench. `make arbiter-proof` proves the rule on the arbiter's RTL by
k-induction, with every input and the start state free, and `make
arbiter-proof-selftest` shows the proof and the rule failing on both
mutants and on a pick that takes the searcher last served. Both run in CI
and in `make signoff`, and CI passed 14 of 14 checks with them on a clean
clone of 95803ed (`ci-13`, 1,045 s). 

The proof runs on z3 and its bounded runs and cover on Yices. `make
solver-crosscheck` ran every proof under `formal/` (this one, the job cycle
counter, the `IGNORED` flag and the three survivor proofs), each script in
both its modes, once on Yices 2.7.0 and once on z3 4.13.3 from a clean clone
of e50e37b, and all 25 tasks gave the same verdict at the same step
(`solver-crosscheck-1`). With the frontier proof and the counter's second
broken copy, all 30 tasks agree (`solver-crosscheck-2`, whose summary now
reads an event at step 0 and skips induction traces). An earlier note that the installed Yices can pass a
false property on sums had no run behind it and is withdrawn; the arbiter
record keeps its figures and carries the correction. Each landing check
keeps its solver, and CI passed 14 of 14 on a clean clone of 80039fc
(`ci-14`, 1,359 s, every check slower than in `ci-13` with none changed, so
over the budget of about 20 minutes on that run).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Surviving control mutants 96 and 109 | a better test for each | the proof fails on both; the rule alone fails at step 14 of a 15-step trace from reset on each; sign-off still counts both as survivors of the bench | `arbiter-proof-1` at 95803ed | caught by the proof |
| Service rule | at most `SEARCHERS - 1` pairs to others while a searcher waits | proved, induction closed at its second step (45 s on z3) | `arbiter-proof-1` at 95803ed | met |
| Bound reached and tight | a cover of depth 13 or more; the bound one lower fails | every searcher waits behind 6 pairs at step 12; the bound of 5 fails at step 12 | `arbiter-proof-1` at 95803ed | met |
| Solvers agree | every prove task under `formal/` on Yices and on z3, a replayed trace deciding a disagreement | 30 of 30 tasks with the frontier proof and the counter's second broken copy give the same verdict at the same step; none to replay; a later run under load timed out on z3's repeat proof | `solver-crosscheck-1` at e50e37b, `solver-crosscheck-2` | met, weak under load |

## Release 5.1, the virus power goal (not made)

The narrow unit's locked limits gained a goal on `power_mw`: at most
44.9 mW under the virus, the tiles at their own runs' power. Release 5.0
was signed off before that goal, and sign-off of its layouts now fails the
goal at 45.593 mW, so `signoff/pending` lists it as
`vix_unit_narrow_1000:goals:power_mw` with its figure and cause. The whole
sign-off of release 5.0's unit ended SIGNOFF OPEN, with 29 checks passed
and the goal the one item open (`goal-open-1`), so `SIGNOFF_FLAGS=--release`
fails on it. The head's mended layouts draw more (above).

Release 5.1 was to bring the unit within 44.9 mW, aimed at 44.8 mW, and
was to go on only if a trial of the tile first took at least 0.08 mW from
each tile, since the top's own levers are worth about 0.17 mW and the
crossings' length is fixed by the outline and both pin plans. It did not,
and no release was made.

* The account (`virus-power-account-1`, `make power-account`): the top's
  own 7.988 mW are 4.40 mW in the load data crossings, 3.03 mW of it their
  wires (14.0 fF a crossing); the tile's 4.7007 mW are 1.59 mW in
  registers (about 1.15 mW their clock pins), 1.67 mW in logic (1.10 mW
  the frontier step's), 0.53 mW in the clock tree, 0.48 mW in repair
  buffers and 0.15 mW in hold buffers. The store crossings reach `power_mw`
  only through the tiles' 30 fF context loads (0.94 mW where the extracted
  nets switch 0.49 mW). Coupling capacitance counts as plain load.
* The trial (`tile-power-trial-1`): a clock tree of BUFx4 and BUFx6f and
  sizing recovery after the repairs on the global routes and, by
  threshold, on the routed wires, each keeping the spare cost of its
  region, with the staging logic held. Best within the tile's limits:
  0.0750 mW a tile (setup +40.4 ps, hold +6.3 ps). The plan's spare costs
  by region saved 0.0776 mW but left the tile's hold at +4.9 ps, under its
  floor; a tree of BUFx4 alone overfilled the core. The sizing recovery
  stays in the flow, off in both parts.
* Findings 45 to 48 of the design review have their rows; 48 was not
  reached. The top's lever of finding 47 was laid out later on the head's
  mended design, with each port buffer sized for its own crossing
  (`crossing-drivers-1`): 0.300 mW from the top, the unit at 45.521 mW.

| Target | Specification | Best figure | Run | State |
|---|---|---|---|---|
| Unit virus power (sign-off's `power_mw`) | at most 44.9 mW | 45.521 mW (the head, with the load data crossing drivers); release 5.0 45.593 mW | `drivers-signoff-1`; `narrow-signoff-1`, `goal-open-1` | open, pending |
| Power a tile gives in the trial | at least 0.08 mW for the release to go on | 0.0750 mW within the tile's limits; 0.0776 mW with hold at +4.9 ps | `tile-power-trial-1` | missed, no release |
| Largest load on a tile output at SS | the context's 30 fF | `store_data` 35.2 fF on the narrow top; flat timing and the tile pin arrival check cover it | `virus-power-account-1` | listed |

## Release 5.0, the narrow outline

Release 5.0 lays out release 4.0's RTL and function at 1.000 ns in the slot
of the processor's second floorplan, at most 260 um wide, with the load and
store interfaces on its top and bottom edges as before. The outline is a
setting of the flow (`flow/outline/narrow.mk`, `flow/outline/wide.mk`), and
the part's file names its budgets, slew tables, spare plans, sign-off
configurations (`signoff/vix_tile_narrow_1000.toml`,
`signoff/vix_unit_narrow_1000.toml`) and hand-off tables. The plan's section
"Release 5.0" (`doc/plan.rst`) derives the outline and gives the
measurements behind every setting. `narrow-signoff-1` signed both levels off
whole with `--record`, and `release-9` is `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of 9c08815, which gave
SIGNOFF PASS at both levels in 41 minutes with the same layouts and
figures. CI passed 14 of 14 checks on it (`ci-11`, 953 s). At 61a7092,
`make OUTLINE=wide` built release 4.0's layouts byte for byte
(`wide-outline-1`); the head's mended RTL has not been laid out in the wide
outline.

* Outline first: a tile of 58.32 by 63.18 um, the widest on its grid for
  four in 260 um, and a spine of 164 rows, the most within release 4.0's
  area, give a die of 258.282 by 177.12 um (45,746.9 um2).
* Budgets before the tile's synthesis: a trial narrow top on a placeholder
  tile (release 4.0's timing views with the narrow outline and pins) set
  the tile's port budgets, slew tables, allowance and `rst_n` bounds at
  least 5 ps over its measurements, and they were then held
  (`narrow-trial-1`). Four of release 4.0's five budgets failed on it.
* The top holds every cell between a lane pin and a tile pin out of its
  repairs, since its first layout slowed the port buffers past the store
  outputs' budget, and a trunk buffer under the clock pin drives the 67 um
  wire to the root, which the port's driver left at a 73.7 ps edge.
* The hold margins were derived again on the narrow layouts, and both
  levels keep every class floor.

| Target | Specification | Measured, release 5.0 (narrow, 1.000 ns) | Run | State |
|---|---|---|---|---|
| Unit die | at most 260 um wide, at most 45,788 um2 | 258.282 by 177.12 um, 45,746.9 um2 | `narrow-signoff-1` | SIGNOFF PASS |
| Tile die, utilization | at most 3,700 um2; both area checks at 62% | 3,684.7 um2; 62.51% with spares (61.94% without), sized netlist 62.5% | `narrow-signoff-1` | SIGNOFF PASS, met |
| Function | release 4.0's | RTL locked as ead2584; locked bench passes in both simulators at 1.0 ns, four-state 3 of 3 on the routed netlists | `narrow-signoff-1` | met |
| Mutants, coverage | the unit's bars | tile 29 of 30 (survivor 24) and 20 of 20, 100% of lines and branches; unit 30 of 30 and 15 of 20, 99.6% of lines and branches; sign-off still counts the unit's 96 and 109 as survivors of the bench, and the arbiter proof catches both (`arbiter-proof-1`, 95803ed); 102, 105 and 108 are proved by `make mutant-proofs` | `narrow-signoff-1` | met |
| Tile's own setup, inputs charged, both modes | at least +25 ps | +33.1 ps | `narrow-signoff-1` | SIGNOFF PASS |
| Top's own and flat setup on the top's paths, both modes | at least +25 ps | +86.0 ps own; flat +85.9 ps top to top, +49.7 ps into the tiles | `narrow-signoff-1` | SIGNOFF PASS |
| Flat setup in every tile instance | closed | +54.2 ps | `narrow-signoff-1` | met |
| Tile's own hold, both modes | at least +5 ps | +5.5 ps | `narrow-signoff-1` | SIGNOFF PASS |
| Flat FF hold: tile instances, top's scan hops; top's functional paths | at least +5 ps; at least +10 ps | +5.5 ps, +11.8 ps; +11.8 ps | `narrow-signoff-1` | met |
| Top's own hold, both modes | at least +5 ps | +9.6 ps | `narrow-signoff-1` | SIGNOFF PASS |
| Tile pin budgets | every group within its budget on the routed top | load valid 601.4 of 620 ps, load data 633.9 of 670, `store_ready` 591.4 of 615, ready outputs 582.9 of 605, store outputs 569.9 of 600; slews within both tables | `narrow-signoff-1` | met |
| Top placed cells; hold buffers at global route | at most 25,000; at most 1,400, by class | 21,720 placed (22,607 routed); 184: 137 probe, 20 scan hops, 14 `scan_in`, 13 register port | `narrow-signoff-1` | met |
| SLVT share | at most 25% at each level | tile 5.7% routed (8.3% placed), top 6.8% | `narrow-signoff-1` | met |
| Skew, clock slew | 80 ps in a tile, 100 ps across; 60 ps | 24.5 ps, 34.4 ps (flat, SS); 43.7 ps | `narrow-signoff-1` | met |
| Unit power, sustained; virus | at most 30.7 mW; at most 44.9 mW (a goal of the limits since) | 29.891 mW; 45.593 mW | `narrow-signoff-1`, `narrow-power-1`, `virus-power-account-1` | met; virus open, pending |
| Static drop at virus power; at 1.25 times | tile 0.8%, top 1.6%; 3% in every tile instance and rail | 0.41%, 1.10%; 1.24% (`u_tile_6`, VSS) | `narrow-signoff-1` | SIGNOFF PASS, met |
| Throughput, latency | 64 positions a cycle at width 8; within 8 cycles | 64 (42.78 over the sustained job); 3 | `narrow-signoff-1` | met |
| Scan, four-state | chains within 2,500 flops, flushed; no control output unknown after reset | 35 chains, flushed; 3 of 3 | `narrow-signoff-1` | met |
| Spares | 17 and 58 clusters planned again at release 2.1's reach bounds, free at every stage; spare reach; a trial change in metal on both levels | 153 and 928 spare cells free at every stage, reach 9.72 and 18.14 um in the tile, 9.59 and 17.52 um in the top; a gate within 20 um serves every class but the tile's staging (158 of 1,108 endpoints; 721 at 10 um); the trial passes frozen, equivalence, placement, routing, DRC, LVS and flat timing on both levels | `narrow-signoff-1`, `spare-reach-3`, `metal-trial-5` | met; staging reach weak |
| Sign-off | SIGNOFF PASS of `vix_tile_narrow_1000` and `vix_unit_narrow_1000` | PASS at both | `narrow-signoff-1`, `release-9` | met |

Open: the unit's virus power is 45.593 mW against 44.9 mW
(`signoff/pending`, `narrow-power-1`; release 5.1 above). The input port buffers drive
crossings 63 um long through M7 pin fields about 80% full, whose switching
power rose by 0.9 mW where the plan assumed 0.6 mW, and the repair's
buffers on those crossings add 0.5 mW. Keeping the repair off them drew
45.287 mW but broke the slew tables that the tile's budgets were fixed on,
and a tile clock tree with larger leaves drew more, so three attempts
missed.

Weak or not run: the tile's hold is thin, +5.5 ps on its scan hops over a
+5 ps floor. A spare gate 20 um from the tile's staging logic serves 158 of
its 1,108 endpoints (`spare-reach-3`). The narrow hold margins rest on one layout of each level. The
load valid budget keeps 18.6 ps over the routed top and `store_ready`
23.6 ps, but the top's global route estimate of the crossings' slews
spreads by up to 15 ps between layouts (`narrow-trial-1`). Release 4.0's open `rst_n`
split does not carry over: the narrow tile's bounds, 485 and 9,485 ps, come
from the trial's 510.0 ps and the tile meets them. The narrow part's
abstracts are new, so no earlier release's abstract is compared with them.
The store data outputs carry up to 35.2 fF on the narrow top at SS, over
the 30 fF with which the tile's own sign-off and repair load them; flat
timing in every tile instance and `make check-tile-pin-arrivals` time them
at their real load, and the tile's power counts them at 30 fF
(`virus-power-account-1`).

## Release 4.0, the 1 GHz grade

Release 4.0 closes release 3.0's function at 1.000 ns on the same die, pins
and grid, with both levels synthesized and laid out anew and every mask of
both changed. The grade's file is `constraints/grade_1000.tcl`, its
sign-off configurations `signoff/vix_tile_1000.toml` and
`signoff/vix_unit_1000.toml`, and the plan's section "Release 4.0"
(`doc/plan.rst`) gives the measurements behind every setting.
`grade-signoff-1000-3` signed both levels off whole with `--record`, and
`release-8` is `make signoff SIGNOFF_FLAGS=--release` from a clean checkout
of ead2584, which gave SIGNOFF PASS at both levels in 43 minutes with the
same layouts and figures. CI passed 14 of 14 checks on its records
(`ci-9`).

* Measured first: release 3.0's layouts timed at 1.0 ns missed by up to
  68 ps in the tile and 8 ps in the top, and release 3.0's RTL laid out anew
  at 1.0 ns came within reach of timing but overfilled the tile (63.03%
  against 63.0%; `grade-1000-measure-1`).
* One RTL change: the staging buffer forms its next `ready_q` for both
  outcomes of the beat and lets `load_valid` select last, +58 ps on the
  credit loop for 5.6 um2, proved equal to release 3.0's RTL (`make
  rtl-equivalence`). No stage was added; the forms tried elsewhere were
  not needed at 1.0 ns and were left out for their area.
* The tile's port budgets and slew allowance are derived again from the
  measured top (`tile-budgets-1000-1`), and the new top is held to them by
  its repair limits, the slew checks at global route and routed, and `make
  check-tile-pin-arrivals`.
* The tile's repair loads its outputs as sign-off does and repairs setup to
  20 ps (`grade-1000-tile-1`), and its hold is repaired by path class with
  a threshold check that takes back a faster cell where hold does not cover
  it (`tile-hold-1`). The tile's area ledger is in the plan.

| Target | Specification | Measured, release 4.0 (1.000 ns) | Run | State |
|---|---|---|---|---|
| Function | release 3.0's | locked bench 12 of 12 runs in both simulators at 1.0 ns, reset spread 72 of 72, four-state 3 of 3 on the routed netlists; staging buffer proved equal to release 3.0's | `grade-signoff-1000-3` | met |
| Mutants, coverage | the unit's bars | tile 29 of 30 (survivor 24, caught by the RTL equivalence) and 20 of 20, 100% of lines and branches; unit 30 of 30 and 15 of 20 (survivors 96, 102, 105, 108, 109; the same 96 and 109 as release 5.0's draw, which sign-off still counts and the arbiter proof catches, `arbiter-proof-1`), 99.6% and 99.6% | `grade-signoff-1000-3` | met |
| Tile's own setup, inputs charged, both modes | at least +25 ps | +39.6 ps | `grade-signoff-1000-3` | SIGNOFF PASS |
| Top's own and flat setup, both modes | at least +25 ps | +70.8 ps own, +65.4 ps on the top's paths flat | `grade-signoff-1000-3` | SIGNOFF PASS |
| Flat setup in every tile instance | closed | +62.2 ps | `grade-signoff-1000-3` | met |
| Tile's own hold, both modes | at least +5 ps | +5.3 ps | `grade-signoff-1000-3` | SIGNOFF PASS |
| Flat FF hold: tile instances, top's scan hops; top's functional paths | at least +5 ps; at least +10 ps | +6.2 ps, +10.4 ps; +11.7 ps | `grade-signoff-1000-3` | met |
| Top's own hold, both modes | at least +5 ps | +10.2 ps | `grade-signoff-1000-3` | SIGNOFF PASS |
| Tile area | both checks pass; ledger | 62.76% with spares (62.51 to 62.77% at global route over the runs); sized netlist 62.9% | `grade-signoff-1000-3`, `tile-hold-1` | met |
| Top placed cells; hold buffers at global route | at most 25,000; at most 1,400, by class | 21,879 placed (22,946 routed); 172: 100 probe, 45 scan hops, 12 `scan_in`, 10 register port, 3 registers, 2 store outputs | `grade-signoff-1000-3` | met |
| SLVT share | at most 25% at each level | tile 7.2%, top 10.5% | `grade-signoff-1000-3` | met |
| Skew, clock slew | 80 ps in a tile, 100 ps across; 60 ps | 10.4 ps, 45.8 ps (flat); 32.2 ps | `grade-signoff-1000-3` | met |
| Unit power, sustained; virus | at most 30.7 mW; at most 44.9 mW | 29.629 mW; 43.982 mW | `grade-signoff-1000-3` | met |
| Static drop at virus power; at 1.25 times | tile 0.8%, top 1.6%; 3% in every tile instance and rail | 0.562%, 1.073%; 1.822% (`u_tile_4`, VSS) | `grade-signoff-1000-3` | SIGNOFF PASS, met |
| Throughput, latency | 64 positions a cycle at width 8; within 8 cycles | 64 (42.78 over the sustained job); 3 | `grade-signoff-1000-3` | met |
| Outline and pins | both abstracts equal release 1.0's | equal | `grade-signoff-1000-3` | met |
| Scan, four-state | chains within 2,500 flops, flushed; no control output unknown after reset | 35 chains, 580 to 1,547 flops, flushed; 3 of 3 | `grade-signoff-1000-3` | met |
| Spares | 17 and 58 clusters at the plans' points, free, checked at every stage; spare reach; a trial change in metal on both levels | 153 and 928 spare cells free at every stage; a gate within 20 um serves every class but the tile's staging (77 of 1,108 endpoints; 756 at 10 um); the trial passes frozen, equivalence, placement, routing, DRC, LVS and flat timing on both levels | `grade-signoff-1000-3`, `spare-reach-2`, `metal-trial-4` | met; staging reach weak |
| Sign-off | SIGNOFF PASS of `vix_tile_1000` and `vix_unit_1000` | PASS at both, with the release bars from a clean checkout | `grade-signoff-1000-3`, `release-8` | met |

Nothing is open in `signoff/pending`.

Weak or not run: the tile's hold is thin, +5.3 ps in its own sign-off over
a +5 ps floor, and its load data inputs' margin moved from 2.1 to 5.6 ps
over seven layouts, so a new layout can miss (`tile-hold-1`). The tile pin
budgets are met with 1.4 ps (load valid) and 4.3 ps (ready outputs) to
spare, and a change of the tile's budgets moves synthesis between builds
of up to 22.6 um2 more area. The unit's control survivors 96 and 109
change only the order in which the probe arbiter serves its searchers and
had no test or proof at this release; the arbiter proof of the head after
release 5.0 catches both (`arbiter-proof-1`). A spare gate 20 um from the
tile's staging logic serves only 77 of its 1,108 endpoints at 1.0 ns
(`spare-reach-2`). The tile's `rst_n` bounds (600 and 9,600 ps) are the
900 MHz derivation's: the 1.0 ns top takes 448 ps to the farthest tile pin,
which gives 550 and 9,550 ps, and two trials with those moved the tile's
synthesis and failed the store outputs' arrival check by 0.1 ps or left
the load data inputs at +10.9 ps, so that split stays open
(`tile-reset-bound-1`). The top's hold margins were
derived again at 1.0 ns on one layout and not changed, since every class
kept its floor; the load and `store_ready` inputs read 1.9 and 1.3 ps over
their margins there. Release 3.0's weaknesses on the register block's
equivalence report, the bench's flag self-test and `CYCLES` still hold.

## Release 3.0, a new top with the flag in its RTL

Release 3.0 makes `STATUS` bit 3, `IGNORED`, ordinary logic in the register
block (`ignored_q`, held true), with the function of release 2.2, and lays
the top out again on release 2.1's tile, which make rebuilds from its RTL and
checks against release 2.1's digest. The floorplan, grid, pins and spare
plan are release 2.1's. The top's placement, clock tree, scan order, repair,
routing and fill are new, and every mask of the top changes.

The top's hold repair is planned at its cause (`doc/plan.rst`). The repair
stages read a copy of the constraints that counts each `clk` port budget
from the earlier or the later of two references, the mean arrival over the
whole unit as flat timing counts it and the top's own as sign-off counts it.
Each path class gets the hold margin of its floor plus its measured change
from global route to the view that judges it (`flow/unit/hold_margins.tsv`),
and the scan chains are ordered by clock-tree leaf after the tree. The
repair holds every tile pin group to release 2.1's slew, and the leaf clock
clusters hold 30 registers, which saves 0.04 mW of clock power.

`unit-repair-1` built the top nine times to reach this layout (I), and
`release3-signoff-1` signed both levels off whole with `--record`.
`release-7` is `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of 1bb8170, which gave SIGNOFF PASS at both levels in 41 minutes
with the same layouts and figures.

| Target | Specification | Measured, release 3.0 | Run | State |
|---|---|---|---|---|
| Function | release 2.2's, `IGNORED` in RTL | locked bench 12 of 12 runs in both simulators, reset spread 72 of 72, four-state 4 of 4; the flag's proof; equivalence with release 2.2's block, the flag paired inverted | `bench-5`, `register-equivalence-1`, `release3-signoff-1` | met |
| Mutants, coverage | the unit's bars | 30 of 30, 16 of 20 (survivors 96, 103, 107, 109 as before); 99.6% of lines, 99.5% of branches | `release3-signoff-1` | met |
| Placed cells, top | at most 24,000 | 22,146 (release 2.1: 26,516) | `unit-repair-1`, `release3-signoff-1` | met |
| Hold buffers at global route | at most 1,400, by class | 262: 160 probe inputs, 43 tiles to registers, 36 scan hops, 11 `scan_in`, 8 register port, 4 `scan_en` (release 2.1: 4,488) | `unit-repair-1` | met |
| Unit sustained power | at most 26.60 mW | 26.585 mW (release 2.1: 26.704) | `release3-signoff-1` | met |
| Flat hold at FF, top's functional paths | at least +10 ps | +14.1 ps (register port inputs; release 2.1: +3.6) | `unit-repair-1` | met |
| Flat hold at FF, scan hops; tiles' own | at least +5 ps; not below +7.5 ps | +11.5 ps; +7.5 ps | `unit-repair-1` | met |
| Top's own hold, both modes | at least +5 ps | +10.7 ps (release 2.1: +15.2) | `release3-signoff-1` | SIGNOFF PASS |
| Top's own and flat setup, both modes | at least +40 ps | +104.7 ps own, +102.6 ps flat on the top's paths (release 2.1: +53.1, +41.9) | `release3-signoff-1`, `unit-repair-1` | SIGNOFF PASS |
| Tile pin slews | no group worse than release 2.1's | every group under release 2.1's, at global route and routed | `release3-signoff-1` | met |
| Tile sign-off on the new charges | setup at least +25 ps | +48.1 ps (release 2.1: +44.1) | `release3-signoff-1` | SIGNOFF PASS |
| Skew, clock slew | within 80 ps in a tile and 100 ps across the unit; 60 ps | 12.6 ps, 57.7 ps (flat, SS); 49.8 ps | `release3-signoff-1` | met |
| SLVT share | at most 25% | top 7.9%, tile 3.0% | `unit-repair-1` | met |
| Outline and pins | release 1.0's | LEF equal | `release3-signoff-1` | met |
| Scan, four-state | 35 chains flushed, no control output unknown after reset | flush passes on the ordered chains; 3 of 3 on the netlists | `release3-signoff-1` | met |
| Virus power | as measured | 38.870 mW (release 2.1: 38.933) | `release3-signoff-1` | met |
| IR drop | top 1.6% at virus power; 3% at 1.25 times in every tile instance | 0.920% (VSS); 1.419% (`u_tile_4`, VSS) | `release3-signoff-1` | SIGNOFF PASS, met |
| Throughput, latency | 64 positions a cycle at peak, 3 cycles to a match | 64, 3; 43.7 positions a cycle over the sustained job | `release3-signoff-1` | met |
| Spares | 58 clusters at the plan's points, all free, checked at every stage; a trial change in metal | 928 free; the trial passes frozen, equivalence, DRC, LVS and flat timing | `release3-signoff-1`, `metal-trial-3` | met |
| Sign-off | SIGNOFF PASS of `vix_tile_900` and `vix_unit_900` | PASS at both, with the release bars | `release3-signoff-1`, `release-7` | met |

Nothing is open in `signoff/pending`. Release 2.2's open item, the endpoint
comparison of its change in metal, stays with release 2.2 below.

Weak or not run: the port classes' margins rest on one layout of the new
flow and the trial of `unit-hold-margin-1`, and a second derivation from
the release flow's own table (layout G) read +9.5 ps of flat hold on the
top's paths and saved no power, so they were not taken from it. The sustained power meets its target by 0.015 mW. The
register block's equivalence report names 64 of its 115 register pairs,
and the bench lost its self-test with bad flag blocks, which the flag's
proof, the equivalence self-test and the flag's mutants now cover. The trial
change in metal covers functional mode in equivalence, and `make
spare-reach` was not run again. Release 2.1's limitations on the tile hold
(`doc/release_notes.rst`).

## Release 2.2, a dropped-start flag in metal alone

Release 2.2 builds from commit 9731733, which holds the patches, stages and
tables named below. They left the head's build with release 3.0.

Release 2.2 adds `STATUS` bit 3, `IGNORED`, which records a start that was
written while a job was busy and so was acknowledged and ignored
(`doc/interface.rst`). It is made as ECO 2, in the metal and via layers
alone, on release 2.1's routed top with 13 of its spare cells: a
`reg_clk` spare flop in cluster `c11` holds the flag inverted, the gates of
`c11` and `c09` give its next state, two spare buffers carry it 136 um along
the register block, and `c40` ORs it into the input of `csr_rdata_q[3]`,
keeping the old read multiplexer. No cell is added, removed, moved or
resized, and the tile and its eight instances are release 2.1's.

The RTL, bench and directed run are patches in `eco/`, which make applies to
a copy, so make still builds release 2.1 from the locked sources.
`eco/README.rst` gives the stages, `eco/eco2_map.tsv` the spare pins and the
base nets that they tap, `eco/eco2_nets.txt` the 27 changed nets, and
`doc/design_review.rst` findings 28 to 32 and what covers each. The change
needs new masks for M1 to M6 and V1 to V5 only
(`doc/handoff/vix_unit_layers_eco2.tsv`).

`eco2-layout-1` made the change, `eco2-signoff-1` signed it off whole with
`--record`, and `eco2-checks-1` and `make eco2-checks` measured release
2.1's other targets on the changed top. `release-6` is `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of 9731733, which gave SIGNOFF
PASS at all three configurations and the same figures.

| Target | Specification | Measured, release 2.2 | Run | State |
|---|---|---|---|---|
| Function | `STATUS` bit 3 set by every start acknowledged while BUSY reads 1, cleared by an accepted start and both resets | patched bench with the flag checked on every `STATUS` read, 12 of 12 runs; the flag's k-induction proof; the bench failing on two bad flags | `eco2-bench-1`, `eco2-flag-proof-1`, `eco2-signoff-1` | met |
| Change in metal | 0 cells added, removed, moved or resized; rerouted nets exactly the change's list; no clock net moved | 0, 0, 0, 0; 27 nets, the list's length; no other net moved | `eco2-layout-1`, `eco2-signoff-1` | SIGNOFF PASS |
| New paths | hold of at least 10 ps at FF, setup at SS, the OR term within the 1,111 ps read bound | lowest new hold +45.4 ps; `csr_rdata_q[3]` +459.8 ps of setup (release 2.1: +522.9) | `eco2-layout-1`, `eco2-signoff-1` | met |
| Existing endpoints | none moves by more than 1 ps | 96 (func) and 101 (shift) endpoints that no changed net reaches move by 1.0 to 6.4 ps, and 9 (func) and 35 (shift) of the 44 that a tapped net reaches by more | `eco2-layout-1` | open |
| Setup and hold, top | closed in func and shift, SS and FF | +53.1 ps, +15.4 ps (release 2.1: +53.1, +15.2) | `eco2-signoff-1` | SIGNOFF PASS |
| Setup and hold, flat | release 2.1's +41.9 ps (SS) and +3.6 ps (FF) over all paths do not fall | +41.9 ps, +3.6 ps | `eco2-layout-1` | met |
| Skew, clock slew | as release 2.1 | 12.6 ps, 53.9 ps; 51.9 ps | `eco2-checks-1` | met |
| SLVT share | at most 25% | top 6.1%, tile 3.0% (unchanged) | `eco2-layout-1` | met |
| Outline and pins | release 1.0's | equal (4,505 items) | `eco2-signoff-1` | met |
| Scan, four-state | a flush through all 35 chains, no control output unknown after reset | flush passes; 3 of 3 with the patched bench | `eco2-checks-1` | met |
| Power | virus and sustained | 38.933 mW, 26.704 mW | `eco2-signoff-1`, `eco2-checks-1` | met |
| IR drop | top 1.6% at virus power; 3% at 1.25 times in every tile instance | 0.899% (VDD); 1.422% (`u_tile_4`, VSS) | `eco2-signoff-1`, `eco2-checks-1` | SIGNOFF PASS, met |
| Base layers | match release 2.1's digest | all 836 rows; no base layer of the stream differs | `eco2-checks-1`, `eco2-signoff-1` | met |
| Mutants, coverage | the unit's bars | 30 of 30, 16 of 20; 99.6% of lines, 99.5% of branches | `eco2-signoff-1` | met |
| Sign-off | SIGNOFF PASS of `vix_tile_900`, `vix_unit_900` and `vix_unit_900_eco2` | PASS at all three, with the release bars | `eco2-signoff-1`, `release-6` | met |

One item is open and listed in `signoff/pending`: the endpoint comparison.
Every net that a spare pin taps is routed again whole, so its old neighbours
lose their coupling, and the new wires add some on M2 and M3 beside the
pins. Keep-outs beside held wires, tried in four routes, cut the endpoints
that move by more than 1 ps from 422 to 79 on the first mapping, and to 96
on the final one with its two buffers, but not to none. The worst hold move,
-2.3 ps at `csr_rdata[22]`, leaves +199.1 ps.

## Release 2.1, spare cells for changes in metal

Release 2.1 is release 2.0 with spare cells in both levels, so that a later
fix can be made in the metal and via layers alone. The function, RTL,
testbench, grade, die, pins, pin order and grid are release 2.0's. The tile
holds 17 clusters (NAND2, NOR2, INV, BUF, AOI22, OAI22, XOR2 or XNOR2, a
TIELO and one scan flop each, SLVT gates over the frontier and match logic),
and the top 58 with two flops each, 12 of them on `reg_clk` over the
register block. A stage after global placement places them at the points of
`flow/tile/spare_plan.tsv` and `flow/unit/spare_plan.tsv`, and the spare
check runs on every later checkpoint. `doc/plan.rst` derives the spacing
from the measured slack of the tight paths and the measured cost of a spare
gate (`spare-reach-1`), and `doc/design_review.rst` lists findings 23 to 27
and what covers each. The spare tables and base-layer digests of both levels
are in `doc/handoff/`, and `eco/README.rst` gives the stages of a change in
metal, which a trial ran on both levels (`metal-trial-1`, `metal-trial-2`).

Each figure names its run. `grade-signoff-3` is the whole sign-off of both
levels with `--record` on the layouts that 47b0acf builds, and `release-5` is
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of 47b0acf,
which gave SIGNOFF PASS at both levels, the same figures and layouts that
match the committed base digests.

| Target | Specification | Measured, release 2.1 | Run | State |
|---|---|---|---|---|
| Clock | `clk` 1.111 ns in func, `reg_clk` 5 ns, shift 10 ns | as specified | `grade-signoff-3` | met |
| Setup and hold, tile | closed in func and shift, SS and FF, with at least 25 ps of setup | +44.1 ps, +7.4 ps with the measured input slews charged (release 2.0: +32.9, +8.4) | `grade-signoff-3` | SIGNOFF PASS |
| Setup and hold, top | closed in func and shift, SS and FF | +53.1 ps, +15.2 ps | `grade-signoff-3` | SIGNOFF PASS |
| Setup and hold, flat | closed in every tile instance, both modes, SS and FF | +55.3 ps (SS) and +7.5 ps (FF) in each of the eight instances (release 2.0: +38.8, +8.7); +41.9 ps and +3.6 ps over all paths, the latter at the top's probe inputs | `grade-signoff-3` | met |
| Spare cells, tile | at most 0.6% of the core, utilization within 62% plus one point | 17 clusters, 19.6 um2 (0.58%), 62.3% with them and 61.7% without | `grade-signoff-3` | met |
| Spare reach, tile | 10 um over the frontier, match and compaction logic, 20 um elsewhere | 9.83 um and 17.12 um from any row site to a whole cluster | `grade-signoff-3` | met |
| Spare cells, top | about 20 um along the spine, about 10 um over the control region | 58 clusters, 128.5 um2 (3.7% of the top's cells), 9.10 um over the control region and 17.74 um along the spine; 24 `reg_clk` flops in pairs | `grade-signoff-3` | met |
| Base digests | a change in metal starts from the base on the masks | both levels' digests committed; rebuilds from the RTL matched every row | `base-rebuild-1`, `release-5` | met |
| Change in metal | a spare put in series in metal alone, only the changed nets rerouted | 3 nets rerouted at each level, no other net and no clock net moved, frozen base layers, equivalence and flat timing passed | `metal-trial-2` | met |
| SLVT share | at most 25% of cells at each level | tile 3.0%, top 6.1% | `grade-signoff-3` | met |
| Outline and pins | release 1.0's | both abstracts equal release 1.0's (637 and 4,505 items) | `grade-signoff-3` | met |
| Skew | 80 ps in a tile, 100 ps across the unit | 12.6 ps, 53.8 ps (flat, SS) | `grade-signoff-3` | met |
| Clock slew | 60 ps at every tree pin, every corner and mode | 51.9 ps worst (flat, SS) | `grade-signoff-3` | met |
| Scan | chains within 2,500 flops, a flush through each | tile chains of 290 and 291, top `clk` chains of 1,546 and 1,547 and the `reg_clk` chain of 138, all shift | `grade-signoff-3` | met |
| Four-state after each reset | no control output unknown | RTL and routed netlists pass | `grade-signoff-3` | met |
| Static IR drop | tile 0.8%, top 1.6% at virus power | 0.344% (VSS), 0.899% (VDD) | `grade-signoff-3` | SIGNOFF PASS |
| IR drop, both levels | 3% at 1.25 times virus power in every tile instance and rail | 1.422% worst (`u_tile_4`, VSS) | `grade-signoff-3` | met |
| Power | virus and sustained at 900 MHz | virus: tile 4.150 mW, unit 38.93 mW; sustained: tile 2.820 mW, unit 26.70 mW | `grade-signoff-3` | met |
| Throughput, latency | 64 positions/cycle, within 8 cycles | 64.00 (43.71 over the whole sustained job), 3 | `grade-signoff-3` | met |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | tile 30 of 30 and 20 of 20, 100%; unit 30 of 30 and 16 of 20, 99.6% of lines, 99.5% of branches | `grade-signoff-3` | met |
| Sign-off | SIGNOFF PASS of `vix_tile_900` and `vix_unit_900` | PASS at both, with the release bars | `grade-signoff-3`, `release-5` | met |

Nothing was open at release 2.1, and `signoff/pending` was empty. The weakest margins are hold
at FF: +7.4 ps in the tile's sign-off, +7.5 ps inside each tile flat and
+3.6 ps at the top's probe inputs flat, all thinner than release 2.0's. The
worst frontier endpoints and the staging ready registers cannot pay for an
added gate at any spacing that the tile's spare area allows.
`doc/release_notes.rst` lists these and release 2.0's remaining limitations.

## Release 2.0, the 900 MHz grade

`constraints/grade_900.tcl` holds the grade's period, the bounds of one core
period and the tile's port budgets, and every SDC, stage stamp and bench run
takes them from there. `doc/plan.rst` derives the budgets from the top's
measured delays, and `doc/design_review.rst` lists the review's findings 17 to
22 and what covers each. The tile keeps release 1.0's outline, fixed in its
settings, and synthesis of both levels aims at 80% of the period.

The bench's clocks now wait for the run's period and `reg_clk` phase, `clk`
runs in whole-picosecond phases (555 ps high and 556 ps low at 1.111 ns), and
every run faults on a `clk` edge that the bench's own edge arithmetic does not
give (`bench-4`). Before that change the first candidate's bench expected
`CYCLES` one low in a few runs at 1.111 ns and ran `clk` at 1.112 ns. The
tile's sign-off now also charges each input group the setup slack that the
unit's measured input slews cost it (`tile-context-2`, `tile-context-3`),
since sign-off cannot take an input transition beside the driving cell that
it requires.

Each figure names its run. `grade-signoff-2` is the whole sign-off of both
levels with `--record` on the layouts that d1da0b7 builds, and `release-4` is
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of d1da0b7.
The layouts are those of the first candidate, since nothing that builds them
changed; `grade-signoff-1` and `release-3` measured them first.

| Target | Specification | Measured, release 2.0 | Run | State |
|---|---|---|---|---|
| Clock | `clk` 1.111 ns in func, `reg_clk` 5 ns, shift 10 ns | as specified, with bounds of 1,111 ps on both crossings and `rst_n`; the bench runs `clk` at exactly 1,111 ps | `grade-signoff-2`, `bench-4` | met |
| Setup and hold, tile | closed in func and shift, SS and FF, with at least 25 ps of setup | +32.9 ps, +8.4 ps, with the input slews charged | `grade-signoff-2` | SIGNOFF PASS |
| Setup and hold, top | closed in func and shift, SS and FF | +59.8 ps, +15.6 ps | `grade-signoff-2` | SIGNOFF PASS |
| Setup and hold, flat | closed in every tile instance, both modes, SS and FF | +38.8 ps (SS) and +8.7 ps (FF) in each of the eight instances | `release-4` | met |
| SLVT share | at most 25% of cells at each level | tile 3.3%, top 6.6% | `grade-signoff-1`, `grade-signoff-3` | met |
| Outline | tile 79.92 x 45.90 um, unit 344.682 x 132.840 um, 62% | unchanged; tile at 62.1% routed | `grade-signoff-2` | met |
| Pins | every pin in the place and order of release 1.0 | both levels' abstracts equal release 1.0's (637 and 4,505 items) | `release-4` | met |
| Skew | 80 ps in a tile, 100 ps across the unit | 22.3 ps, 55.7 ps (flat, SS) | `release-4` | met |
| Clock slew | 60 ps at every tree pin, every corner and mode | 49.1 ps worst (flat, SS) | `release-4` | met |
| Scan | chains within 2,500 flops, a flush through each | 8 tile chains of 288 and 289, 35 unit chains, all shift | `release-4` | met |
| Four-state after each reset | no control output unknown | RTL and routed netlists pass at 1.111 ns | `release-4` | met |
| Static IR drop | tile 0.8%, top 1.6% at virus power | 0.402% (VSS), 0.897% (VDD) | `grade-signoff-2` | SIGNOFF PASS |
| IR drop, both levels | 3% at 1.25 times virus power in every tile instance and rail | 1.489% worst (`u_tile_4`, VSS) | `release-4` | met |
| Power | virus and sustained at 900 MHz, both levels | virus: tile 4.157 mW, unit 38.48 mW; sustained: tile 2.780 mW, unit 26.05 mW | `release-4` | met |
| Throughput | 64 positions/cycle (57.6 billion a second) | 64.00; 43.71 over the whole sustained job (`CYCLES` 2,249) | `grade-signoff-2` | met |
| Match latency | within 8 cycles | 3 (virus run) | `grade-signoff-2` | met |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | tile 30 of 30 and 20 of 20, 100% of lines and branches; unit 30 of 30 and 16 of 20, 99.6% of lines, 99.5% of branches; the four survivors change no port value that the interface fixes, three of them proved | `grade-signoff-2`, `mutants-900-1` | met |
| Sign-off | SIGNOFF PASS of `vix_tile_900` and `vix_unit_900` | PASS at both, with the release bars | `grade-signoff-2`, `release-4` | met |

Nothing was open at release 2.0, and `signoff/pending` was empty. The weakest margins are hold
at FF, +8.4 ps in the tile's sign-off and +8.7 ps flat. The tile's input slews
are charged as delay, not taken as transitions, and four control mutants of
the unit survive, three of them proved to change no port value that the
interface fixes. `doc/release_notes.rst` lists these limitations.

## Release 1.1

Release 1.1 is release 1.0 with ECO 1. At its commit, d24cbaf, the RTL and
testbench change is a patch in `eco/` that make applies to a copy, so that
the released RTL and scripts still build release 1.0, and the layout change
is a scripted ECO in `eco/` on release 1.0's routed top: the counter's cells
taken from the synthesized patch, one OR term in each read data input, a clock leaf of their
own, three rounds of repair and incremental routing with every start cell
locked, and the release's own flat timing, clock, floorplan and scan checks on
the result. `doc/plan.rst` derives the ECO's cell budget, `doc/interface.rst`
specifies the register, and `doc/release_notes.rst` says how to build each
release and lists the known limitations.

Each figure below names its run. The ECO's figures are on the layout that
`make eco` builds at d24cbaf, and the sign-off figures are in
`runs/signoff.csv`. The counter is now part of `rtl/` and `tb/`, and
`eco/README.rst` says how a next ECO uses the same stages.

| Target | Specification | Measured, release 1.1 | Run | State |
|---|---|---|---|---|
| `CYCLES` | clk cycles from the start taken to DONE, exact in port events | checked in all 134 jobs that reach DONE, below 2^15 cycles; saturation, hold and step proved | `eco-bench-1`, `eco-formal-1` | met |
| Throughput | 64 positions/cycle | 64.00; 44.79 over the whole sustained job (`CYCLES` 2,195) | `eco-signoff-1` | met |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 30 of 30, 16 of 20; 99.6% of lines, 99.5% of branches | `eco-signoff-1` | met |
| Cells added | at most 299 (`doc/plan.rst`) | 226, with 0 removed, resized or moved; 684 nets rerouted | `eco-signoff-1` | met |
| Frozen | pins, pin order, outline, placement, clock tree of release 1.0 | unchanged but the listed clock leaf and 32 registers | `eco-signoff-1` | met |
| Setup and hold, top | closed in func and shift, SS and FF | +67.6 ps, +7.9 ps | `eco-signoff-1` | SIGNOFF PASS |
| Setup and hold, flat | closed across the hierarchy | +15.4 ps (SS), +5.4 ps (FF) | `eco-layout-1` | met |
| Skew | 80 ps in a tile, 100 ps across the unit | 10.3 ps, 39.2 ps (flat, SS) | `eco-layout-1` | met |
| Clock slew | 60 ps at every tree pin, every corner and mode | 52.7 ps worst (flat, SS) | `eco-layout-1` | met |
| SLVT share | at most 25% of cells | top 10.6% | `eco-layout-1` | met |
| Unit outline | 344.682 x 132.840 um | unchanged | `eco-signoff-1` | met |
| Scan | chains within 2,500 flops, shift through every chain | 35 chains, the top's 1,516, 1,485 and 114; all shift | `eco-layout-1` | met |
| Four-state after each reset | no control output unknown | core_reset, reg_reset and registers pass on the ECO's routed netlist | `eco-signoff-1` | met |
| Static IR drop, top | 1.6% at virus power | 0.806% (VDD) | `eco-signoff-1` | SIGNOFF PASS |
| IR drop, both levels | 3% at 1.25 times virus power in every tile instance | 1.454% worst instance (`u_tile_4`, VSS) | `eco-signoff-1` | met |
| Workload power | virus and sustained, from their activity | unit 34.51 mW (virus), 23.25 mW (sustained), each tile at 3.718 and 2.475 mW; 100% of pins annotated | `workload-power-4` | met |
| Sign-off | SIGNOFF PASS at every level | vix_unit_eco1 PASS (31 checks with the release bars); vix_tile and vix_unit PASS | `release-2`, `eco-signoff-1`, `tile-context-1` | met |

The tile's sign-off now also loads every tile output with 30 fF, as the unit
does (`tile-context-1`), which raised the tile's virus power to 3.718 mW and
the unit's to 34.44 mW in release 1.0's layouts. The flat setup figure rests
on a delay term of the router's timer that depends on the tile instance's name
(`flat-trace-1`).

## Release 1.0

The release holds the RTL, the testbench and reference model, the constraints
of both modes, the flow of both levels to GDS, the sign-off configurations and
the documents below. `make views` builds the hand-off views (GDS, LEF,
Liberty at SS, TT and FF, netlists, SPEF and SDC of each mode), and
`doc/release_notes.rst` says how to rebuild each one and lists the known
limitations. Every target in the table is closed. The weakest margins are
flat setup (+15.4 ps) and hold at FF (+5.7 ps flat, +8.1 ps in sign-off), and
the unit has about 126,000 placed cells without fill, far below the first
estimate of 226,000, because the tile is neither padded nor cut.

## Release 1.0 targets and results

Each figure names the run that made it; the records are in `runs/`, and the
sign-off figures are in `runs/signoff.csv`. Runs of `signoff-closure-1` are on
the layouts of commit cb8e660, which later commits left unchanged.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 8 x `MERGE_WIDTH` = 64 positions/cycle | 64.00 | bench `test=sustained` (`signoff-closure-1`) | met |
| `MERGE_WIDTH` | 6 to 8 | 8 | `synth-tile-1` | met |
| Match latency | at most 8 cycles | 3 in the virus run, 5 worst over all runs | `signoff-closure-1`, `bench-1` | met |
| Start to first load ready | lane k ready within 15 + 5k cycles of the last probe response | lane 7 at 48 cycles, bound 50 | `bench-2`, `signoff-closure-1` | met |
| Tile cells | about 26,000, ceiling 52,000 | 11,443 after synthesis, 13,257 placed | `signoff-closure-1` | under the estimate (`doc/plan.rst`) |
| Top cells | about 18,000, ceiling 36,000 | 13,697 after synthesis, 20,414 placed | `signoff-closure-1` | within the ceiling |
| Tile outline | 62% of a rectangle, at most 3,668.4 um2 | 79.92 x 45.90 um = 3,668.3 um2, 62.0% | `signoff-closure-1` | met |
| Unit outline | tiles in two rows, channels at most 10 um, at most 45,788.0 um2 | 344.682 x 132.840 um = 45,787.6 um2, channels 5.04 and 4.90 um | `signoff-closure-1`, `unit-floorplan-check-1` | met |
| Lane pins | on the edge facing the lane's tile, over the tile | all 4,272 over their tile | `unit-floorplan-check-1`, `signoff-closure-1` | met |
| Setup and hold, tile | closed in func and shift, SS and FF | +38.2 ps, +8.1 ps | `signoff-closure-1` | SIGNOFF PASS |
| Setup and hold, top | closed in func and shift, SS and FF | +67.6 ps, +8.1 ps | `signoff-closure-1` | SIGNOFF PASS |
| Setup and hold, flat | closed across the hierarchy | +15.4 ps (SS), +5.7 ps (FF) | `signoff-closure-1` | met |
| Skew | 80 ps in a tile, 100 ps across the unit | 10.3 ps, 35.2 ps (flat, SS) | `signoff-closure-1` | met |
| Clock slew | 60 ps at every tree pin, every corner and mode | 52.7 ps worst (top and flat, SS), 46.5 ps in the tile | `unit-clock-1`, `signoff-closure-1` | met |
| SLVT share | at most 25% of cells | tile 0.9%, top 10.6% | `signoff-closure-1` | met |
| Static IR drop, tile | 0.8% at virus power | 0.455% (VSS) | `signoff-closure-1` | SIGNOFF PASS |
| Static IR drop, top | 1.6% at virus power | 0.791% (VSS) | `signoff-closure-1` | SIGNOFF PASS |
| IR drop, both levels | 3% at 1.25 times virus power in every tile instance | 1.432% worst instance (`u_tile_4`, VSS) | `signoff-closure-1`, `ir-instances-2` | met |
| Power virus | the pattern of highest tile power | pattern 2 of 4, 3.562 against 3.363 mW for the earlier one | `virus-patterns-1` | met |
| Scan | chains within 2,500 flops, shift through every chain | 8 tile chains of 288 and 289, 35 unit chains, all shift | `signoff-closure-1` | met |
| Sign-off | SIGNOFF PASS at every level | PASS at both levels | `signoff-closure-1` | met |
| Workload power | virus and sustained, from their activity | unit 33.73 mW (virus), 22.16 mW (sustained); tile 3.629 and 2.347 mW; 100% of pins annotated | `workload-power-3` | met |

## Building releases

Each release builds from its own commit, checked out into a clean worktree
with an empty `build/`. The head builds the mended narrow part, which is not
a release, so every release is built only from its own commit.

| Release | Commit | Command | What it builds and signs off |
|---|---|---|---|
| 1.0 | 89d4b0f | `make signoff SIGNOFF_FLAGS=--release` | both levels from the RTL, every check, the whole sign-off of `vix_tile` and `vix_unit` (`release-1`) |
| 1.1 | d24cbaf | `make signoff SIGNOFF_FLAGS=--release` | release 1.0 as above, then `make eco-signoff`: ECO 1 on the rebuilt routed top and the whole sign-off of `signoff/vix_unit_eco1.toml` (`release-2`) |
| 2.0 | d1da0b7 | `make signoff SIGNOFF_FLAGS=--release` | both levels of the 900 MHz grade from the RTL, every check, the whole sign-off of `vix_tile_900` and `vix_unit_900` (`release-4`) |
| 2.1 | 47b0acf | `make signoff SIGNOFF_FLAGS=--release` | release 2.0's grade with the spare cells of both levels from the RTL, every check, the comparison with the committed base digests, the whole sign-off of `vix_tile_900` and `vix_unit_900` (`release-5`) |
| 2.2 | 9731733 | `make signoff SIGNOFF_FLAGS=--release` | release 2.1 as above, then ECO 2 in metal on the rebuilt routed top, its checks, hand-off and the whole sign-off of `vix_unit_900_eco2` (`release-6`) |
| 3.0 | 1bb8170 | `make signoff SIGNOFF_FLAGS=--release` | release 2.1's tile from the RTL against its digest, the new top with `IGNORED` in its RTL, every check, the hold classes and their floors, the whole sign-off of `vix_tile_900` and `vix_unit_900` (`release-7`) |
| 4.0 | ead2584 | `make signoff SIGNOFF_FLAGS=--release` | both levels of the 1 GHz grade from the RTL, every check, the RTL equivalence with release 3.0, both levels' hold classes and floors, the tile pin checks, the whole sign-off of `vix_tile_1000` and `vix_unit_1000` (`release-8`) |
| 5.0 | 9c08815 | `make signoff SIGNOFF_FLAGS=--release` | both levels of the narrow part from the RTL, every check, the whole sign-off of `vix_tile_narrow_1000` and `vix_unit_narrow_1000` (`release-9`) |

`doc/release_notes.rst` gives the commands that build each release's layouts
and views alone.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off,
and the synthesis, layout, simulation and equivalence tools named with their
versions in `tools/README.rst`, as well as OpenROAD, Verilator, KLayout and the
ASAP7 platform. The proofs run in SymbiYosys 0.68 on Yosys 0.69 with the
solvers Yices 2.7.0 and z3 4.13.3, as `tools/README.rst` gives them with the
solver of each proof (`runs/solver-crosscheck-1.rst`).

| Command | What it does |
|---|---|
| `make ci` | The landing checks, which CI runs: the reference model's cases, the bench in both simulators, sign-off's function checks at both levels (coverage and mutants included), the bench's clock period and clock edge self-tests, the proofs of the job cycle counter, of the surviving mutants, of the `IGNORED` flag, of the probe arbiter's service rule and of the frontier step with their self-tests, the bench's `CYCLES` self-test, the register block's equivalence with release 2.2's and its self-test, the changed modules' equivalence with release 3.0's and its self-tests, the tile flow through placement with equivalence, the floorplan check and early sign-off, the power source tables, the spare check's and base digest's self-tests, the pin comparison's self-test on an older abstract, the scan flush of the routed tile, and the top flow through placement with early sign-off, the floorplan check and the self-tests of the top's spare stage and repair inputs |
| `make tile`, `make unit` | The layouts, to GDS, with the tile's views, flat timing and the floorplan checks, of the narrow part; `make OUTLINE=wide` builds the wide part from the same scripts (not run on the head's RTL; release 4.0 builds from ead2584) |
| `make bench`, `make xcheck` | Every bench run in both simulators, and four-state runs from X after each reset |
| `make xcheck-netlist` | The four-state reset runs on the routed top and tile netlists at the grade's `clk` period; `make xcheck-netlist-selftest` shows them failing on a copy with the register port's acknowledge flop held at X |
| `make cycles-proof`, `make cycles-proof-selftest` | The k-induction proof of the job cycle counter's clear, saturation, step, hold while DONE is up and hold through a core reset, and copies with the saturation removed and with a reset clear that must each fail on its own property |
| `make frontier-proof`, `make frontier-proof-selftest` | The proof that the frontier step, on windows in any order, retires a prefix of each list within its entries present and at most `MERGE_WIDTH` positions, nothing in a stall, a position whenever both lists hold one or one is drained, and the same as before on sorted windows, with covers of unsorted windows that retire; the self-test must fail on the step without chained compares and on retire vectors cut to prefixes one list at a time (`runs/frontier-proof-1.rst`) |
| `make ignored-flag-proof`, `make ignored-flag-proof-selftest` | The k-induction proof of the register block's `IGNORED` flag (set, clears, hold through reads and the `STATUS` read), and a copy without the clear on an accepted start that must fail |
| `make register-equivalence`, `make register-equivalence-selftest` | Sequential equivalence of the register block with release 2.2's patched one, written from commit 9731733, the flag's register paired inverted, and a block without the flag's set term that must fail (`runs/register-equivalence-1.rst`) |
| `make rtl-equivalence`, `make rtl-equivalence-selftest` | Sequential equivalence of every module in `formal/rtl_equivalence.tsv` with release 3.0's RTL (commit 1bb8170), registers paired one to one; the self-test must fail on a staging buffer with a credit limit one higher and on one with sign-off's surviving tile mutant 24 |
| `make mutant-proofs`, `make mutant-proofs-selftest` | Proofs that the surviving mutants of the collector's reset, the searcher's repeat flag and the store port's gate (release 3.0's 103, 107 and 109; 102, 105 and 108 in the 1 GHz grade's draw) change no port value that the interface fixes, each with a cover of the state in which the mutant differs, and patched copies on which each proof must fail |
| `make arbiter-proof`, `make arbiter-proof-selftest` | The k-induction proof of the probe arbiter's service rule (at most `SEARCHERS - 1` pairs to others while a searcher waits), a cover of that bound for every searcher and a bounded run on the bound one lower that must fail; the self-test must fail on copies with sign-off's mutants 96 and 109 and with `>=` for `>` in the pick (`runs/arbiter-proof-1.rst`) |
| `make solver-crosscheck`, `make solver-crosscheck-selftest` | Every proof script under `formal/` in both its modes once on Yices and once on z3, each task's verdict and step paired into `build/formal/solvers/crosscheck.tsv`; it fails on a disagreement, a task missing on one solver, an error, a time-out or an unknown, and the self-test shows it failing on a time-out, a disagreement and a run filed under another solver. Not a landing check, about three minutes (`runs/solver-crosscheck-1.rst`) |
| `make bench-cycles-selftest` | Shows the bench's `CYCLES` check failing on counts one low and one high, and the reference model agreeing with a traced run and rejecting a wrong count |
| `make bench-clock-selftest` | Shows the bench's check that every `clk` edge lies on the bench's own edge arithmetic failing on a copy with the clock start of release 1.1 |
| `make bench bench-period` | The bench, then a check that every run took the grade's `clk` period: the clock's whole-picosecond phases, each simulator log's first line, and the virus and sustained window figures of both simulators to 0.1 ps; `make bench-period-selftest` shows it failing on runs at 1.25 ns, on a missing log, period line or figure, and on a period of half a picosecond |
| `make reset-spread` | The reset runs with each reset synchronizer a cycle late in turn; `make reset-spread-selftest` shows the port check failing on a tile eight cycles late |
| `make store-overflow-selftest` | Shows the store buffer assertion firing on a copy of the tile with a compaction register |
| `make eco ECO_NAME=NAME` | A next ECO on the routed top, in `build/NAME/`, as `eco/README.rst` describes: its patched synthesis, the edit, three rounds of repair and incremental routing, the final layout and its checks; `make eco-moved-nets` lists the untouched nets that its route moved |
| `make eco-start-selftest`, `make eco-moved-nets-selftest` | Show the ECO stages' check that no start cell moved failing on a copy of the routed top with a cell moved by one site, and the moved-net check failing on a copy with one wire moved |
| `make check-clock-tile`, `make check-clock-unit` | Skew and clock slew at every tree pin of each level, both modes at SS, TT and FF |
| `make ir-maps` | IR maps and sums at 1.25 times virus power from the last whole sign-off runs, with a map and a figure for each tile instance and rail in `build/ir/ir_instances.tsv`; `IR_TILE_RUN`, `IR_UNIT_RUN`, `IR_RUN_NAME` and `IR_OUT` choose the runs, the run name in the maps' titles and the output folder |
| `make ir-maps-selftest` | Shows that the per-instance check fails on an instance over 3% and on a missing rail |
| `make ir-image` | Copies the level maps and the worst instance's map to `doc/images/` |
| `make views`, `make check-views` | The hand-off views of both levels in `build/views/`, and their read-back against the routed layouts |
| `make release-1.0-views` | Release 1.0's abstracts of both levels in `build/release_1.0/views/`, built by release 1.0's own make in an export of commit 89d4b0f, and built again only when `RELEASE_COMMIT` names another commit |
| `make hold-buffers-unit` | Every hold buffer of the top's global route checkpoint (or of the checkpoint that `HOLD_ODB` names), classed by the worst hold path through it at FF, with its area and its power at TT under the sustained workload's activity that `make workload-power` leaves, into a table beside the checkpoint |
| `make scan-order-selftest` | Shows the top's scan order stage refusing a chain list with two flops swapped and spare pairs that cannot stand 60 flops from the chain ends, and the routed chain check passing the ordered layout with `scan_chains_ordered.tsv` and failing it with the stitched `scan_chains.tsv` |
| `make hold-classes-unit`, `make hold-classes-unit-selftest` | The worst hold slack at FF of each path class in `flow/unit/hold_classes.tsv`, in the stage view (a global route checkpoint against the repair's constraints), the top's own view (the routed top on its sign-off run's `FF.spef`) and flat timing, both modes, into `build/vix_unit/hold_classes/classes.tsv`; `CLASSES_UNIT_BUILD`, `CLASSES_SIGNOFF_RUN`, `CLASSES_STAGE_SDC` and `CLASSES_OUT` choose the layout and the folder, and the self-test shows it failing on a class without ends or paths (`runs/hold-classes-1.rst`) |
| `make hold-margins-unit` | Each path class's hold margin, its floor plus the largest change from the stage view to the view that judges it, from the class tables that `HOLD_MARGIN_LAYOUTS` names, into the committed `flow/unit/hold_margins_narrow.tsv` (the wide part's `hold_margins.tsv`) |
| `make check-tile-pin-slews-grt`, `make check-tile-pin-slews-grt-selftest` | The worst input slew of each group at the tile pins of the top's global route checkpoint (`SLEWS_GRT_ODB`), at SS on global route's wires, held to the part's on the same estimate (`constraints/tile_input_slews_narrow_1000_grt.tsv`, the wide part's `tile_input_slews_1000_grt.tsv`; release 2.1's at 900 MHz); the self-test bounds `store_ready` at 1 ps and must fail (`runs/tile-pin-slews-grt-1.rst`) |
| `make check-tile-pin-slews-routed` | The same groups on the routed top's own extraction, held to the part's extracted slews (`constraints/tile_input_slews_narrow_1000.tsv`, the wide part's `tile_input_slews_1000.tsv`; release 2.1's at 900 MHz) |
| `make check-tile-pin-arrivals`, `make check-tile-pin-arrivals-selftest` | The routed top's buffer and wire delay between the unit's pins and the tile pins, by group at SS, with the unit's budget and the derate on the top's tree, held to the tile's budgets in the part's file (`constraints/grade_narrow_1000.tcl`); the self-test lowers the load valid budget to 500 ps |
| `make check-hold-floors`, `make check-hold-floors-selftest` | Every path class of `flow/unit/hold_classes.tsv` against its floor in each view that judges it, from the class table that `make hold-classes-unit` wrote; the self-test raises one floor to 100 ps and must fail |
| `make hold-classes-tile`, `make hold-margins-tile`, `make check-hold-floors-tile` | The tile's hold by path class (`flow/tile/hold_classes.tsv`) in its global route checkpoint, its sign-off extraction and every tile instance flat; its margins (`flow/tile/hold_margins_narrow.tsv`, the wide part's `hold_margins.tsv`); and its class floors, each with a self-test |
| `make thresholds-selftest` | Shows the tile's threshold check taking back a faster flop that hold does not cover |
| `make unit-mean-sdc` | The repair copy of the top's functional constraints that both repair stages read: input hold and output setup count from the earlier, input setup and output hold from the later of two registers, the one nearest the mean `clk` arrival over the whole unit and the one nearest the top's own mean, and the port classes above the repair's margin carry `UNIT_PORT_HOLD_EXTRAS`; `make repair-inputs-selftest` shows it failing on constraints without the reference line and on an extra that matches no budget, and the repair's tile view on a group without pins |
| `make check-pins` | The outline, origin, pins and pin order of both levels' abstracts of the wide part compared with release 1.0's (the narrow part's abstracts are new, and `make signoff` runs only the self-tests there), logged in `build/pins/`; `PINS_HEAD_BUILD` reads the head's views from another build folder instead of building them here; `make check-pins-selftest` shows it failing on `clk` moved by one M5 track, and `make check-pins-stamp-selftest` shows that a tile abstract older than its layout fails when the views' stamp holds another sum of the layout and passes on the layout's own sum |
| `make tile-pin-slews`, `make tile-pin-slews-selftest` | The worst input slew at SS, rise and fall, at the pins of the eight tile instances of the routed unit for each port group, into `build/slews/tile_slews_narrow_1000.tcl`, on the top's own extraction in `build/slews/vix_unit_SS.spef`, which is made from `build/vix_unit/final.def` as sign-off makes its own; it is made again whenever the routed unit changes, `SLEWS_UNIT_BUILD` and `SLEWS_TILE_LIB` choose the layouts, and the self-test shows it failing on a group that matches no input pin |
| `make slews-extraction-selftest` | Shows the extraction for the slews and charges failing on the placed tile, which has no wires, and on a metal layer given a cut's resistance |
| `make check-tile-slews` | Measures the slews again with the top's sign-off extraction into `build/slews/signoff/tile_slews_narrow_1000.tcl` and fails where `build/slews/tile_slews_narrow_1000.tcl` does not give them; `SLEWS_UNIT_RUN` chooses the sign-off run, and `make signoff` runs it with the charges' check and the self-tests after the whole runs |
| `make tile-slew-charges`, `make tile-slew-charges-check`, `make tile-slew-charges-selftest` | The setup slack that the measured input slews cost each group of the tile's input ports, the larger of SS and FF on the routed tile with its own extraction, into `build/slews/tile_slew_charges_narrow_1000.tcl`, made again whenever the routed tile or the slews change; sign-off alone reads it through `constraints/vix_tile.func.slews.sdc` and `constraints/vix_tile.shift.slews.sdc`, and `make signoff` builds it before the tile's run. `make early-tile` sets `SDC_SLEW_CHARGES=0`, so that the early run of the placed tile keeps the budgets without the charges. The check times every input at SS and FF on the tile's sign-off extraction, with the charges and with the slews of the top's sign-off extraction assigned, and fails where a charge times a port more easily; `CHARGES_TILE_RUN` and `SLEWS_UNIT_RUN` choose the sign-off runs. The self-test shows the charges failing on a group without ports and on a port without paths, and the check failing without the charges |
| `make spare-reach`, `make spare-reach-selftest` | The setup slack of the tile's and the top's path classes at SS on their sign-off extractions, one spare gate added or moved at 2 to 20 um on scratch sessions of both routed levels, the fits of its cost and each class's reach, in `build/reach/`; `REACH_TILE_RUN` and `REACH_UNIT_RUN` choose the sign-off runs, and the self-test shows it failing on ends without registers, a missing trial and an unreadable slack |
| `make timing-reports` | Setup, hold and limit reports of the final layouts at both levels and flat, in `build/reports/` |
| `make path-compare` | One path of the tile reported alone and in one tile instance of the flat unit, and compared pin by pin into `build/reports/trace/compare.tsv`; set `TRACE_FROM`, `TRACE_TO` (a `$` in a pin name is written `$$`), `TRACE_INSTANCE`, `TRACE_MODE` and `TRACE_CORNER`, by default the worst flat path at SS; `make path-compare-selftest` shows it failing on a missing report, on views that part and on a path that does not exist |
| `make workload-power` | Power of the virus and sustained workloads at both levels by the sign-off power check at the grade's `clk` period, with each run's activity, into `build/power/workload_power.tsv`; `make workload-power-selftest` shows it failing on a bad report and on limits at another period |
| `make power-account` | The virus power of both levels split from their sign-off runs (`ACCOUNT_TILE_RUN`, `ACCOUNT_UNIT_RUN`): the tile's by kind of cell, module and size, the top's by crossing group (wire, tile pins, port buffers, repair buffers, the tile-driven nets at their extracted load and at the context's 30 fF) and by kind of cell, and the largest load on each tile output group at SS, into `build/power_account/` |
| `make check-spares` | The spare check of each level after every stage from the spares stage on: spares by kind, threshold and clock domain, whole clusters, spare area, utilization with and without them, the farthest row site from a whole cluster in each region, and every spare held to the spares stage's record in `build/LEVEL/spares.tsv`; each checkpoint leaves `build/LEVEL/spares_STAGE.passed` and its log; `make check-spares-selftest` shows it failing on a case with one cluster removed, with one spare flop moved and with a spare flop's scan enable behind an inverter |
| `make check-spares-trial` | Writes the spare plans' clusters into copies of both levels' placements and checks them, in `build/spares/trial/`; `SPARES_TRIAL_TILE_PLAN` and `SPARES_TRIAL_UNIT_PLAN` choose other plans |
| `make spare-tables`, `make check-spare-tables` | The table of every spare cell of both levels, from their final layouts, into `doc/handoff/` (the narrow part's with `_narrow` in the name), and a check that both levels' committed tables are current |
| `make spare-images`, `make spare-image` | Pictures of the placed tile and of the placed and routed top with every spare cluster marked and labelled, in `build/spares/`, and their copies in `doc/images/` |
| `make base-digests`, `make check-base-digests` | The digests of both levels' base layers, from their final layouts, into `doc/handoff/` (the narrow part's with `_narrow` in the name), and the comparison of both final layouts with the committed digests; `make base-digest-selftest` shows the comparison failing on one filler moved and on one removed |
| `make metal-tile`, `make metal-unit` | A change in metal alone on a copy of the routed level in `build/metal/`, as `eco/README.rst` describes: the start compared with the committed base digest, the edit of `METAL_CHANGE` (the trial by default), the route of the changed nets with every other net held, the merge, the moved-net check, the slack of the changed pins, flat timing and sign-off's frozen, equivalence and layout checks; `make metal-places-selftest metal-nets-selftest` show the edit failing on a moved spare and the wiring comparison on a changed net that kept its wires and on a moved supply shape |
| `make metal-endpoints-unit`, `make metal-endpoints-selftest` | Every endpoint's setup and hold before and after a change in metal, in both modes, with those that a changed net reaches apart; the self-test shows the comparison failing on one endpoint moved by 2 ps |
| `make signoff` | Both layouts from the RTL, every check above, the whole sign-off of the tile and then the top, the hold classes and their floors, the hand-off views, reports, workload power and the hold buffer count; `SIGNOFF_FLAGS=--record` or `--release` is passed to every whole run |
| `signoff run signoff/vix_tile_narrow_1000.toml` | Sign-off of the narrow tile, then `signoff/vix_unit_narrow_1000.toml` for the top; `signoff/vix_tile_1000.toml` and `signoff/vix_unit_1000.toml` are the wide part's |
| `make congestion-images`, `make congestion-image` | The placed tile and top routed on the grid again and drawn with global route's congestion map, in `build/congestion/`, and their copies in `doc/images/` |
| `make layout-image` | Copies the placed and routed pictures of both levels to `doc/images/`, each part's with its own suffix |

Build results go to `build/`. The test command is `make ci`.

## Documents

- `doc/plan.rst`: the specification of the implementation, with its floorplan,
  clocking, power, test and the derivations of its sizes and margins.
- `doc/interface.rst`: ports, registers and their rules, enough to verify from.
- `doc/integration.rst`: how to place, connect, clock and power the unit in a
  chip, the hand-off views and how they are checked, and the timing reports.
- `doc/design_review.rst`: the review's failing cases and the runs that cover them.
- `doc/release_notes.rst`: every release, how to build each one and rebuild
  every view, and the known limitations.
- `doc/handoff/README.rst`: the spare tables and base digests of both levels.
- `eco/README.rst`: how to make a functional ECO on the routed top or a change
  in metal alone, which nets a route moves, and ECO 2.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and the step each one runs.
