spare-reach-1: class slacks and the cost of a spare gate at a distance
======================================================================

These runs measured, on release 2.0's routed tile and top, how much setup
slack each tight path class keeps at SS in ``func`` and what one gate added
by a change in metal costs at 2 to 20 um from the fault. The layouts are
copies of release 2.0's ``final.odb`` of both levels (their DEF equal to the
release build's), and the class slacks use the SS extraction of release
2.0's sign-off runs ``vix_tile_900`` and ``vix_unit_900``, whose worst setup
figures are those of ``release-4`` (+32.9 and +59.8 ps). The command was::

  make spare-reach spare-reach-selftest THREADS=4 \
    REACH_TILE_RUN=<release 2.0 build>/signoff/vix_tile_900 \
    REACH_UNIT_RUN=<release 2.0 build>/signoff/vix_unit_900

``scripts/spare_reach_slack.tcl`` times the classes, 180 sessions of
``scripts/spare_reach_trial.tcl`` make the trials, and
``scripts/spare_reach.py`` fits the cost and derives the reach into
``build/reach/reach.tsv`` and ``reach_fits.tsv``. A trial session takes
about 2 seconds on the tile and 5 on the top, and the whole command took 8
minutes 50 seconds from an empty ``build/reach``. It ran twice from empty,
the second time with the committed scripts, and gave the same 180 trial
results and the same tables.

Class slacks
------------

The router read every SDC of sign-off's ``func`` mode at the global level
and timed without its term for inputs that switch together
(``SIGNOFF_TIMER_HOOK``). It then gives the tile's worst setup slack as
+32.8 ps against sign-off's +32.9 ps, and the top's as +59.7 ps against
+59.8 ps. Without the hook (``make spare-reach-slack SIGNOFF_TIMER_HOOK=
REACH_BUILD=build/reach-joint``) the tile reads +30.0 ps and the frontier
step +48.5 ps. With it::

  spare reach slack, tile: worst setup slack +32.8 ps
  spare reach slack, tile: frontier_step              19 of   19 endpoints timed, worst +49.8 ps, median +74.6 ps
  spare reach slack, tile: window_compare             25 of   25 endpoints timed, worst +113.8 ps, median +189.1 ps
  spare reach slack, tile: compaction                821 of  857 endpoints timed, worst +208.8 ps, median +335.4 ps

A class is a set of end registers, only their D pins, with the worst path
from its starts. In the tile the frontier step ends at the read pointers
(``u_staging_a.read_q``, ``u_staging_b.read_q``) and the step counts and
edge flag of ``u_frontier``, the window compare at ``step_hit`` and the
partner registers, compaction at ``u_store`` from the step register, and the
record position adder at ``u_store`` and the position counters of
``u_compact`` from those counters and the step counts. In the top the
register block is split by clock: ``reg_clk`` to ``reg_clk``, the crossings
from ``clk`` into it and those from it into the job controller. Each
endpoint's slack, place and worst path's cells are in
``build/reach/LEVEL_slack.tsv`` and ``.cells.tsv``.

Endpoints by setup slack in ps:

===================  =====  ======  ========  =====  =====  ======  =======  =======  =======  ====
Class                Ends   Worst   Median    25-50  50-75  75-100  100-150  150-200  200-300  300+
===================  =====  ======  ========  =====  =====  ======  =======  =======  =======  ====
Tile frontier step   19     +49.8   +74.6     1      10     5       1        1        0        1
Tile window compare  25     +113.8  +189.1    0      0      0       8        9        8        0
Tile compaction      821    +208.8  +335.4    0      0      0       0        0        234      587
Tile position adder  832    +234.6  +533.8    0      0      0       0        0        16       816
Tile staging         1,108  +33.5   +200.1    2      0      1       61       488      556      0
Tile control         234    +102.5  +867.5    0      0      0       4        23       18       189
Top job controller   139    +129.3  +750.9    0      0      0       3        3        21       112
Top register block   112    +958.2  +2,237.7  0      0      0       0        0        0        112
Top ``clk`` into it  37     +314.1  +456.7    0      0      0       0        0        0        37
Top it into ``clk``  65     +808.1  +929.9    0      0      0       0        0        0        65
Top searchers        1,841  +94.7   +203.2    0      0      6       400      491      213      731
Top probe arbiter    178    +166.6  +242.6    0      0      0       0        49       61       68
Top count collector  231    +59.7   +350.9    0      3      2       17       24       42       143
Top segment writer   51     +190.2  +307.7    0      0      0       0        5        19       27
Top lane ports       552    +256.8  +838.6    0      0      0       0        0        6        546
===================  =====  ======  ========  =====  =====  ======  =======  =======  =======  ====

