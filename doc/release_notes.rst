fumarole-vix release notes
==========================

Head after release 5.0
----------------------

The head mends two faults of release 5.0's RTL and lays both narrow levels
out again at the same outline, pins and grid, so every mask of both levels
and both abstracts change:

==========================  ==================================================
Item                        Change
==========================  ==================================================
Frontier step               Each cross-diagonal compare is ANDed with those of
                            the slots before it, so a window out of order
                            retires a prefix of each list within its entries
                            present and the job ends; sorted windows step as
                            before (``make frontier-proof``)
Job cycle count             ``cycles_q`` has no reset, so a core reset after
                            DONE leaves ``CYCLES`` as it was while the register
                            side still shows DONE
Interface                   A read taken by the second ``reg_clk`` edge after
                            a core reset takes effect still shows the job as
                            before the reset
Bench                       Seven jobs on lists out of order in
                            ``test=directed``, and ``CYCLES`` over a core
                            reset with its phase swept in ``test=core_reset``
Tile hold                   Margins over release 5.0's layout and the head's
                            first; the load inputs' repair extra is 6.1 ps
Tile inputs                 Each input buffer stands at its pin, and the pin's
                            net is held from later repairs; the data inputs'
                            delay cell is HB2xp67 (was HB1xp67)
Tile synthesis              Weighs power under the virus at 0.18, by the
                            bench's virus run on the RTL
Top repair                  ``test_mode`` read free when slew and load are
                            repaired on the global routes; crossings within
                            25 ps of their tile budget get the SLVT buffer of
                            least delay; register port inputs carry a 3.2 ps
                            hold extra, probe outputs 0.8 ps
Load data crossings         Each is one net from its port buffer to the tile
                            pin, held from repair, with the port buffer sized
                            for its own crossing (BUFx4f, or larger on 26 of
                            2,048); no repair buffer stands on them
==========================  ==================================================

The first mended layouts drew 46.458 mW under the virus
(``runs/mend-signoff-1.rst``): the tile's hold repair had put buffers on the
load data pins' own nets, far from the pins, and the top repaired those
crossings with 617 buffers (``runs/mend-power-1.rst``). With the tile's
inputs, synthesis and the top's repair above, ``make signoff
SIGNOFF_FLAGS=--record`` signed the head's tile off and ended the unit OPEN
on the virus power goal alone (``runs/mend-signoff-2.rst``): 45.821 mW
against 44.9 mW, 0.228 mW over release 5.0, 30.567 mW sustained. The
repair's BUFx12f beside the port buffer on 251 load data crossings drew
0.260 mW of that top's power (``runs/crossing-drivers-1.rst``). With the
crossings driven by their port buffers alone, ``make signoff
SIGNOFF_FLAGS=--record`` signed the tile off again and ended the unit OPEN on
the virus power goal alone (``runs/drivers-signoff-1.rst``): 45.521 mW
against 44.9 mW, 0.072 mW under release 5.0's 45.593 mW, 30.487 mW
sustained. The goal stays open, so the head is not a release and release 5.0
stays the last signed-off one. Every other target is met. ``make signoff`` from a clean clone rebuilt both levels' layouts byte for
byte, with the same verdicts and figures (``runs/release-11.rst``).

The head also adds a proof of the probe arbiter's service rule (``make
arbiter-proof``, ``runs/arbiter-proof-1.rst``): a searcher whose request
stays high is served before 6 pairs go to other searchers, counted from the
later of the request's rise and the end of a core reset. The proof fails on
sign-off's surviving mutants 96 and 109, which sign-off's mutant check
still counts as survivors of the locked bench, and on a pick that takes the
searcher last served.

The head also runs every proof under ``formal/`` once on Yices and once on
z3 (``make solver-crosscheck``, ``runs/solver-crosscheck-1.rst`` and
``runs/solver-crosscheck-2.rst``): all 30 tasks, the frontier proof's among
them, give the same verdict at the same step on both solvers. The arbiter
proof's configuration and record no longer say that the installed Yices can
pass a false property on sums, since no run showed one; the record carries a
correction at its end and its figures stand. The proof scripts take
``PROOF_SOLVER`` and ``PROOF_TIMEOUT``, CI installs z3 where it is missing
and prints both solvers' versions, and each landing check keeps the solver
it had.

Release 5.1, not made
---------------------

Release 5.1 was to bring the narrow unit's virus power within the goal of
44.9 mW that its locked limits now carry, with every other target of
release 5.0 kept. It was to go on only if a trial of the tile took at least
0.08 mW from each tile; the trial took at most 0.0750 mW within the tile's
limits (``runs/tile-power-trial-1.rst``, with the account in
``runs/virus-power-account-1.rst``), so no release was made. Release 5.0
stays the narrow part's release. The head adds ``make power-account`` and
the sizing recovery of the trial, off in both parts, and builds release
5.0's layouts unchanged.

Release 5.0
-----------

