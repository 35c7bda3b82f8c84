Runs
====

One row for each run that decided something. Slack is the worst at SS in
``func`` unless a note says otherwise, and hold is the worst at the corner the
run timed. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``synth-tile-1``
     - tile
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 1,725
   * - ``tile-place-1``
     - tile
     - detailed placement
     - +47.7
     - 0
     - -8.95 (ideal clock)
     - --
     - --
     - 1,971 with taps
   * - ``unit-place-1``
     - top
     - detailed placement
     - +44.8
     - 0
     - +11.7 (ideal clock)
     - --
     - --
     - 3,428 without tiles
   * - ``bench-1``
     - unit
     - RTL bench, coverage, mutants
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``bench-2``
     - unit
     - RTL bench, coverage, mutants, reset spread
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``tile-signoff-1``
     - tile
     - whole sign-off, SIGNOFF PASS
     - +48.0
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 2,077
   * - ``unit-route-1``
     - top
     - routed, GDS
     - +71.0
     - 0
     - +4.8
     - 0 (3% of the die over capacity after global route)
     - 0 (router)
     - 2,888 without tiles
   * - ``flat-1``
     - unit, flat
     - flat timing of the routed levels
     - +38.6
     - 0
     - +4.8 (FF)
     - --
     - --
     - --
   * - ``unit-signoff-1``
     - top
     - whole sign-off, SIGNOFF FAIL (structure, placement, electrical)
     - +79.3
     - 0
     - +7.6
     - 0
     - 0
     - 2,888
   * - ``unit-route-2``
     - top
     - routed, GDS, margin rows
     - +87.7 (sign-off)
     - 0
     - +5.2 (sign-off, FF)
     - 0
     - 0
     - 2,977 without tiles
   * - ``tile-signoff-2``
     - tile
     - whole sign-off, SIGNOFF PASS
     - +48.0
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 2,077
   * - ``unit-signoff-2``
     - top
     - whole sign-off, SIGNOFF PASS
     - +87.7
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 2,977 without tiles
   * - ``signoff-clean-1``
     - both
     - ``make signoff`` from a clean checkout, SIGNOFF PASS at both levels
     - +48.0 tile, +87.7 top
     - 0
     - +6.1 tile, +5.2 top
     - 0
     - 0
     - --
   * - ``ir-instances-1``
     - both
     - static drop of each tile instance, 1.57% worst at 1.25 times virus power
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``workload-power-1``
     - both
     - sustained workload power, bench failed on the netlists
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``ci-1``
     - both
     - landing checks from a clean clone, 8 passed
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``unit-floorplan-check-1``
     - top
     - floorplan and scan check of the placed and routed top; lane pin spans failed, then passed at one track apart
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``unit-clock-1``
     - top, flat
     - routed, clock slew within 60 ps at every corner, 5,852 buffers
     - +83.7 (sign-off)
     - 0
     - +5.3 (sign-off, FF), +2.3 (flat, FF)
     - 0
     - 0 (router)
     - 2,835 without tiles
   * - ``virus-patterns-1``
     - tile
     - tile power of four virus list patterns, pattern 2 highest (3.562 mW) and made the default
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``workload-power-2``
     - both
     - virus and sustained power by the sign-off power check, 33.28 and 21.87 mW at the top
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``signoff-closure-1``
     - tile and top
     - whole sign-off, SIGNOFF PASS at both levels, figures recorded
     - +38.2 (tile), +67.6 (top), +15.4 (flat)
     - 0
     - +8.1 (tile), +8.1 (top), +5.7 (flat, FF)
     - 0
     - 0
     - 2,092 (tile), 2,877 (top without tiles)
   * - ``timing-reports-1``
     - tile, top, flat
     - timing reports of the final layouts, both modes at SS and FF
     - +28.5 (tile), +61.3 (top), +15.4 (flat)
     - 0
     - +8.9 (tile), +8.6 (top), +5.7 (flat), FF
     - --
     - --
     - --
   * - ``workload-power-3``
     - tile and top
     - virus and sustained power of the final layouts, 33.73 and 22.16 mW at the top
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``release-1``
     - tile and top
     - make signoff with the release bars from a clean checkout of 89d4b0f, SIGNOFF PASS at both levels
     - +38.2 (tile), +67.6 (top), +15.4 (flat)
     - 0
     - +8.1 (tile), +8.1 (top), +5.7 (flat, FF)
     - 0
     - 0
     - 2,092 (tile), 2,877 (top without tiles)
   * - ``ir-instances-2``
     - tile instances
     - static drop of each tile instance on the final layouts, 1.432% worst (``u_tile_4``, VSS)
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``eco-formal-1``
     - job controller, ECO 1
     - proof of the job cycle counter by k-induction, PASS, and its selftest on a wrapping counter
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``eco-bench-1``
     - unit, ECO 1 sources
     - RTL bench with the CYCLES checks in both simulators, coverage, mutants (30 of 30, 16 of 20)
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``ir-images-1``
     - tile and top
     - the IR pictures of ``signoff-closure-1`` redrawn with titles and colour scales, figures unchanged
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``flat-trace-1``
     - tile and flat
     - the worst flat path traced pin by pin; two gates slower flat by a delay term that the router's timer picks by instance name
     - +35.6 (the path, tile alone), +15.4 (the path, flat)
     - --
     - --
     - --
     - --
     - --
   * - ``tile-context-1``
     - tile and top
     - the tile's sign-off with 30 fF on every output, as the unit loads them; whole runs of both levels, SIGNOFF PASS
     - +38.2 (tile), +67.6 (top)
     - 0
     - +8.1 (tile), +8.1 (top)
     - 0
     - 0
     - 2,092 (tile), 2,877 (top without tiles)
   * - ``eco-layout-1``
     - top, ECO 1
     - the job cycle count added to the routed top in three rounds of repair and incremental route; 221 cells added, none moved
     - +67.6 (sign-off), +45.3 (flow), +15.4 (flat)
     - 0
     - +7.9 (sign-off, FF), +5.4 (flat, FF)
     - 0
     - 0
     - 2,906 (top without tiles)
   * - ``eco-signoff-1``
     - top, ECO 1
     - whole sign-off of ``signoff/vix_unit_eco1.toml``, SIGNOFF PASS, 30 checks
     - +67.6
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 2,906 (top without tiles)
   * - ``workload-power-4``
     - tile, top and ECO 1
     - virus and sustained power with the tile's output loads: unit 34.44 and 23.18 mW, ECO 34.51 and 23.25 mW
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``release-2``
     - tile, top and ECO 1
     - make signoff with the release bars from a clean checkout of d24cbaf, SIGNOFF PASS at all three configurations
     - +38.2 (tile), +67.6 (top), +67.6 (ECO), +15.4 (flat)
     - 0
     - +8.1 (tile), +8.1 (top), +7.9 (ECO), +5.4 (flat, FF)
     - 0
     - 0
     - 2,092 (tile), 2,906 (ECO top without tiles)
   * - ``pins-compare-1``
     - tile and top
     - abstracts of the 900 MHz grade against release 1.0's, rebuilt from 89d4b0f: outline, origin, every pin and the pin order the same (637 and 4,505 items)
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``bench-3``
     - unit
     - RTL bench at 1.111 ns in both simulators, 20 of 24 passed (CYCLES one high in handshake and random), period check 40 of 41 (clock at 1.112 ns)
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``workload-power-5``
     - tile and top
     - virus and sustained power at 1.111 ns on the grade's first routed layouts: unit 38.45 and 26.03 mW
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``eco-route-moves-1``
     - top, ECO 1
     - the 404 untouched nets among the 684 that ECO 1's route moved, by kind and round; rounds routed again with them held FIXED
     - --
     - --
     - --
     - --
     - 0 (round 3 held), 2 (round 1, 242 nets free)
     - --
   * - ``grade-place-1``
     - tile and top
     - both levels synthesized (aim 0.8, high effort) and placed at 1.111 ns; worst classes at placement: tile staging pointers +37.4, top count collector +32.6; release 1.0's placements at 1.111 ns read -114.5 and -39.5
     - +37.4 (tile), +32.6 (top)
     - 0
     - +6.8 (tile), +7.3 (top), placement estimate
     - --
     - --
     - 2,039 with taps (tile)
   * - ``bench-cycles-900-1``
     - top
     - RTL bench at 1.111 ns: CYCLES one high in three runs, since the clock processes take their first half period from the 1.25 ns default and every clk edge lies 69 ps after the bench's computed edge; the RTL meets the interface
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``grade-signoff-1``
     - tile and top
     - whole sign-off of both levels at 1.111 ns: every layout, timing, power and IR check passed; bench, gatesim, coverage and mutants open on the locked bench's clock start (``bench-cycles-900-1``)
     - +49.8 (tile), +59.8 (top), +38.8 (flat)
     - 0
     - +8.4 (tile), +15.6 (top), +8.7 (flat, FF)
     - 0
     - 0
     - 2,095 (tile), 3,040 (top without tiles)
   * - ``release-3``
     - tile and top
     - make signoff --record from a clean checkout of 4524f6b, 32 minutes, exit 0: SIGNOFF OPEN at both levels on the bench items of signoff/pending alone, every project check passed; power 38.45 and 26.03 mW at 1.111 ns
     - +49.8 (tile), +59.8 (top), +38.8 (flat)
     - 0
     - +8.4 (tile), +15.6 (top), +8.7 (flat, FF)
     - 0
     - 0
     - 2,095 (tile), 3,040 (top without tiles)
   * - ``ci-2``
     - tile and top
     - .ci/run in a clean clone of 99a0f3a: 10 passed, 0 failed, 9 minutes 53 seconds
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``tile-context-2``
     - tile and top
     - input slews at the tile pins of the routed unit at SS, up to 182 ps on the data ports and 201 ps on test_mode (make tile-pin-slews); the tile's sign-off cannot take them beside the BUFx2 driver, and with them assigned behind the ports its slack check gives +34.4 ps while sdc fails
     - +49.8 (tile, committed), +34.4 (tile, slews assigned)
     - 0
     - +8.4 (tile, FF)
     - --
     - --
     - --
   * - ``tile-context-3``
     - tile
     - each input group charged the setup slack that its measured slews cost, 16 to 53 ps, as a larger max input delay that sign-off alone reads (make tile-slew-charges); sdc, slack, electrical, constrained and exceptions pass, and every group's charged slack is at or below its slack with the slews assigned
     - +32.9 (tile, charged), +34.4 (tile, slews assigned)
     - 0
     - +8.4 (tile, FF)
     - --
     - --
     - --
   * - ``bench-4``
     - tile and top
     - the bench's clocks start at the run's period with exact 1 ps phases, and every run checks each clk edge; 24 of 24 bench runs at 1.111 and 1.25 ns in both simulators and 54 of 54 reset-spread runs pass, and make signoff on f250ab0 gives SIGNOFF PASS at both levels in 32 minutes
     - +49.8 (tile), +59.8 (top)
     - 0
     - +8.4 (tile), +15.6 (top)
     - 0
     - 0
     - 2,095 (tile), 3,040 (top without tiles)
   * - ``mutants-900-1``
     - unit
     - RTL mutants at 1.111 ns, 30 of 30 and 16 of 20 in control logic; survivors 103, 107 and 109 proved to reach no port value that the interface fixes, 96 changes only the probe read order
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``grade-signoff-2``
     - tile and top
     - whole sign-off of both levels with --record on the layouts of grade-signoff-1, the mended bench and the tile's input charges: SIGNOFF PASS at both, coverage and mutants measured at the grade
     - +32.9 (tile), +59.8 (top)
     - 0
     - +8.4 (tile), +15.6 (top)
     - 0
     - 0
     - 2,095 (tile), 3,040 (top without tiles)
   * - ``ci-3``
     - tile and top
     - .ci/run in a clean clone of d1da0b7: 10 passed, 0 failed, 11 minutes 59 seconds
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``release-4``
     - tile and top
     - make signoff SIGNOFF_FLAGS=--release from a clean checkout of d1da0b7, 34 minutes, exit 0: SIGNOFF PASS at both levels with the release bars, every project check passed; power 38.48 and 26.05 mW at 1.111 ns
     - +32.9 (tile), +59.8 (top), +38.8 (flat)
     - 0
     - +8.4 (tile), +15.6 (top), +8.7 (flat, FF)
     - 0
     - 0
     - 2,095 (tile), 3,040 (top without tiles)
   * - ``tile-slews-1``
     - tile and top
     - the input slews table and charges as make stages in build/slews, on an extraction of each routed DEF that equals sign-off's; on release 2.0's layouts both equal the removed committed files, the checks against the release's whole runs pass, a second make does nothing and a changed DEF reruns them
     - +32.9 (tile, sdc and slack alone)
     - 0
     - +8.4 (tile, FF)
     - --
     - --
     - --
   * - ``unit-spares-1``
     - top
     - release 2.1's spare stage on release 2.0's placement, through the final layout: 58 clusters, 128.5 um2, every site within 9.10 um (control) and 17.77 um (spine), scan flush, four-state runs, clock checks and flat timing passed
     - +52.7 (top), +38.8 (flat)
     - 0
     - +13.3 (top), +5.3 (flat, FF)
     - 0
     - 0
     - 3,189 (top without tiles)
   * - ``spare-reach-1``
     - tile and top
     - class slacks on release 2.0's layouts with sign-off's SS extraction, and 180 trials of one spare gate at 2 to 20 um: an added SLVT gate costs 12.4 ps + 1.62 ps/um in the tile, an RVT one 26.4 + 2.04 in the tile and 34.0 + 2.54 in the top
     - +32.8 (tile), +59.7 (top)
     - --
     - --
     - --
     - 0 (trial routes)
     - --
   * - ``metal-trial-1``
     - tile and top
     - a spare buffer put in series in metal alone on release 2.1's tile and top, starts matching the committed base digests, every other net held as special wiring: 0 cells added, removed, resized or moved, 3 nets rerouted and no other net moved on each level; frozen, equiv, placement, routing, drc and lvs passed, flat timing closed with no figure moved
     - +26.6 (tile), +70.1 (top), +34.9 (flat)
     - 0
     - +8.2 (tile), +14.8 (top), +5.7 (flat, FF)
     - --
     - 0
     - --
   * - ``tile-spares-1``
     - tile
     - 17 spare clusters after global placement, and the layout's slew allowance; sign-off timing with the measured charges
     - +44.1 (tile, charged)
     - 0
     - +7.4 (tile, FF)
     - 0
     - 0
     - 2,101 (sign-off)
   * - ``base-rebuild-1``
     - tile and top
     - both levels rebuilt from the RTL in an empty build folder: every row of both base digests matched
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``grade-signoff-3``
     - tile and top
     - whole sign-off of release 2.1 with ``--record``: SIGNOFF PASS at both levels, figures in ``runs/signoff.csv``
     - +44.1 (tile), +53.1 (top), +41.9 (flat)
     - 0
     - +7.4 (tile), +15.2 (top), +3.6 (flat, FF)
     - 0
     - 0
     - 2,101 (tile), 3,440 (top without tiles)
   * - ``metal-trial-2``
     - tile and top
     - the trial change in metal on release 2.1's final layouts: each start matched its base digest, 3 nets rerouted, no cell and no other or clock net changed, frozen, equiv, drc and lvs passed, flat timing unchanged
     - +41.9 (flat)
     - 0
     - +3.6 (flat, FF)
     - --
     - 0
     - --
   * - ``release-5``
     - tile and top
     - release 2.1, commit 47b0acf: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, SIGNOFF PASS at both levels, base digests matched, 37 minutes
     - +44.1 (tile), +53.1 (top), +41.9 (flat)
     - 0
     - +7.4 (tile), +15.2 (top), +3.6 (flat, FF)
     - 0
     - 0
     - 2,101 (tile), 3,440 (top without tiles)
   * - ``ci-4``
     - tile and top
     - the landing checks on a clean clone of 431ae25: 11 of 11 passed in 12 minutes, the spare check's and base digest's self-tests included
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``eco2-flag-proof-1``
     - register block, ECO 2 sources
     - proof of the IGNORED flag's set, clear, hold and STATUS read rules by k-induction, PASS with every cover reached, and its selftest failing on ``clear_accepted``
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``eco2-bench-1``
     - unit, ECO 2 sources
     - RTL bench with the IGNORED checks and the run ``test=ignored``: 12 of 12 runs in both simulators, coverage, mutants (30 of 30, 16 of 20), and the bench seen failing on IGNORED alone for two bad register blocks
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``eco2-handoff-1``
     - top
     - release 2.2's hand-off from the trial change in place of ECO 2: the changed top's views read back, their netlists differing from release 2.1's in exactly the change's 3 nets, pins equal to release 1.0's, 7 metal and via layers differing and no base layer, the moved-cell self-test failing on 13 base layers, 1 of 928 spares used, tables and pictures written
     - +41.9 (views, SS)
     - --
     - +28.6 (views, SS)
     - --
     - --
     - --
   * - ``unit-spares-2``
     - top
     - the top at release 2.0's hold margins (20 ps, 18 ps after the tree) on release 2.1's tile, rerun afterwards to write its record: flat hold missed at FF on ``scan_in[32]``
     - +89.3 (sign-off), +55.3 (flat)
     - 0
     - +7.4 (sign-off), -1.9 (flat, FF)
     - 0
     - 0 (router)
     - 3,241 without tiles
   * - ``unit-hold-margin-1``
     - top
     - what 30 ps of hold margin bought (2,404 hold buffers, 194 um2, about 0.13 mW, 36 of them on the probe and ``scan_in`` inputs), and a trial at 20 ps with port budgets from the unit's mean clock arrival: 23,331 cells and +17.5 ps of flat hold on the top's paths
     - +64.0 (trial, sign-off), +55.3 (trial, flat)
     - 0
     - +16.0 (trial, sign-off), +7.5 (trial, flat, FF)
     - 0
     - 0 (router)
     - 3,236 (trial, top without tiles)
   * - ``eco2-checks-1``
     - top, ECO 2
     - release 2.1's checks on the changed top: 35 chains flushed and wired as listed, three four-state reset runs with the patched bench, skew and clock slew within 0.1 ps of release 2.1's (12.6 / 53.9 ps, 51.9 ps), base digest matched, sustained power 26.704 mW, worst tile instance 1.422% (``u_tile_4`` VSS) from the ECO's sign-off run
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``eco2-layout-1``
     - top, ECO 2
     - ECO 2 in metal on release 2.1's routed top: 13 spares rewired, 27 nets routed again with every other net held, route and merge clean, no other net or clock net moved; four routes with and without keep-outs beside held wires; with the best, 96 (func) and 101 (shift) endpoints that no changed net reaches move by more than 1 ps
     - +41.9 (flat, SS)
     - 0
     - +3.6 (flat, FF)
     - 0
     - 0 (router)
     - 3,440.2 (top without tiles)
   * - ``eco2-signoff-1``
     - top, ECO 2
     - whole sign-off of ``vix_unit_900_eco2`` with ``--record``: SIGNOFF PASS, 30 checks; 0 cells added, removed, moved or resized, 27 nets rerouted; the hand-off of the changed top with 11 metal and via layers changed and no base layer
     - +53.1
     - 0
     - +15.4
     - 0
     - 0
     - 3,440.2 (top without tiles)
   * - ``ci-5``
     - tile and top
     - the landing checks on a clean clone of 12c63dd: 16 of 16 passed in about 17.5 minutes, ECO 2's function checks, bench self-test and flag proof included
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``release-6``
     - tile and top, ECO 2
     - make signoff SIGNOFF_FLAGS=--release from a clean checkout of 9731733, 54 minutes, exit 0: SIGNOFF PASS of ``vix_tile_900``, ``vix_unit_900`` and ``vix_unit_900_eco2`` with the release bars, every project check passed, the endpoint bound open in ``signoff/pending``
     - +44.1 (tile), +53.1 (top, ECO 2)
     - 0
     - +7.4 (tile), +15.4 (top, ECO 2)
     - 0
     - 0
     - 2,101 (tile), 3,440 (top without tiles)
   * - ``ci-6``
     - tile and top
     - the landing checks on a clean clone of e02ea94, after release 2.2's records: 16 of 16 passed in about 16 minutes
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``scan-order-1``
     - top
     - the top's chains ordered by clock tree leaf on release 2.1's tree: hops between leaves from 1,964 to 298, hold buffers on shift hops from 2,178 to 1,638 and in all from 4,488 to 3,859; the flush, the routed chain check and flat timing pass on the ordered top
     - +36.2 (global route), +78.0 (final)
     - 0
     - +30.0 (global route), +25.8 (final)
     - 0
     - 0
     - 3,459.4 (top without tiles)
   * - ``hold-classes-1``
     - top
     - worst hold slack at FF of 18 path classes at global route, in the top's own view and flat, on release 2.1 and the trial of ``unit-hold-margin-1``; margins of 4.3 to 41.9 ps by class in ``flow/unit/hold_margins.tsv``, the input ports' set by release 2.1's stage, which counts its port budgets from a register 26 ps later than sign-off's
     - --
     - --
     - +28.9 (2.1, stage), +15.5 (2.1, own), +3.6 (2.1, flat)
     - --
     - --
     - --
   * - ``tile-pin-slews-grt-1``
     - top
     - tile pin slews on the global route checkpoint against release 2.1's extracted slews: the estimate reads -39.2 to +34.4 ps off by group, so the check fails on release 2.1's own checkpoint (listed miss); the trial's routed top gives ``test_mode`` 343.5 ps at the tile pins
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``register-equivalence-1``
     - register block
     - the head's block, IGNORED held true, proved sequentially equivalent to release 2.2's patched block with every register paired and ``ignored_q`` paired inverted with ``ignored_n_q``; the self-test fails on a block without the set term
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``bench-5``
     - unit
     - function runs with IGNORED as base logic: 12 of 12 bench runs in both simulators, 72 of 72 reset-spread runs, four-state runs, proofs and self-tests, sign-off's lock, design, bench, coverage (99.6%, 99.5%) and mutants (30 of 30, 16 of 20, survivors 96, 103, 107 and 109)
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``unit-repair-1``
     - top
     - nine builds of the new top's repair: two port references, hold margins by class, scan order, setup repaired to 45 ps at global route and leaf clock clusters of 30; layout I keeps every hold class floor with 262 hold buffers and 22,146 cells, and 26.585 mW sustained
     - +104.7 (sign-off), +102.6 (flat, top)
     - 0
     - +10.7 (sign-off), +11.5 (flat, top)
     - 0
     - 0
     - 3,098.0 (top without tiles)
   * - ``metal-trial-3``
     - top
     - the neutral trial change in metal on release 3.0's top: start equal to the committed digest, 3 nets routed anew, no other net moved; frozen, equivalence, placement, routing, DRC, LVS and flat timing pass
     - +103.8 (unchanged)
     - 0
     - +11.5 (unchanged)
     - 0
     - 0
     - --
   * - ``release3-signoff-1``
     - tile and top
     - make signoff SIGNOFF_FLAGS=--record on release 3.0's layouts, 30 minutes, exit 0: SIGNOFF PASS of ``vix_tile_900`` and ``vix_unit_900``, every project check passed, 26.585 mW sustained
     - +48.1 (tile), +104.7 (top)
     - 0
     - +7.4 (tile), +10.7 (top)
     - 0
     - 0
     - 2,101 (tile), 3,098 (top without tiles)
   * - ``release-7``
     - tile and top
     - make signoff SIGNOFF_FLAGS=--release from a clean checkout of 1bb8170, 41 minutes, exit 0: SIGNOFF PASS of ``vix_tile_900`` and ``vix_unit_900`` with the release bars, every project check passed, layouts equal to ``release3-signoff-1``'s
     - +48.1 (tile), +104.7 (top)
     - 0
     - +7.4 (tile), +10.7 (top)
     - 0
     - 0
     - 2,101 (tile), 3,098 (top without tiles)
   * - ``ci-7``
     - tile and top
     - the landing checks on clean clones of f72b809 and of 457979b after release 3.0's records: 13 of 13 each, in 1,079 s beside a sign-off run and in 953 s alone
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``grade-1000-measure-1``
     - tile and top
     - release 3.0's layouts timed at 1.0 ns (tile -68.3, flat -54.8, top -8.4 ps), then release 3.0's RTL laid out at 1.0 ns through the final layout with the spare checks passed over: timing within reach, the tile's spare check fails at 63.03% at global route
     - +19.4 (tile), over +40 (top), +36.7 (flat)
     - 0
     - +10.5 (top, layout's view)
     - --
     - --
     - 2,144 (tile at global route)
   * - ``tile-budgets-1000-1``
     - top
     - release 3.0's routed top measured for the tile's port budgets and slew allowance at 1.0 ns: load valid 585, load data 680, store_ready 595, load_ready 580, store outputs 585 ps
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``grade-1000-tile-1``
     - tile
     - six repair variants of the 1.0 ns tile to the final layout; the head takes sign-off's output load and 20 ps of setup at global route
     - +31.3
     - 0
     - +5.6
     - 0
     - --
     - 2,141 at global route (62.95%)
   * - ``tile-hold-1``
     - tile
     - the tile's hold in 13 path classes on eight layouts at 1.0 ns, its repair margins set from the classes and each faster threshold of setup repair checked against hold: 341 hold buffers at global route against 489, every class floor kept, the spare check passed at every stage
     - +32.6
     - 0
     - +6.6
     - 0
     - 0
     - 2,126 at global route (62.51%)
   * - ``grade-signoff-1000-1``
     - tile and top
     - make signoff --record on f5df0f7: SIGNOFF PASS of ``vix_tile_1000`` and ``vix_unit_1000`` before the tile's hold repair by class, every project check passed; the top's hold margins derived again at 1.0 ns
     - +41.6 (tile), +77.0 (top)
     - 0
     - +5.5 (tile), +10.8 (top)
     - 0
     - 0
     - 2,141 (tile at global route)
   * - ``grade-signoff-1000-2``
     - tile and top
     - make signoff on e663580 stopped on the tile pin arrival check: the new top's ready outputs needed 580.2 of 580 ps; the budget moved to 585 ps
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``grade-signoff-1000-3``
     - tile and top
     - make signoff --record on 54ea3f7, 32 minutes, exit 0: SIGNOFF PASS of ``vix_tile_1000`` and ``vix_unit_1000``, every project check passed; renewed runs/signoff.csv
     - +39.6 (tile), +70.8 (top)
     - 0
     - +5.3 (tile), +10.2 (top)
     - 0
     - 0
     - 2,118 (tile), 3,214 (top without tiles)
   * - ``metal-trial-4``
     - tile and top
     - the neutral trial change in metal on both levels of release 4.0, against the committed base digests: frozen, equivalence, placement, routing, DRC and LVS pass, no other net moved, flat timing unchanged
     - +25.5 (tile), +65.4 (top), layout's view
     - 0
     - +6.2 (tile), +10.4 (top)
     - --
     - 0
     - --
   * - ``spare-reach-2``
     - tile and top
     - the reach of a spare gate on release 4.0's layouts: every class served at 20 um but the tile's staging (77 of 1,108 endpoints) and frontier step (7 of 19)
     - +39.6 (tile), +70.8 (top)
     - --
     - --
     - --
     - --
     - --
   * - ``release-8``
     - tile and top
     - make signoff SIGNOFF_FLAGS=--release from a clean checkout of ead2584, 43 minutes, exit 0: SIGNOFF PASS of ``vix_tile_1000`` and ``vix_unit_1000`` with the release bars, every project check passed, layouts equal to ``grade-signoff-1000-3``'s
     - +39.6 (tile), +70.8 (top)
     - 0
     - +5.3 (tile), +10.2 (top)
     - 0
     - 0
     - 2,118 (tile), 3,214 (top without tiles)
   * - ``ci-9``
     - tile and top
     - the landing checks on a clean clone of dde4cb3: 14 of 14 in 1,011 s beside ``release-8``
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``tile-reset-bound-1``
     - tile and top
     - the tile's rst_n bounds measured on the 1.0 ns top (448.0 ps of the top's, bounds 550 and 9,550 ps); two trials with them failed the store outputs' arrival check by 0.1 ps or the load data inputs' setup (+10.9 ps), so release 4.0 keeps 600 and 9,600 ps and the split stays open
     - --
     - --
     - --
     - --
     - --
     - 2,142 (tile at global route, trial)
   * - ``wide-outline-1``
     - tile and top
     - ``make OUTLINE=wide`` at 2b42bf9 and again at 66b1f72, with the outline as a setting of the flow: the tile's netlist, final DEF, abstract and SS view and the top's final DEF byte for byte those of ``release-8``
     - +39.6 (tile), +70.8 (top)
     - 0
     - +5.3 (tile), +10.2 (top)
     - 0
     - 0
     - 2,118 (tile), 3,214 (top without tiles)
   * - ``narrow-trial-1``
     - top
     - two trial narrow tops on a placeholder tile (the narrow abstract with release 4.0's timing views) set the narrow tile's budgets, slew tables, allowance and rst_n bounds before its synthesis; four of release 4.0's five budgets failed on layout A
     - +21.0 (A), +59.0 (B)
     - 0
     - +12.0 (A), +12.5 (B)
     - 0
     - 0
     - 3,220 (A), 3,226 (B), top without tiles
   * - ``narrow-power-1``
     - top
     - the narrow unit's virus power: 45.657 mW on the first narrow top, 45.287 mW with the data crossings kept from repair (which broke the slew tables), 45.593 mW released; the 44.9 mW target stays open
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``narrow-signoff-1``
     - tile and top
     - make signoff --record on the narrow part at 97f04e3, exit 0: SIGNOFF PASS of ``vix_tile_narrow_1000`` and ``vix_unit_narrow_1000``, every project check passed; virus power 45.593 mW over its target
     - +33.1 (tile), +86.0 (top)
     - 0
     - +5.5 (tile), +9.6 (top)
     - 0
     - 0
     - 2,122 (tile), 3,242 (top without tiles)
   * - ``metal-trial-5``
     - tile and top
     - the neutral trial change in metal on both narrow levels of ``narrow-signoff-1``: started from the narrow base digests, 3 nets routed anew, no other net moved, sign-off's frozen, equivalence and layout checks passed, 0 of 96 flat figures moved
     - +27.8 (tile), +82.6 (top)
     - 0
     - +5.5 (tile), +11.8 (top)
     - 0
     - 0
     - --
   * - ``spare-reach-3``
     - tile and top
     - the reach of a spare gate on the narrow layouts: every class served at 20 um but the tile's staging (158 of 1,108 endpoints; 721 at 10 um)
     - +33.1 (tile), +86.0 (top)
     - --
     - --
     - --
     - --
     - --
   * - ``release-9``
     - tile and top
     - make signoff SIGNOFF_FLAGS=--release from a clean checkout of 9c08815, 41 minutes, exit 0: SIGNOFF PASS of ``vix_tile_narrow_1000`` and ``vix_unit_narrow_1000`` with the release bars, every project check passed, layouts equal to ``narrow-signoff-1``'s
     - +33.1 (tile), +86.0 (top)
     - 0
     - +5.5 (tile), +9.6 (top)
     - 0
     - 0
     - 2,122 (tile), 3,242 (top without tiles)
   * - ``ci-11``
     - tile and top
     - the landing checks on a clean clone of 9c08815: 14 of 14 in 953 s beside ``release-9``
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``virus-power-account-1``
     - tile and top
     - the virus power of release 5.0's layouts split by ``make power-account``: the top's 7.988 mW by crossing group (load data 4.40 mW, 3.03 mW of it wire) and kind of cell, the tile's 4.7007 mW by kind, module and size; store data outputs up to 35.2 fF at SS against the context's 30 fF
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``tile-power-trial-1``
     - tile
     - the trial of the tile for release 5.1: a clock tree of BUFx4 and BUFx6f and sizing recovery at the spare costs, routed and extracted, saved at most 0.0750 mW a tile within its limits (0.0776 mW with hold under its floor) against 0.08 mW, so no release was made
     - +40.4 (best)
     - 0
     - +6.3 (best)
     - 0
     - --
     - 2,110
   * - ``goal-open-1``
     - top
     - release 5.0's unit signed off again whole after the limits gained the goal of 44.9 mW on ``power_mw``: SIGNOFF OPEN, 29 checks passed, the goal open at 45.593 mW under its pending row
     - +86.0
     - 0
     - +9.6
     - 0
     - 0
     - 3,242
   * - ``ci-12``
     - tile and top
     - the landing checks on a clean clone of 9f9b18b, after the trial: 14 of 14 in 946 s
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``arbiter-proof-1``
     - probe arbiter, RTL
     - proof of the service rule by k-induction (at most 6 pairs to others while a searcher waits), PASS; cover of the bound at step 12 for every searcher; the bound of 5 fails at step 12; the proof and the rule fail on mutants 96 and 109 and on ``>=`` in the pick, the rule at step 14 from reset
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``ci-13``
     - tile and top
     - the landing checks on a clean clone of 95803ed, with the probe arbiter proof: 14 of 14 in 1,045 s
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``solver-crosscheck-1``
     - proofs, RTL
     - every proof script in both modes on Yices and on z3 from a clean clone of e50e37b: all 25 tasks give the same verdict at the same step (30 s on Yices, 530 s on z3 in all); with the arbiter checker's sums 32 and 5 bits wide, the same again; the claim that Yices can pass a false property is withdrawn
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``ci-14``
     - tile and top
     - the landing checks on a clean clone of 80039fc, with the solvers named: 14 of 14 in 1,359 s (every check slower than in ``ci-13``, with no change to it)
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``mend-hold-1``
     - tile and top
     - the mended RTL laid out with release 5.0's flow (layout A): the tile's load data inputs at +3.3 ps of hold against their 5 ps floor, lost from global route's wire estimate; margins over release 5.0's layout and A, the load inputs' extra 4.4 to 6.1 ps; layout B keeps all 36 tile and 33 top class floors
     - +35.1 (A), +33.4 (B) (tile)
     - 0
     - +3.3 (A), +5.8 (B) (tile)
     - 0
     - 0
     - 2,126 (tile, B)
   * - ``frontier-proof-1``
     - tile RTL
     - the mended frontier step proved on windows in any order (prefix within the entries present, width, stall, progress, sorted windows unchanged), 3 covers reached; fails on the old step and on per-list prefixes; 1 to 2 s on Yices and on z3
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``mend-bench-1``
     - unit bench
     - seven jobs on lists out of order in ``directed`` and ``CYCLES`` over a core reset with its phase swept in ``core_reset``: release 5.0's RTL fails both (6 of 7 jobs hang; 11 faults), the mended RTL passes 26 of 26 in both simulators
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``metal-trial-6``
     - tile and top
     - the trial change in metal on layout B of both levels: frozen, equivalence, placement, routing, DRC, LVS and flat timing pass; 0 untouched nets moved
     - +20.8 (tile), +82.4 (top), unchanged
     - 0
     - +6.6, +10.8, unchanged
     - 0
     - 0
     - --
   * - ``mend-signoff-1``
     - tile and top
     - make signoff --record on the mended layouts, exit 0: SIGNOFF PASS of ``vix_tile_narrow_1000``, SIGNOFF OPEN of ``vix_unit_narrow_1000`` on the virus power goal alone (46.458 mW against 44.9); sustained 30.363 mW; every project check passed
     - +33.4 (tile), +70.9 (top)
     - 0
     - +5.8 (tile), +10.5 (top)
     - 0
     - 0
     - 2,126 (tile), 3,335 (top without tiles)
   * - ``solver-crosscheck-2``
     - proofs, RTL
     - every proof script in both modes on Yices and on z3 with the frontier proof: 30 of 30 tasks agree once the summary reads events at step 0 and skips induction traces; a second run under load timed out on z3's repeat proof (300 s)
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``ci-15``
     - tile and top
     - the landing checks on a clean clone of 5d937f5 with the frontier proof: 14 of 14 in 2,693 s, beside ``release-10`` on the same machine
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``release-10``
     - tile and top
     - make signoff --release from a clean clone of 5d937f5, exit 2: the same layouts byte for byte, SIGNOFF PASS of ``vix_tile_narrow_1000``, SIGNOFF FAIL of ``vix_unit_narrow_1000`` on the virus power goal alone (46.458 mW against 44.9), the record check passed
     - +33.4 (tile), +70.9 (top)
     - 0
     - +5.8 (tile), +10.5 (top)
     - 0
     - 0
     - 2,126 (tile), 3,335 (top without tiles)
   * - ``mend-power-1``
     - tile and top
     - the first mended layouts' virus power traced to hold buffers on the load data pins' own nets; input buffers at their pins with their nets held and HB2xp67 (B, 45.929 mW by the power checks), the trial's tree and sizing on it (C, tile 4.7696 mW), synthesis weighing power at 0.3 (E, tile 4.6697 mW, over the sized utilization) and 0.18 (F, 45.876 mW); F's top then mended for ``test_mode`` slew and a ``store_ready`` budget
     - --
     - --
     - --
     - --
     - --
     - 2,134 (tile, F)
   * - ``ci-16``
     - tile and top
     - the landing checks on a clean clone of bf75e5e: 14 of 14 in 2,494 s, beside ``make signoff`` on the same machine
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``mend-signoff-2``
     - tile and top
     - make signoff --record on the head's layouts: SIGNOFF PASS of ``vix_tile_narrow_1000``, SIGNOFF OPEN of ``vix_unit_narrow_1000`` on the virus power goal alone (45.821 mW against 44.9); at the release bars the unit fails on that goal; sustained 30.567 mW; every other project check passed, the tile's slew charges after they took both corners
     - +43.7 (tile), +73.5 (top)
     - 0
     - +5.3 (tile), +11.3 (top)
     - 0
     - 0
     - 2,134 (tile), 3,263 (top without tiles)
   * - ``crossing-drivers-1``
     - top
     - the head's top laid out again with each load data crossing one net, its port buffer sized for it and no repair buffer (251 BUFx12f gone, 26 port buffers larger); the top's own virus power 7.707 mW against 8.007, the unit 45.521 mW by the power check; tile pin slews and arrivals within their tables and budgets
     - +80.5 (top, final stage)
     - 0
     - +12.2 (top, final stage)
     - 0
     - 0
     - 3,207 (top without tiles)
   * - ``drivers-signoff-1``
     - tile and top
     - make signoff --record with the load data crossing drivers: SIGNOFF PASS of ``vix_tile_narrow_1000``, SIGNOFF OPEN of ``vix_unit_narrow_1000`` on the virus power goal alone (45.521 mW against 44.9, under release 5.0's 45.593), and at the release bars FAIL on that goal alone; sustained 30.487 mW; every project check after it passed
     - +43.7 (tile), +75.8 (top)
     - 0
     - +5.3 (tile), +11.3 (top)
     - 0
     - 0
     - 2,134 (tile), 3,207 (top without tiles)
   * - ``metal-trial-7``
     - tile and top
     - the trial change in metal on the head's layouts of both levels: frozen, equivalence, placement, routing, DRC, LVS and flat timing pass; 0 untouched nets moved
     - +37.4 (tile), +80.5 (top), unchanged
     - 0
     - +5.9, +12.2, unchanged
     - 0
     - 0
     - --
   * - ``spare-reach-4``
     - tile and top
     - the reach of a spare gate on the head's layouts: every top class served; the tile's staging 992 / 239 of 1,108 endpoints at 10 / 20 um, its control 213 / 204 of 234, compaction 820 of 821
     - +43.6 (tile), +75.7 (top)
     - --
     - --
     - --
     - --
     - --
   * - ``ci-17``
     - tile and top
     - the landing checks on a clean clone of b0374d1, with the load data crossing drivers: 14 of 14 in 2,543 s, beside the spare reach and a sign-off on the same machine
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``release-11``
     - tile and top
     - make signoff from a clean clone of 0b3818a, exit 0 in 4,665 s: the head's layouts rebuilt byte for byte (the unit's GDS but for its time stamps), tile SIGNOFF PASS, unit SIGNOFF OPEN on the virus power goal alone at 45.521 mW, every figure as ``drivers-signoff-1``
     - +43.7 (tile), +75.8 (top)
     - 0
     - +5.3 (tile), +11.3 (top)
     - 0
     - 0
     - 2,134 (tile), 3,207 (top without tiles)
