unit-spares-1: spare cells in the top
=====================================

The top of release 2.1 was built from release 2.0's synthesis, floorplan and
global placement with the new stage ``4_1_spares`` and the plan
``flow/unit/spare_plan.tsv``, through the routed and final layout, with
``make THREADS=6 spares-unit place-unit cts-unit route-unit final-unit`` and
then ``make THREADS=6 unit check-clock-unit scan-sim-unit xcheck-netlist``.
The tile is release 2.0's, without spares of its own.

Spares
------

The stage placed all 58 clusters at their planned points and every site
within its region's reach:

.. code-block:: text

   spares: every control site within 9.10 um of a cluster, the farthest at 144.42 53.60 um, bound 10 um
   spares: every spine site within 17.77 um of a cluster, the farthest at 302.29 60.89 um, bound 20 um
   spares: 58 clusters, 928 cells, 128.5 um2, 4.2% of the top's 3026.2 um2 of cells
   spares: flops 92 on clk, 24 on reg_clk
   spares: the farthest cluster stands 0.000 um from its planned point

The share is of the cells before the tree. On the final layout the spares take
4.0% of the top's 3,189.0 um2. Every stage from the scan stitch to the final
layout reported ``928 spare cells as placed``: no spare cell moved, changed
its cell or lost its protection, and from the tree on every spare flop hung
on its own clock's tree.

Timing and area
---------------

Release 2.0's figures are those of its build, from which this run started.
Setup is at SS and hold at FF; the placement's hold is with ideal clocks.

==============================  ==============  ==============
Figure                          release 2.0     unit-spares-1
==============================  ==============  ==============
Placed setup / hold (ps)        +32.6 / +7.3    +57.7 / +7.2
After the tree (ps)             +42.5 / +18.0   +44.2 / +18.0
Global route (ps)               +48.6 / +20.0   +14.5 / +20.0
Final (ps)                      +50.7 / +16.2   +52.7 / +13.3
Flat, func SS setup / hold      +38.8 / +28.8   +38.8 / +28.8
Flat, func FF hold (ps)         +8.7            +5.3
Cells, final (buffers)          22,435 (6,640)  23,408 (6,987)
Cell area, final (um2)          3,040.0         3,189.0
SLVT, final                     6.6%            6.8%
==============================  ==============  ==============

The global route's figure is on the router's estimated wires, after its
repair, at ``g_search[2].u_search.b_high_q[0]`` to ``b_index_q[30]``. The same
path has +52.7 ps on the extracted wires of the final layout, where it is again
the worst. The final hold misses none. Its worst end (+13.3 ps) is
``u_count_collector.total_q[12]`` to ``pair_sum_q[95]``. The worst path into
or out of a spare flop, a scan hop into ``spare_c38_flop_1``, has +19.2 ps.
Flat timing passed in every view, mode and corner. Its worst hold at FF fell
from +8.7 ps inside the tiles to +5.3 ps on the top's input
``probe_rsp_valid`` to ``u_probe_arbiter.response_valid_q`` (+8.7 ps on the
top's own paths at release 2.0). Its cause was not looked into.

Congestion
----------

Global routing ended without overflow, as at release 2.0. The router reported
38 crowded gcells before and after, all at x 167 to 170 um where the clock
drops into the spine, and no cluster stands there.

.. code-block:: text

   release 2.0:   Tightest area (66.1, 66.1) (68.4, 68.4) um: 118% of what detailed routing can fill; 3.5% of the die is above 100%.
   unit-spares-1: Tightest area (111.7, 83.2) (114.0, 85.5) um: 118% of what detailed routing can fill; 3.6% of the die is above 100%.

Detailed routing left no violation and no antenna fault.

Clocks
------

``make check-clock-unit`` passed in both modes at every corner.

=============  ==================  ==================  ========================
Corner         ``clk`` skew (ps)   ``reg_clk`` skew    Worst clock slew (flat)
=============  ==================  ==================  ========================
SS             46.2 (55.7)         5.4 (3.4)           49.4 ``clk``, 41.8 ``reg_clk``
TT             37.6 (44.3)         4.4 (3.9)           43.6 ``clk``, 33.7 ``reg_clk``
FF             35.2 (39.2)         5.6 (4.9)           42.1 ``clk``, 30.3 ``reg_clk``
=============  ==================  ==================  ========================

Release 2.0's skew is in brackets. ``reg_clk`` now has 194 tree pins for 150,
and reaches 138 registers.

Scan and four-state runs
------------------------

The top's chains hold 1,546 and 1,547 ``clk`` flops (40 and 52 of them spare)
and 138 ``reg_clk`` flops (24 spare). The stitch put the 12 ``reg_clk`` pairs
next to each other at positions 8 to 129 of that chain, and
``check_floorplan_unit`` passed on the placed and the routed top unchanged.
``make scan-sim-unit`` passed all 35 chains, and ``make xcheck-netlist``
passed ``core_reset``, ``reg_reset`` and ``registers``.

Sign-off groups
---------------

``signoff run signoff/vix_unit_900.toml --only equiv,rtl,structure,crossings``
passed every item, so the spare flops and gates need no entry there.
``--only slack,clocks,electrical,constrained,placement`` passed slack (36 of
36), clocks (16 of 16), electrical (13 of 13), constrained (19 of 19) and
placement (4 of 4).

==========================  ================  ==============
Sign-off figure             release 2.0       unit-spares-1
==========================  ================  ==============
Setup slack (ps)            +59.8             +60.6
Hold slack (ps)             +15.6             +11.6
Cell area (um2)             3,040             3,189
Timed endpoints             22,012            22,244
==========================  ================  ==============

Release 2.0's figures are those of ``runs/signoff.csv``. The cell area lies
4.9% above its figure there, so the ``record`` check will fail until a whole
run of release 2.1 renews the file.

Self-tests
----------

``make check-spares-unit-selftest`` runs the stage on the plan without
cluster ``c20``, which must leave a control site beyond the reach, and the
check of the later stages on a table with ``spare_c20_flop_0`` one site off
its place. Both failed as they must:

.. code-block:: text

   spares: a control site at 82.67 52.79 um lies 17.71 um from the nearest cluster
   spare check: 1 spare cells changed: spare_c20_flop_0 stands at 84.078 52.38 R0, not 84.132 52.380 R0

Not checked
-----------

No whole sign-off was run, and of its checks only the groups above. The tile
has no spares in this run, so flat timing, the scan flush and the four-state
runs used release 2.0's tile. The worst flat hold at FF (+5.3 ps) is 3.4 ps
below release 2.0's and its cause was not looked into.