Release 5.0 is the narrow part of the 1 GHz grade: release 4.0's RTL and
function at 1.000 ns in the processor's slot of at most 260 um, with the
load and store interfaces on the top and bottom edges as before. The tile is
58.32 by 63.18 um and the unit 258.282 by 177.12 um, so every mask of both
levels and both abstracts are new. Release 4.0, the wide part, stays a
product.

==========================  ==================================================
Item                        Change
==========================  ==================================================
Outline                     A setting of the flow: ``OUTLINE`` names
                            ``flow/outline/narrow.mk`` (the default) or
                            ``flow/outline/wide.mk``, which give the tile's
                            die, the spine's height, the spare plans and
                            regions, the top's repair of the crossings, the
                            clock input, the hold margins and ``PART``
Part's files                ``constraints/grade_narrow_1000.tcl``, the slew
                            tables and allowance ``*_narrow_1000*``,
                            ``signoff/vix_tile_narrow_1000.toml`` and
                            ``signoff/vix_unit_narrow_1000.toml`` with their
                            locked limits, power sources, spare tables and
                            base digests with ``_narrow`` in their names
Tile budgets                From a trial narrow top on a placeholder tile,
                            before the tile's synthesis, at least 5 ps over
                            it: load valid 620 ps, load data 670,
                            ``store_ready`` 615, ready outputs 605, store
                            outputs 600, ``rst_n`` 485 and 9,485 ps; the
                            segment, lane and scan split of release 4.0
Top repair                  Every cell between a lane pin and a tile pin is
                            held out of the repairs; a trunk buffer under the
                            clock pin drives the wire down to the root
Hold                        Margins derived again on the narrow layouts, with
                            3.8 ps more on the tile's scan outputs and 0.2 ps
                            on the top's probe outputs
Spares                      Both plans placed again for the new outlines at
                            release 2.1's reach bounds
                            (``scripts/spare_plan_narrow.py``)
Pictures                    Congestion maps of both placed levels (``make
                            congestion-images``); each part's pictures carry
                            its suffix in ``doc/images/``
==========================  ==================================================

Release 5.0 is commit 9c08815. From a clean checkout of it, ``make signoff
SIGNOFF_FLAGS=--release`` builds both narrow levels from the RTL, runs every
project check and signs off both configurations with the release bars
(``runs/release-9.rst``). Release 4.0 builds the same way from commit
ead2584. At the head, ``make OUTLINE=wide tile unit`` builds the wide part's
layouts from the same scripts (``runs/wide-outline-1.rst``).

Known limitations of release 5.0
--------------------------------

* The unit draws 45.593 mW under the virus, over the 44.9 mW target
  (``signoff/pending``, ``runs/narrow-power-1.rst``). The crossings from the
  port buffers to the tile pins are 63 um long through M7 pin fields about
  80% full, and the repair's buffers on them add 0.5 mW. The sustained
  workload draws 29.891 mW, within 30.7 mW. The narrow unit's locked
  limits have since gained that target as a goal on ``power_mw``, so
  sign-off of release 5.0's layouts now lists it as open
  (``vix_unit_narrow_1000:goals:power_mw``), and the release that was to
  meet it was not made (below).
* The store data outputs carry up to 35.2 fF on the narrow top at SS, over
  the 30 fF of the tile's context; flat timing and the tile pin arrival
  check time them at their real load (``runs/virus-power-account-1.rst``).
* The tile's hold is thin: +5.5 ps on its scan hops in its own sign-off and
  in every tile instance flat, against +5 ps floors.
* The narrow hold margins rest on one layout of each level.
* A spare gate 20 um from the tile's staging logic serves 158 of its 1,108
  endpoints (721 at 10 um), so a change in metal there needs a spare close
  by (``runs/spare-reach-3.rst``). The trial change in metal covers
  functional mode in equivalence, and its scan chains were not flushed
  (``runs/metal-trial-5.rst``).
* The top's global route estimate of the tile pin slews moved by up to 15 ps
  between layouts of the same flow, and the estimate table of
  ``store_ready`` follows the extracted one (``runs/narrow-trial-1.rst``).
* The unit's control mutants 96 and 109 survive without a test or proof, as
  in release 4.0. The head after release 5.0 adds the arbiter proof, which
  catches both (``runs/arbiter-proof-1.rst``).
* The narrow abstracts are new, so ``make check-pins`` has no release to
  compare them with and only its self-tests run.
* A lane whose window holds its list out of order can run past its segment
  and never finish, so a job on lists that break the interface's order may
  not end; only a core reset stops it. Every earlier release has the same
  step. The head mends this (``runs/mend-bench-1.rst``).
* A core reset after DONE clears ``CYCLES`` one ``clk`` edge after it takes
  effect, while the register side still reads it behind its DONE view, so a
  read in the next two ``reg_clk`` cycles can return 0 or a torn count. The
  counter has cleared so since release 1.1. The head mends this.

Release 4.0
-----------

Release 4.0 is the 1 GHz grade of the unit: ``clk`` at 1.000 ns with release
3.0's function, on release 1.0's die, pins, pin order and grid. Both levels
are synthesized and laid out anew, so every mask of the tile and the top
changes; both abstracts equal release 1.0's.