No class has an endpoint below +33.5 ps. The tile's worst endpoint, +32.8 ps
from ``scan_in[0]`` to ``u_store.port_data_q[27]`` SI, is a scan path that
carries no function in ``func`` and is in no class. The staging class's two worst
endpoints are the ready registers, from ``load_a_valid`` (+33.5 ps) and
``load_b_valid`` (+36.6 ps). Its next endpoint is at +99.2 ps.

Places in um, the endpoints' full range and the 5th to 95th percentile of
the cells on their worst paths:

=====================  ===========  ===========  ===========  ===========
Class                  Ends x       Ends y       Logic x      Logic y
=====================  ===========  ===========  ===========  ===========
Tile frontier step     36.3-61.6    15.0-30.6    27.7-54.8    19.0-39.6
Tile window compare    38.9-50.9    14.4-29.8    27.7-62.6    16.3-42.0
Tile compaction        1.9-67.9     1.2-15.3     11.6-43.0    5.3-16.6
Tile position adder    1.9-60.6     1.2-16.3     7.1-44.3     4.7-15.0
Tile staging           2.8-77.5     8.2-44.7     4.9-76.5     1.2-39.8
Tile control           1.9-61.3     4.2-28.8     2.6-18.3     13.9-26.6
Top job controller     27.5-164.8   54.1-79.0    30.5-147.5   58.5-79.2
Top register block     27.2-162.9   64.7-80.6    24.1-200.9   52.0-80.6
Top searchers          6.4-165.4    52.2-80.6    49.1-158.7   54.9-77.6
Top probe arbiter      3.8-57.3     54.9-68.2    5.0-54.9     57.4-65.7
Top count collector    84.1-267.4   49.5-83.3    81.7-263.2   50.1-82.5
Top segment writer     52.9-195.4   50.1-81.4    26.5-181.5   57.4-72.8
Top lane ports         22.5-288.6   49.5-83.3    29.3-281.3   26.2-106.7
=====================  ===========  ===========  ===========  ===========

The count collector's four worst endpoints (+59.7 to +83.0 ps,
``quad_sum_q`` and ``total_q``) lie at x 181.7 to 184.2 um, just right of the
control region, which ends at 180.7 um.

Gate trials
-----------

Each trial read the routed level at SS, extracted it with the router's own
extractor and the platform's via resistances, and took the worst path of a
class. It then took the fill out, locked every cell, added one gate, placed
it the given distance from the fault along x or y towards the die's middle,
legalized it alone, routed the changed nets incrementally between the wires
that stayed, extracted again and compared the worst slack through the
fault. ``insert`` puts a BUFx2 in series before a cell input on the path,
and ``replace`` moves a gate of a kind that the clusters hold to a spare of
that kind at the trial's threshold. Every trial ran at RVT and SLVT, along x
and y, at 2, 5, 10, 15 and 20 um. All 180 routes ended with 0 violations,
and every gate landed within 0.75 um of its distance.

