Functional ECOs on the routed top
=================================

A functional ECO changes the top's logic on its routed layout. New cells are
taken from a synthesis of the patched RTL and placed with every start cell
locked, and only the nets that the ECO changes are routed again. Release 1.1
added ``CYCLES`` this way (ECO 1, ``doc/plan.rst``). The RTL and testbench of
that ECO are now part of ``rtl/`` and ``tb/``, and its patches, its own edit
steps and its sign-off configuration are in release 1.1's commit, d24cbaf.

The stages are scripts in this folder and rules in ``eco/eco.mk``:

==========================  ========================================================
File                        Step
==========================  ========================================================
``eco_cells.py``            Lists the registers that the patched netlist adds, with
                            the gates of their fan-in cones, as ``cells.tcl``
``edit.tcl``                Takes the fill out, notes every start cell and its place,
                            adds the listed cells, runs the ECO's own edits, writes
                            the scan chain list, places the new cells and legalizes
                            them with every start cell locked
``repair.tcl``              Repairs slew, setup and hold with every start cell and
                            every unchanged start net held
``route.tcl``               Destroys the wires of the changed nets, routes them
                            incrementally, checks antennas and the routing, and
                            fills the rows again
``session.tcl``             Reads the corners, locks and unlocks the start cells,
                            and checks that no start cell moved or changed master
==========================  ========================================================

Making an ECO
-------------

An ECO is named on the make command line, for example ``ECO_NAME=eco2``. It
provides:

* Its patches, ``eco/eco2_*.patch``, made with ``-p1`` against the top of the
  repository. ``make eco-src ECO_NAME=eco2`` applies them to a copy of
  ``rtl``, ``tb``, ``model`` and ``tests`` in ``build/eco2/src``, so the
  sources stay as they are until the ECO is signed off and folded in.
* Its own edit steps, ``eco/eco2_edit.tcl``, which ``edit.tcl`` sources once
  the cells from the patched netlist are in. They add what the netlist cannot
  give, such as a changed read path, the new registers' clock leaf and their
  scan stitch, with the procedures ``add_cell``, ``net_of`` and
  ``start_cell``. They must append every cell they add to ``new_cells`` and
  every start net that they connect without ``net_of`` to ``changed_nets``,
  and they set ``anchor``, ``beside``, ``chain_neighbour`` and
  ``chain_registers`` as the comment in ``edit.tcl`` describes. ECO 1's are
  at ``git show d24cbaf:eco/edit.tcl``.
* Its own sign-off configuration, with a ``[frozen]`` table against
  ``build/vix_unit/final.def`` and goals on ``cells_added`` and
  ``cells_moved``, as ``git show d24cbaf:signoff/vix_unit_eco1.toml`` has.

The targets then run in this order:

======================================  ==============================================
Command                                 Result
======================================  ==============================================
``make eco-src ECO_NAME=eco2``          The patched copy in ``build/eco2/src``
``make eco-synth ECO_NAME=eco2``        The patched top, synthesized with the tile
                                        boxed, in ``build/eco2/synth``
``make eco-layout ECO_NAME=eco2``       The edit and three rounds of repair and
                                        route, to ``build/eco2/7_route.odb``
``make eco ECO_NAME=eco2``              The final layout, its GDS, flat timing, clock
                                        checks, floorplan check and scan flush
``make eco-views ECO_NAME=eco2``        The hand-off views, read back
``make eco-moved-nets ECO_NAME=eco2``   The untouched nets that the route moved, by
                                        kind, against ``ECO_MAX_MOVED``
======================================  ==============================================

Run the patched testbench in its copy (``cd build/eco2/src &&
tb/run_bench.sh all``) and the ECO's whole sign-off before the patches are
folded into ``rtl/`` and ``tb/``.

The start is ``build/vix_unit/final.odb``, which ``make unit`` builds and the
ECO never rebuilds. Every stage checks that each start cell keeps its place,
orientation and master. ``make eco-start-selftest`` shows that this check
fails, with ``build/vix_unit/final.def`` as the start and a copy in which one
start cell moved by one site, and ``make signoff`` runs it.

``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN`` and ``ECO_SLEW_MARGIN`` default to
the 30 ps, 15 ps and 10% that closed ECO 1 at 800 MHz. Set them for the
ECO's own paths and grade. The rounds were last run on a layout for release
1.1. At the head, the edit, one repair round and one route round ran on the
head's routed top with an empty edit, so the scripts read the 900 MHz
constraints and layout, but no real ECO has been run at the head.

Nets that the route moves
-------------------------

Each round destroys the wires of every changed net and routes them again, and
the router rips up neighbouring nets where it needs room. ECO 1 changed 280
nets, and sign-off counted 684 rerouted. ``runs/eco-route-moves-1.rst``
gives the whole comparison of release 1.1's databases:

* 404 start nets that the ECO never named moved, 386 signal and 18 clock nets
  (16 gated ``clk`` trunks and leaves, two ``reg_clk`` leaves).
* All 404 have a moved wire within 5 um of a changed net's wire (403 within
  2 um), and only 36 share a cell with a changed net. 12 are 100 um or longer.
* Their moves are small: a median of 16% of a net's routing statements, and
  -2.4 to +6.2 um of length a net. The changed statements are mostly on M2 to
  M4 (335, 348 and 272 nets), and 30 nets moved on M7.
* Each round added moves, since each routes the whole changed list again:
  265 untouched nets after round 1, 370 after round 2 and 404 after round 3.

A route of the same stages with nothing changed moved no net. Since clock
nets move too, every clock pin and every end must be timed again after the
route, as ECO 1 did with flat timing.

To hold the untouched nets, write their wires as FIXED before the route. The
router never rips up a FIXED wire. Routed again this way, ECO 1's third round
closed with no violation and moved no untouched net. The first round did not:
new cells sit on sites over which other nets' M1 and M2 wires run, and six of
their pins had no access point. Freeing the nets that cross the new cells on
M1 or M2 left two spacing violations, and freeing every net within 0.2 um of
a new cell closed the route but let 244 nets move. A next ECO can hold the
untouched nets in the rounds that only repair, and in the first round free
only the nets that block a pin that the router names, or place the new cells
away from sites under M1 and M2 wires. Neither was tried, nor was a whole ECO
routed with held nets. Held wires stay FIXED in the database, so write them
back as ROUTED if a later step must reroute them.

Run ``make eco-moved-nets ECO_NAME=eco2`` after the layout. It fails when more
untouched nets moved than ``ECO_MAX_MOVED`` (0 by default) allows, and it
writes each moved net with its kind to ``build/eco2/moved_nets.tsv``.
``make eco-moved-nets-selftest`` shows it failing on a copy of the routed top
with one wire moved by a site.