==========================  ==================================================
Item                        Change
==========================  ==================================================
Grade                       ``constraints/grade_1000.tcl``: the period, the
                            bounds of one core period (1,000 ps) and the
                            tile's budgets; ``signoff/vix_tile_1000.toml`` and
                            ``signoff/vix_unit_1000.toml`` with the locked
                            limits of the grade
RTL                         ``vix_tile_staging``: the next ``ready_q`` formed
                            for both outcomes of the beat from registers
                            alone, ``load_valid`` selecting last, because the
                            credit loop measured -65.3 ps at 1.0 ns on
                            release 3.0's tile; proved equal to release 3.0's
                            RTL (``make rtl-equivalence``). No other module
                            changed
Tile budgets                Derived again from release 3.0's routed top: load
                            valid 585 ps, load data 680, ``store_ready`` 595,
                            ready outputs 585, store outputs 585, lane status
                            600, scan ports 720 in ``func``, ``rst_n`` 600;
                            the slew allowance again from release 3.0's
                            measured charges
Top's checks of the split   The repair limits the nets into tile pins to the
                            grade's slew tables, checked at global route and
                            routed, and ``make check-tile-pin-arrivals``
                            holds the routed top's delays to the tile's
                            budgets
Tile repair                 Outputs loaded as sign-off loads them, setup
                            repaired to 20 ps at global route, hold repaired
                            by path class (``flow/tile/hold_margins.tsv``)
                            with a check that takes back a faster threshold
                            where hold does not cover it
Top repair                  Release 3.0's settings; the scan order stage
                            follows chains through the inverters and buffers
                            that repair adds
Hand-off                    Both levels' views, spare tables and base digests
                            are renewed
==========================  ==================================================

Release 4.0 is commit ead2584. From a clean checkout of it, ``make signoff
SIGNOFF_FLAGS=--release`` builds both levels from the RTL, runs every project
check and signs off both configurations with the release bars
(``runs/release-8.rst``). Release 3.0,
the 900 MHz part, builds the same way from commit 1bb8170, release 2.2 from
9731733 and release 2.1 from 47b0acf.

Known limitations of release 4.0
--------------------------------

* The tile's hold is thin: +5.3 ps in its own sign-off and +6.2 ps in every
  tile instance flat, against +5 ps floors. The load data inputs' change
  from global route to sign-off ran from 2.1 to 5.6 ps over seven layouts
  (``runs/tile-hold-1.rst``), so a new layout can miss; ``make signoff``
  checks every class floor on the final layouts.
* The top's delays meet the tile's budgets with 1.4 ps to spare on the load
  valid inputs and 4.3 ps on the ready outputs. A change of the tile's
  budgets can move synthesis to another build: at 590 ps on the ready
  outputs it took one 22.6 um2 larger, which overfilled the tile.
* The tile's area leaves 4.3 um2 under the sized netlist check and 8 um2
  under the spare check at global route.
* A spare gate 20 um from the tile's staging logic serves 77 of its 1,108
  endpoints at 1.0 ns (756 at 10 um), so a change in metal there needs a
  spare close by (``runs/spare-reach-2.rst``). The trial change in metal
  covers functional mode in equivalence, and its scan chains were not
  flushed (``runs/metal-trial-4.rst``).
* The unit's control mutants 96 and 109 survive; both change only the order
  in which the probe arbiter serves its searchers, which the interface
  leaves free, and neither has a test or proof at this release (the head
  after release 5.0 adds one). Mutants 102, 105 and 108
  (release 3.0's 103, 107 and 109) are proved by ``make mutant-proofs``. The
  tile's mutant 24, in the new staging form, survives the locked bench and
  fails the RTL equivalence.
* The tile bounds ``rst_n`` to 600 ps in ``func`` and 9,600 ps in ``shift``,
  the 900 MHz derivation. The 1.0 ns top takes 448 ps to the farthest tile
  pin, which gives 550 and 9,550 ps; two trials with those failed the store
  outputs' arrival check by 0.1 ps or left the load data inputs at +10.9
  ps, so the split stays open
  (``runs/tile-reset-bound-1.rst``). The unit's own ``rst_n`` bound passes in
  the top's sign-off and flat timing.
* The top's hold margins were derived again on one 1.0 ns layout and kept;
  the load and ``store_ready`` inputs read 1.9 and 1.3 ps over their margins
  there and kept their floors without buffers
  (``runs/grade-signoff-1000-1.rst``).
* Release 3.0's limitations on the register block's equivalence report, the
  bench's flag self-test and ``CYCLES`` still hold.


Release 3.0
-----------

Release 3.0 is a new base of the top on release 2.1's tile. ``STATUS`` bit
3, ``IGNORED``, which release 2.2 made in metal alone, is now ordinary logic
in the register block, and the top is laid out again with its hold repair
planned by path class. The function is release 2.2's, the grade, die, pins,
floorplan and grid are release 2.1's, and the tile, its eight instances, its
views, spare table and base digest are release 2.1's.

==========================  ==================================================
Item                        Change
==========================  ==================================================
Register block              ``ignored_q`` holds the flag true, cleared by the
                            block's synchronous clear and an accepted start,
                            set by an acknowledged start write, read as
                            ``STATUS`` bit 3 while the core is alive
Bench                       Release 2.2's patched bench is the locked bench,
                            with the run ``test=ignored``
Proofs                      The flag's k-induction proof on ``ignored_q``
                            (``make ignored-flag-proof``), and sequential
                            equivalence with release 2.2's patched block, the
                            flag's register paired inverted (``make
                            register-equivalence``)