============  =====  ===============================  ==========================================
Trial         Level  Fault                            Path
============  =====  ===============================  ==========================================
frontier-in   tile   ``_12655_/C2``, net ``_03573_``  to ``u_staging_b.read_q[1]``
count-in      tile   ``_12614_/C``, net ``_03529_``   to ``u_frontier.step_count_a[2]``
compare-in    tile   ``_17989_/A``, net ``_05073_``   to ``u_frontier.step_hit[1]``
compact-in    tile   ``_16508_/CI``, net ``_07426_``  to ``u_store.port_data_q[159]``
frontier-re   tile   ``_16274_`` (NOR2x1, LVT)        to ``u_staging_b.read_q[1]``
compare-re    tile   ``_17989_`` (INVx1, RVT)         to ``u_frontier.step_hit[1]``
compact-re    tile   ``_15927_`` (INVx1, SLVT)        to ``u_store.port_data_q[159]``
collector-in  top    ``_21941_/A2``, net ``_09883_``  to ``u_count_collector.quad_sum_q[63]``
search-in     top    ``_21507_/A``, net ``_09433_``   to ``g_search[5].u_search.diagonal_q[30]``
============  =====  ===============================  ==========================================

One trial in full::

  spare reach trial frontier-in_SL_x_10: _12655_/C2 on net _03573_, +40.1 ps through it
  spare reach trial frontier-in_SL_x_10: gate at 31.833 35.775 um, 10.28 um from the anchor
  spare reach trial frontier-in_SL_x_10: 2 nets routed, 21.9 um of wire against 0.7 um, 0 violations
  spare reach trial frontier-in_SL_x_10: +40.1 ps before, +6.9 ps after, cost 33.2 ps, gate 25.4 ps

Mean cost in ps over the trials at each distance, with the lowest and the
highest:

=====================  ===================  ===================  ===================  ===================  ===================
Gate                   2 um                 5 um                 10 um                15 um                20 um
=====================  ===================  ===================  ===================  ===================  ===================
Tile, added, RVT       29.9 (21.9-34.9)     37.4 (26.1-45.7)     47.7 (27.4-61.1)     56.5 (34.0-72.9)     67.3 (37.8-89.7)
Tile, added, SLVT      14.7 (-1.0-22.6)     21.6 (4.7-31.9)      30.0 (7.0-46.1)      36.3 (11.2-53.5)     44.8 (15.2-68.3)
Tile, moved, RVT       10.1 (0.6-16.4)      17.6 (2.8-24.9)      30.1 (12.4-40.5)     41.1 (22.5-53.8)     48.8 (24.5-57.8)
Tile, moved, SLVT      -5.5 (-21.4-5.0)     -1.3 (-21.9-10.8)    8.3 (-16.2-23.1)     17.2 (-13.1-33.6)    25.3 (-1.8-38.1)
Top, added, RVT        39.4 (33.9-45.1)     47.2 (38.5-55.5)     59.1 (44.7-73.5)     72.1 (50.8-90.2)     84.5 (57.5-112.1)
Top, added, SLVT       20.9 (19.4-22.6)     27.3 (23.1-32.0)     37.0 (27.9-47.0)     46.7 (32.7-59.3)     55.6 (38.5-70.8)
=====================  ===================  ===================  ===================  ===================  ===================

Least-squares fits of cost(d) = g + w d over all trials of a row, and the
costliest net's own fit:

=====================  ======  =========  ==============  ===========================
Gate                   g (ps)  w (ps/um)  Most above fit  Costliest net
=====================  ======  =========  ==============  ===========================
Tile, added, RVT       26.4    2.04       22.3            29.6 + 2.56 d (count-in)
Tile, added, SLVT      12.4    1.62       23.2            18.4 + 2.11 d (count-in)
Tile, moved, RVT       6.5     2.20       13.7            11.9 + 2.39 d (compact-re)
Tile, moved, SLVT      -9.7    1.76       16.4            1.0 + 1.89 d (compact-re)
Top, added, RVT        34.0    2.54       27.4            36.2 + 3.56 d (search-in)
Top, added, SLVT       17.2    1.95       14.7            16.7 + 2.67 d (search-in)
=====================  ======  =========  ==============  ===========================

The routes added about 2.0 um of wire for each um of distance in both
levels, the way there and back. A gate 18 um away costs 63 ps on the tile's
RVT fit, 37 ps of it wire, and 80 ps on the top's. Neither axis was the
cheaper one for every fault, and at 20 um the two differ by up to 30 ps
(``compare-re``, RVT). In ``compare-in`` and ``compare-re`` the gate at the
fault, ``_17989_``, drives a long net (42.7 um of wire on its nets), and a
new gate ahead of it or a faster threshold sharpens the edge into it, which
gives back up to 25 ps. Those two trials pull the fits' g down and make the
largest spread around them. A moved gate also pays or gains the difference
between its old threshold and the spare's (``compact-re`` moves an SLVT
inverter to an RVT spare). Moving an LVT or RVT gate to an SLVT spare cost
at most 11.9 ps at 10 um and 32.2 ps at 20 um.