Top repair                  Port budgets counted from two references in a
                            repair copy of the constraints; hold margins by
                            path class (``flow/unit/hold_margins.tsv``);
                            setup repaired to 45 ps
Scan                        The top's chains ordered by clock-tree leaf after
                            the tree, in ``scan_chains_ordered.tsv``
Tile pins                   The repair holds each tile pin group to release
                            2.1's slew, checked at global route and on the
                            routed top
Hand-off                    The top's views, spare table and base digest are
                            renewed; the tile's are release 2.1's
Masks                       Every mask of the top changes; the tile's GDS is
                            release 2.1's
ECO 2                       Its patches, stages and sign-off configuration
                            left the build; release 2.2 builds from 9731733
==========================  ==================================================

Release 3.0 is commit 1bb8170. From a clean checkout of it, ``make signoff
SIGNOFF_FLAGS=--release`` builds both levels from the RTL, checks that the
rebuilt tile matches release 2.1's digest, lays out the new top, runs every
project check and signs off both configurations with the release bars
(``runs/release-7.rst``). Release 2.2 builds the same way from commit
9731733, and release 2.1 from commit 47b0acf.

Known limitations of release 3.0
--------------------------------

* The hold margins of the port classes rest on one layout of the new flow
  and on the trial of ``unit-hold-margin-1``. Release 2.1's port changes are
  left out, because its repair chose its port references before any wire
  was estimated. The probe inputs keep the least margin over their flat
  floor (``runs/unit-repair-1.rst``).
* The repair stages choose the port references on wires estimated from
  placement, and the stage view of ``make hold-classes-unit`` reads the
  probe inputs up to 7 ps off the repair's own figure, so the derived
  changes carry that error.
* Scan hops are repaired to the internal margin of 12.5 ps where 8.5 ps
  would do, since the repair takes one margin.
* Equivalence of the register block covers its registers as the tool pairs
  them, and its report names 64 pairs. The register block's bench no longer
  has a self-test with bad flag blocks; the flag's proof and its self-test,
  the equivalence's self-test and the flag's mutants cover that ground.
* Release 2.1's limitations on the tile still hold: its hold at FF of
  +7.4 ps in sign-off and +7.5 ps flat, the frontier endpoints that no
  spare gate can serve, and its slew allowance, which steers repair only.
  The top's charges now lie under it. Release 2.0's limitations on the
  surviving mutants and ``CYCLES`` still hold.
* The trial change in metal on the new top covers functional mode in
  equivalence, and the changed netlist's scan chains were not flushed
  (``runs/metal-trial-3.rst``).


Release 2.2
-----------

Release 2.2 is release 2.1 with ``STATUS`` bit 3, ``IGNORED``, added as
ECO 2 in the metal and via layers alone. The flag records a start written
while a job was busy, which is acknowledged and ignored as before
(``doc/interface.rst``). The tile, its views and its sign-off are release
2.1's, and the top's base layers are release 2.1's, which its base digest
vouches for.

==========================  ==================================================
Item                        Change
==========================  ==================================================
Register block              ``STATUS`` bit 3: set by every start acknowledged
                            while BUSY reads 1, cleared by an accepted start,
                            the register reset and while the block sees the
                            core in reset; patch ``eco/eco2_rtl.patch``
Bench                       The flag checked on every ``STATUS`` read, the
                            ``registers`` run's final ``STATUS`` 0xE, and the
                            run ``test=ignored``; patch
                            ``eco/eco2_bench.patch``
Proof                       The flag's rules by k-induction,
                            ``make eco2-flag-proof``
Top, in metal               13 spares of clusters ``c09``, ``c11``, ``c25``
                            and ``c40`` rewired, 27 nets routed again with
                            every other net held and keep-outs beside held
                            wires (``eco/eco2_map.tsv``, ``eco/eco2_nets.txt``)
Masks                       M1 to M6 and V1 to V5
                            (``doc/handoff/vix_unit_layers_eco2.tsv``)
Hand-off                    Views of the changed top from ``make
                            eco2-views``, and release 2.2's spare table,
                            ``doc/handoff/vix_unit_spares_eco2.tsv``
Sign-off                    ``signoff/vix_unit_900_eco2.toml``, with
                            ``[frozen]`` on release 2.1's rebuilt top
==========================  ==================================================

Release 2.2 is commit 9731733. From a clean
checkout of it, ``make signoff SIGNOFF_FLAGS=--release`` builds release 2.1's
two levels from the RTL, signs them off, makes ECO 2 in metal on the routed
top, runs its checks and signs it off with the release bars
(``runs/release-6.rst``). Release 2.1
stays buildable from commit 47b0acf. The patches are folded into ``rtl/``
and ``tb/`` only when the next base is made.

Known limitations of release 2.2
--------------------------------

* Existing endpoints move by more than 1 ps: 96 in func mode and 101 in
  shift mode that no changed net reaches, by up to 6.4 ps, and 9 and 35 of
  the 44 that a tapped net reaches, by up to 52 ps of setup with 1.7 ns
  left. The metal
  stages route every tapped net again whole, so its old neighbours lose
  their coupling, and new wires add some on M2 and M3 beside the pins. The
  item is open in ``signoff/pending`` (``runs/eco2-layout-1.rst``).
* With ``c11``'s gates used, a free NAND2, NOR2, AOI22 or OAI22 lies up to
  17.69 um from a row site of the control region, against the 10 um that
  the plan asks of the spares. A further change over the register block's
  write decode must reach ``c07`` or ``c13``.
* A core reset shows in bit 3 only through the register block's synchronizer,
  so the bench leaves the flag free for 4 ``reg_clk`` cycles after a core
  reset takes effect, as the interface does. A block that drops the
  ``core_alive`` term from the flag's read view passes every bench run, and
  only the proof covers that term.
* Equivalence covers functional mode only. The scan chains were flushed on
  the changed netlist, and no scan pattern was generated.
* Release 2.1's limitations still hold. Its note on the top's probe inputs
  is corrected here: flat timing counts their budgets from the mean clock
  arrival over all registers, the tiles' included, which at FF is 190.2 ps
  against the top's own 201.5 ps, so flat timing starts the budget earlier
  and gives less hold (``runs/unit-hold-margin-1.rst``).

Release 2.1
-----------

Release 2.1 is release 2.0 with spare cells in both levels, so that later
fixes can be made in the metal and via layers alone. The function, RTL,
testbench, model, grade, outlines, pins, pin order, rows and grid are
release 2.0's. The spares exist only in the layouts and their netlists.

==========================  ==================================================
Item                        Change
==========================  ==================================================
Tile spares                 17 clusters of NAND2, NOR2, INV, BUF, AOI22,
                            OAI22, XOR2 or XNOR2, a TIELO and one SDFH flop,
                            19.6 um2 (0.58% of the core); SLVT gates in the
                            nine over the frontier and match logic
Top spares                  58 clusters with two flops each, 128.5 um2; 12
                            over the register block on ``reg_clk``, stitched
                            as pairs in its chain; SLVT gates in the three
                            over the count collector
Spare stage                 ``4_1_spares`` after global placement at both
                            levels; every later stage checks the spares
Spare check                 ``make check-spares``: kinds, thresholds, clocks,
                            whole clusters, area, utilization and reach
Hand-off tables             Spare tables and base digests of both levels in
                            ``doc/handoff/``
Changes in metal            Stages in ``eco/metal.mk``, tried on both levels
                            (``runs/metal-trial-2.rst``)
Tile layout                 Repairs the input paths against a fixed slew
                            allowance, ``constraints/tile_slew_allowance_900.tcl``
Slew table and charges      Make stages in ``build/slews`` on an extraction
                            of each routed level, rebuilt when a layout
                            changes
Top hold margin             30 ps at global route, 28 ps after the tree
Scan chains                 Tile 290 and 291 flops, top ``clk`` 1,546 and
                            1,547, top ``reg_clk`` 138
==========================  ==================================================

``doc/plan.rst`` derives the reach of a change in metal from the measured
slack of the tight paths and the measured cost of a spare gate, and places
the clusters by it.

Release 2.1 is commit 47b0acf. From a clean checkout of it, ``make signoff
SIGNOFF_FLAGS=--release`` builds both levels from the RTL, compares them
with the committed base digests, runs every project check and signs off both
configurations with the release bars (``runs/release-5.rst``).

Known limitations of release 2.1
--------------------------------

* Hold at FF is thinner than release 2.0's. The tile reads +7.4 ps in
  sign-off's timing (release 2.0: +8.4 ps), because the spares and the
  input repair take the room under the tile's utilization bound that more
  hold buffers would need (``runs/tile-spares-1.rst``). Flat timing reads
  +7.5 ps inside each tile instance (release 2.0: +8.7 ps) and +3.6 ps at
  the top's probe input ports, because it counts their budgets from the
  tiles' registers, which arrive later than the top's own
  (``runs/grade-signoff-3.rst``).
* The worst frontier endpoints and the two staging ready registers cannot
  pay for an added gate at any spacing that the tile's spare area allows. A
  fault there can be fixed in metal only by replacing a gate with an SLVT
  spare nearby, and otherwise needs new base layers (``doc/plan.rst``).
* The tile's slew allowance steers repair only. The charges measured on the
  final layouts exceed it by up to 6 ps on three groups, and sign-off
  charges the measured values.