Reach
-----

The reach of a class is the distance at which one gate leaves its worst or
median endpoint at the floor, 25 ps in the tile and 0 in the top, on the fit
of its spares' threshold. The dense classes of the tile take SLVT spares,
the rest of the tile and the top RVT. Served counts the endpoints that one
gate at 10 or 20 um leaves at or above the floor, on the fit and on the
costliest net.

=====================  ===  ==============  ==============  =============  ==============  ===================
Class                  Vt   Reach, worst    Reach, median   Costliest net  Moved gate,     Served at 10 / 20
                            (um)            (um)            worst (um)     worst (um)      um, fit (costliest)
=====================  ===  ==============  ==============  =============  ==============  ===================
Tile frontier step     SL   7.6             22.9            3.0            19.6            18 / 10 (13 / 3)
Tile window compare    SL   47.0            93.4            33.3           55.9            25 / 25 (25 / 25)
Tile compaction        SL   105.5           183.5           78.3           109.8           all (all)
Tile position adder    SL   121.4           305.6           90.5           124.5           all (all)
Tile staging           R    none            73.0            none           0.9             1,106 / 1,106
                                                                                           (1,106 / 1,096)
Tile control           R    25.1            400.4           18.7           32.3            all (234 / 233)
Top job controller     R    37.6            282.7           26.2           --              all (all)
Top register block     R    364.5           869.1           259.3          --              all (all)
Top ``clk`` into it    R    110.5           166.7           78.2           --              all (all)
Top it into ``clk``    R    305.3           353.3           217.1          --              all (all)
Top searchers          R    23.9            66.7            16.5           --              all (1,841 / 1,813)
Top probe arbiter      R    52.3            82.3            36.7           --              all (all)
Top count collector    R    10.1            125.0           6.6            --              231 / 227 (228 / 223)
Top segment writer     R    61.6            107.9           43.3           --              all (all)
Top lane ports         R    87.9            317.4           62.1           --              all (all)
=====================  ===  ==============  ==============  =============  ==============  ===================

``doc/plan.rst`` (Spare cells and reach) draws the cluster spacing from this
table.

Self-test
---------

``make spare-reach-selftest`` failed each step on its bad input::

  FAIL build/reach/selftest/missing.tsv is missing
  Error: spare_reach_slack.tcl, 135 spare reach slack, tile: u_frontier.no_such_q* matches no cell
  Error: spare_reach_trial.tcl, 71 spare reach trial bad-in_R_x_5: u_frontier.no_such_q* matches no register D pin
  FAIL build/reach/selftest/tile_slack.tsv: cannot read slack_ps '1.2.3'
  the spare reach fails on ends without registers, a missing trial and an unreadable slack as expected

Limits
------

The trials time both sides on the router's extraction. On the unchanged
tile it reads about 11% more capacitance than sign-off's on the same wires
(median over the 4,351 nets above 0.5 fF) and about 0.4 ps more delay a
stage, in a one-off comparison of the two SPEF files and of the frontier
step's worst path that ``make spare-reach`` does not repeat. The trials'
worst paths therefore start 6 to 15 ps below sign-off's (the frontier step
at +40.1 ps against +49.8 ps), and the wire term w is likely a few percent
high. The costs are differences on one extraction, and the reach applies
them to sign-off's slacks.

Not checked: hold and the FF corner (an added gate only adds delay to a
setup path, and its hold was not measured), flat timing across the levels,
which the tile's floor of 25 ps stands for, and the trials' layouts beyond
the router's own report, since the rows were not filled again and the moved
gates stayed placed, unconnected. The trials cover seven faults in the tile
and two in the top, so the costliest net is the costliest of those. The top's
spare threshold is taken as RVT, which the plan does not yet fix.