* The trial change in metal moved no other net, and a plain incremental
  route moved none either in those cases, so the trial does not show what
  holding the other nets saves. The trial's equivalence covers functional
  mode only, and its scan chains were not flushed.
* Release 2.0's limitations on the input slew charges, the surviving
  mutants and ``CYCLES`` still hold.

Release 2.0
-----------

Release 2.0 is the 900 MHz grade of the unit: ``clk`` at 1.111 ns, with the
function, RTL and testbench of release 1.1. ECO 1's patches are folded into
``rtl/`` and ``tb/``, so the head builds the counter from its sources. The
layouts of both levels are built again at the new period on release 1.0's
outlines, pins, pin order, rows and grid. The grade's period, the bounds of
one core period and the tile's port budgets are in
``constraints/grade_900.tcl``, and its sign-off configurations are
``signoff/vix_tile_900.toml`` and ``signoff/vix_unit_900.toml``.

==========================  ==================================================
Item                        Change
==========================  ==================================================
``clk``                     1.111 ns in ``func``; ``reg_clk`` and shift as
                            before
Crossing and reset bounds   1,111 ps; the tile's ``rst_n`` bounds 710 ps in
                            ``func`` and 9,600 ps in ``shift``
Tile port budgets           Derived again from the top's measured delays
                            (``doc/plan.rst``)
Synthesis                   Both levels aim at 80% of the period
Top hold margin             20 ps at global route, 18 ps after the tree
Layouts, netlists, views    New at both levels
Pins, outlines, grid        Unchanged (``runs/pins-compare-1.rst``)
Registers and function      Unchanged from release 1.1
Testbench                   The clocks start at the run's period and phase,
                            ``clk`` runs at exactly 1,111 ps, and every run
                            checks each ``clk`` edge (below)
Tile sign-off               Charges each input group the setup slack that
                            the unit's measured input slews cost it
==========================  ==================================================

Release 2.0 is commit d1da0b7. From a clean checkout of it, ``make signoff SIGNOFF_FLAGS=--release`` builds both levels
from the RTL, runs every project check, signs off both configurations with the
release bars and writes the views, IR maps, reports and workload power
(``runs/release-4.rst``). Commit 4524f6b was the first candidate. Its layouts
are the release's, but its bench failed at 1.111 ns and both verdicts were
SIGNOFF OPEN (``runs/release-3.rst``).

Changes in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~

The bench of release 1.1 started ``clk`` and ``reg_clk`` from their declared
defaults (1.25 ns and a 1.0 ns phase) before it read ``+period_ns`` and drew
the seed's phase. At 1.111 ns every ``clk`` edge then lay 69 ps after the
edge that the bench computed, a start acknowledged in that gap was expected
one edge late, and the ``CYCLES`` check failed on correct RTL in
``test=handshake,seed=7``, two random runs and 24 of the 54 reset-spread runs
(``runs/bench-cycles-900-1.rst``). The two equal half periods of 555.5 ps also
ran as 556 ps, so ``clk`` ran at 1.112 ns.

Only the clock start and the edge arithmetic of ``tb/vix_unit_tb.sv`` changed
for this. Both clocks wait for the run's settings, ``clk`` is a whole number
of picoseconds high and low (555 and 556 ps at 1.111 ns, 625 and 625 at
1.25 ns), and the edge count, ``on_edge`` and the window figures use the same
first edge and period. A check was added that faults on any ``clk`` edge that
the arithmetic does not give, and ``make bench-clock-selftest`` shows it
failing on the old start. No check, run, seed, bound or allowance was removed
or widened (``runs/bench-4.rst`` holds the diff). The bench also reads
every ``LANE_COUNT`` as 0 after each core reset, and ``STATUS``, ``TOTAL`` and
the counts once the mid-stream reset has ended (``runs/mutants-900-1.rst``).

Known limitations of release 2.0
--------------------------------

* Hold at FF is +8.4 ps in the tile's sign-off and +8.7 ps flat. The tile's
  utilization, 62.1% of a fixed outline, leaves little room for more hold
  buffers.
* The tile's sign-off cannot take the unit's input slews as transitions,
  because it requires a driving cell on every input and OpenSTA then ignores
  an input transition, and it refuses an assigned one. It charges each input
  group the setup slack that its measured slews cost instead
  (``runs/tile-context-3.rst``). Hold keeps the driver's sharper edges, and
  ``clk`` is not charged. Flat timing remains the check with the unit's own
  wires.
* The charges and the slews table follow the present layouts. ``make
  signoff`` checks both again, and a new layout needs ``make tile-pin-slews
  tile-slew-charges``. After release 2.0 both became make stages in
  ``build/slews`` that follow the routed layouts (``runs/tile-slews-1.rst``).
* Four control mutants of the unit survive (16 of 20 caught, 14 needed).
  Mutants 103, 107 and 109 are proved to change no port value that the
  interface fixes (``make mutant-proofs``), and 96 changes only the order of
  the probe reads, which the interface leaves free
  (``runs/mutants-900-1.rst``).
* Release 1.1's limitations on ``CYCLES`` still hold: the bench checks the
  count below 2\ :sup:`15` cycles, saturation and hold rest on the proof
  (``make cycles-proof``), and no sign-off mutant falls in the count logic.

Release 1.1
-----------

Release 1.1 adds ``CYCLES``, a read-only register at 0x18 that gives the
``clk`` cycles of the last job, from the edge at which the core takes its
start to the edge at which it sets DONE. The driver reads it with ``TOTAL``
to report a job's throughput. The interface specification
(``doc/interface.rst``) gives the count in port events and its value around
resets, and the reference model gives it for every job.

The change is ECO 1 on the routed top of release 1.0. The released RTL and
scripts are unchanged, so the same commit still builds release 1.0. The RTL
and testbench change is a patch in ``eco/``, the layout change is a scripted
ECO in ``eco/`` on release 1.0's routed top, and the ECO is signed off by its
own configuration, ``signoff/vix_unit_eco1.toml``, with the same limits and a
``[frozen]`` table against release 1.0. The tile is unchanged.

==========================  ==================================================
Item                        Change
==========================  ==================================================
Registers                   ``CYCLES`` at 0x18, new
Job controller              A 32-bit saturating counter on ``clk``
Register block              Word 6 reads the counter while DONE is seen
Top layout                  226 cells added (32 registers, 138 gates of their
                            cones, 38 of the read term, a clock leaf and 17
                            repair buffers), none moved or removed
Scan                        The first top ``clk`` chain holds 1,516 flops
Pins, outline, grid         Unchanged
Tile                        Unchanged
Tile sign-off               Times the tile with 30 fF on every output, as
                            the unit loads them (``runs/tile-context-1.rst``)
==========================  ==================================================

Building releases
-----------------

Each release builds from its own commit. Release 2.0 stays buildable from
d1da0b7 and release 2.1 from 47b0acf as below. The head builds release 2.1,
the 900 MHz grade with spare cells, and then release 2.2 from it in metal: its RTL and testbench hold the
``CYCLES`` counter, and its constraints give ``clk`` a period of 1,111 ps. Check the release's commit out
into a clean worktree of its own (for example ``git worktree add ../vix-1.1
d24cbaf``), with an empty ``build/``, and use the tools that
``tools/README.rst`` names at that commit.

=======  ========  ==========================================  =======================================
Release  Commit    Command                                     Result
=======  ========  ==========================================  =======================================
1.0      89d4b0f   ``make signoff SIGNOFF_FLAGS=--release``    Both levels from the RTL to GDS, every
                                                               project check, and the whole sign-off
                                                               of ``vix_tile`` and ``vix_unit`` with
                                                               the release bars (``release-1``)
1.1      d24cbaf   ``make signoff SIGNOFF_FLAGS=--release``    Release 1.0 rebuilt and signed off as
                                                               above, then ``make eco-signoff``: ECO 1
                                                               on the rebuilt routed top, its checks,
                                                               and the whole sign-off of
                                                               ``signoff/vix_unit_eco1.toml``
                                                               (``release-2``)
2.0      d1da0b7   ``make signoff SIGNOFF_FLAGS=--release``    Both levels of the 900 MHz grade from
                                                               the RTL to GDS, every project check,
                                                               and the whole sign-off of
                                                               ``vix_tile_900`` and ``vix_unit_900``
                                                               with the release bars (``release-4``)
2.1      47b0acf   ``make signoff SIGNOFF_FLAGS=--release``    Release 2.0's grade with the spare cells
                                                               of both levels from the RTL to GDS,
                                                               every project check, the comparison
                                                               with the committed base digests, and
                                                               the whole sign-off of ``vix_tile_900``
                                                               and ``vix_unit_900`` with the release
                                                               bars (``release-5``)
2.2      9731733   ``make signoff SIGNOFF_FLAGS=--release``    Release 2.1 rebuilt and signed off as
                                                               above, then ``make eco2``: ECO 2 in
                                                               metal on the rebuilt routed top, its
                                                               checks and hand-off, and the whole
                                                               sign-off of ``vix_unit_900_eco2`` with
                                                               the release bars (``release-6``)
=======  ========  ==========================================  =======================================

At the head, ``make tile unit views`` builds release 2.1's layouts and views
alone, ``make eco2-layout`` then builds release 2.2's top in
``build/eco2/metal/vix_unit/`` from release 2.1's routed top, and ``make
eco2-views`` writes release 2.2's views into ``build/eco2/views/``. The
tile's views of release 2.2 are those of release 2.1.

At d24cbaf, ``make tile unit views`` builds release 1.0's layouts and views
alone, ``make eco`` then builds release 1.1's top in ``build/eco/`` from
release 1.0's routed top, and ``make eco-views`` writes release 1.1's views
into ``build/eco/views/``. The tile's views of release 1.1 are those of
release 1.0. The commands under "Rebuilding the views" below are those of
release 1.0's commit.

Known limitations of release 1.1
--------------------------------

Those of release 1.0 below still hold, and these are added:

* The testbench checks ``CYCLES`` exactly in every job that it runs to DONE,
  and its jobs take at most 21,224 cycles, so it checks the count below
  2\ :sup:`15` only. Saturation, the hold while DONE is up and the step of
  one are proved on the job controller alone (``make eco-formal``, now
  ``make cycles-proof``). The read
  of the count at 0x18 is covered by the bench and by sign-off's equivalence
  checks, not by the proof.
* The testbench's ``reg_clk`` always starts at the same phase, so it never
  sees a start acknowledged at a ``clk`` edge or a late-resolving request
  synchronizer, and no run cancels a start by a register reset after a job
  has set DONE.
* No mutant of the sign-off draw falls in the new count logic. The count's
  own check was shown to fail on counts one high and one low
  (``make eco-bench-selftest``, now ``make bench-cycles-selftest``).
* Hold at FF is +7.9 ps in sign-off and +5.4 ps flat. Flat setup at SS,
  +15.4 ps, rests on a delay term of the router's timer that depends on the
  tile instance's name (``runs/flat-trace-1.rst``). OpenROAD's timer gives
  the flat worst as +30.5 ps.
* The tile's sign-off bounds the output loads that the unit gives, not the
  input slews. Flat timing times the tile's inputs with the unit's wires.

Release 1.0
-----------

Release 1.0 holds the sparse index intersection unit ``vix_unit`` at
``MERGE_WIDTH`` 8: eight placed copies of the hardened lane tile
``vix_tile`` under the top level, in ASAP7 at 800 MHz. It contains the RTL,
the testbench and reference model, the constraints of the ``func`` and
``shift`` modes, the flow of both levels from synthesis to GDS, the sign-off
configurations, and the documents listed in the README. Layouts and views are
not committed. You rebuild them from the release commit as described below.

The release commit and the runs that signed it off are named in the README's
table of targets and results.

Rebuilding the views
--------------------

Run every command from the top of a clean checkout. ``build/`` may be a link
to a folder of your own. Each stage reruns only when the content of its
inputs changes.

============================================  ===================================================
Command                                       Result
============================================  ===================================================
``make tile``                                 The routed tile in ``build/vix_tile/``, with its
                                              GDS, its views for the top, equivalence with the
                                              RTL and its floorplan and clock checks
``make unit``                                 The routed top in ``build/vix_unit/``, with its
                                              GDS, flat timing and its floorplan and clock checks
``make views``                                The hand-off views of both levels in
                                              ``build/views/``: GDS, LEF, Liberty at SS, TT and
                                              FF, the netlist with and without physical cells,
                                              SPEF and the SDC of each mode
``make check-views``                          Reads every view back and compares it with the
                                              routed layout
``make timing-reports``                       Setup, hold and limit reports of both levels and
                                              flat, in each mode at SS and FF, in
                                              ``build/reports/``
``make workload-power``                       Power and activity of the virus and sustained
                                              workloads at both levels, in ``build/power/``
``make ir-maps``                              IR maps of the top and of each tile instance at
                                              1.25 times virus power, in ``build/ir/``, from the
                                              last whole sign-off runs
``make signoff``                              All of the above, the scan flush, the four-state
                                              and reset spread runs, and the whole sign-off of
                                              both levels
``make signoff SIGNOFF_FLAGS=--release``      The same with the release bars, which allow
                                              nothing open
============================================  ===================================================

The flow needs the tools and versions listed in ``tools/README.rst``, the
installed ``signoff`` command and the ASAP7 platform of OpenROAD's flow
scripts.

Known limitations
-----------------

* The unit holds about 126,000 placed cells without fill, against the first
  estimate of 226,000. The tile synthesizes to about 11,500 cells at
  ``MERGE_WIDTH`` 8, the nearest of the allowed widths to the estimate, and
  is neither padded nor cut.
* The kit has one set of extraction rules, so one SPEF serves every corner,
  and setup at SS and hold at FF use the same parasitics.
* Static IR drop only. No dynamic drop, electromigration, crosstalk or noise
  analysis was run.
* The virus pattern is the one with the highest tile power. The earlier
  pattern, which toggles the load ports more, gives a higher local drop in the
  tile's pin-edge rows. Both patterns are within the limit (see
  ``runs/virus-patterns-1.rst``).
* Timing reports and sign-off time SS and FF. TT is used for power and IR
  drop only.
* The top's power counts every tile at the power of ``u_tile_0`` under the
  same workload.
* The hold margins are thin at FF: a few picoseconds at the top and in flat
  timing (see the README).
* Four mutants of the control-logic draw survive the mutant check (96, 103,
  107 and 109), each listed with its reason in ``runs/bench-2.rst``: the
  interface leaves the behaviour free, or the mutant is equivalent.
* No run captures test patterns in test mode. The bench checks only the
  reset bypass with ``test_mode`` at 1, and the scan flush checks shifting.
* The GDS view is not read back by ``make check-views``. Sign-off's ``drc``
  and ``lvs`` checks read it.
