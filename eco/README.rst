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

An ECO is named on the make command line, for example ``ECO_NAME=eco3``. It
provides:

* Its patches, ``eco/eco3_*.patch``, made with ``-p1`` against the top of the
  repository. ``make eco-src ECO_NAME=eco3`` applies them to a copy of
  ``rtl``, ``tb``, ``model`` and ``tests`` in ``build/eco3/src``, so the
  sources stay as they are until the ECO is signed off and folded in.
* Its own edit steps, ``eco/eco3_edit.tcl``, which ``edit.tcl`` sources once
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
* The bench runs that it adds, if any, one plusargs entry a line in
  ``eco/eco3_runs.txt``. ``make eco-design ECO_NAME=eco3`` writes
  ``build/eco3/design.json`` with ``scripts/eco_design.py``, which points
  every source at the patched copy and appends these runs to those of
  ``design.json``. Sign-off then runs them on the patched bench, which must
  list them too.

The targets then run in this order:

======================================  ==============================================
Command                                 Result
======================================  ==============================================
``make eco-src ECO_NAME=eco3``          The patched copy in ``build/eco3/src``
``make eco-design ECO_NAME=eco3``       The design file of the patched copy
``make eco-synth ECO_NAME=eco3``        The patched top, synthesized with the tile
                                        boxed, in ``build/eco3/synth``
``make eco-layout ECO_NAME=eco3``       The edit and three rounds of repair and
                                        route, to ``build/eco3/7_route.odb``
``make eco ECO_NAME=eco3``              The final layout, its GDS, flat timing, clock
                                        checks, floorplan check and scan flush
``make eco-views ECO_NAME=eco3``        The hand-off views, read back
``make eco-moved-nets ECO_NAME=eco3``   The untouched nets that the route moved, by
                                        kind, against ``ECO_MAX_MOVED``
======================================  ==============================================

Run the patched testbench in its copy (``cd build/eco3/src &&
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

Run ``make eco-moved-nets ECO_NAME=eco3`` after the layout. It fails when more
untouched nets moved than ``ECO_MAX_MOVED`` (0 by default) allows, and it
writes each moved net with its kind to ``build/eco3/moved_nets.tsv``.
``make eco-moved-nets-selftest`` shows it failing on a copy of the routed top
with one wire moved by a site.

Changes in metal alone
----------------------

Once a release is on masks, a late fix may change only the metal and via
layers. Release 2.1 places spare cells in both levels for such fixes: every
cluster has gates, a buffer, a TIELO and scan flops, named
``spare_<cluster>_<kind>_<n>``, with every gate input on the cluster's tie net
``spare_<cluster>_tie``. A change in metal cuts spare inputs from that tie and
wires them to existing nets. No cell is added, removed, moved or resized, and
the fill stays as it is, so the base layers of the masks are reused.

The stages start from a level's routed layout, copy it into
``build/metal/vix_tile`` or ``build/metal/vix_unit`` and never write the base.
They are scripts in this folder and rules in ``eco/metal.mk``:

==========================  ========================================================
File                        Step
==========================  ========================================================
``metal_edit.tcl``          Notes every cell of the start, sources the change's own
                            script, takes the old wires off the changed nets, checks
                            that every cell is in its place and none was added, and
                            writes ``1_edit.odb``, ``1_edit.def`` and
                            ``changed_nets.txt``
``metal_route.tcl``         Reads ``1_edit.def`` into a scratch session, makes every
                            other net a special net whose shapes are its old wire,
                            routes the changed nets and writes their wires and
                            ``scratch/held.def``
``metal_splice.py``         Puts the changed nets' wiring from ``scratch/held.def``
                            into a copy of ``1_edit.def``, ``2_splice.def``
``metal_merge.tcl``         Lays the scratch route's wires on ``1_edit.odb``, checks
                            the whole layout's routing and antennas, and writes
                            ``2_route.odb`` and ``2_route.def``, which must equal
                            ``2_splice.def``
``metal_slack.tcl``         Times each pin that the change names, at the start and
                            at the result
``metal_session.tcl``       Procedures that the stages share
``metal_trial.tcl``         The trial change of release 2.1
``metal_dev_spare.tcl``     A stand-in spare for trials on layouts without spares
==========================  ========================================================

The level's own ``final.tcl`` then writes ``final.odb``, ``final.def``,
``final.v`` and ``final.spef`` from ``2_route.odb``. The top's also checks
every spare against the base's spare table, which the first stage copies as
``spares.tsv``.

Making a change
~~~~~~~~~~~~~~~

A change is a Tcl script that ``metal_edit.tcl`` sources, named on the make
command line as ``METAL_CHANGE=eco/fix1.tcl``. It may only rewire pins and
add nets, with these procedures:

==================================  ==================================================
Procedure                           Result
==================================  ==================================================
``metal::spare NAME``               The spare cell, which must be named ``spare_*``
``metal::pin CELL PIN``             The pin of any cell
``metal::net NAME``                 An existing net
``metal::new_net NAME``             A new net
``metal::disconnect PIN``           Cuts the pin from its net
``metal::connect PIN NET``          Cuts the pin from its net, if any, and connects it
==================================  ==================================================

Every net that these procedures touch is routed again. Spare gates, ties and
tie nets are dont_touch, and the procedures lift that only for the rewiring.
A change to a power, ground or clock net is refused. The script must also
write ``change.tsv`` in the stage's folder (``$out``), with a header line and
one line a pin (role and pin name, tab separated), for the slack report.
``metal_trial.tcl`` shows all of this.

Then run the stages of the level. For the tile:

======================================  ==============================================
Command                                 Result
======================================  ==============================================
``make metal-start-tile``               The start, compared with the base digest
``make metal-edit-tile``                The edit, ``1_edit.odb``
``make metal-route-tile``               The held route, splice and merge,
                                        ``2_route.odb``
``make metal-final-tile``               The final layout, netlist and parasitics
``make metal-nets-tile``                Every net's wiring compared with the start
``make metal-slack-tile``               The slack of the change's pins, before and
                                        after
``make metal-flat-tile``                Flat timing at SS and FF in both modes, with
                                        the base and with the change, and every figure
                                        that moved
``make metal-signoff-tile``             The GDS, and sign-off of the frozen, equiv,
                                        placement, routing, drc and lvs checks in
                                        ``build/so-metal-tile``
``make metal-tile``                     All of the above
======================================  ==============================================

The top's targets end in ``-unit`` and write ``build/so-metal-unit``.
``METAL_TILE_BASE`` and ``METAL_UNIT_BASE`` name the folders that hold each
base's ``final.odb``, ``final.def``, ``final.v`` and ``final.spef``, by default
``build/vix_tile`` and ``build/vix_unit``. The top's stages read the tile's
views and GDS from ``METAL_TILE_BASE``, and flat timing of each level takes
the other level from its base. ``METAL_TILE_SYNTH`` and ``METAL_UNIT_SYNTH``
name the folders of the synthesized netlists that equivalence is proved
against. The sign-off configurations are
``signoff/vix_tile_900_metal.toml`` and ``signoff/vix_unit_900_metal.toml``.
Their ``[frozen]`` table keeps ``base_layers``, ``pins``, ``pin_order`` and
``outline`` against the copied start.

A change passes only if all of these hold:

* ``metal-nets`` passes: the nets routed anew are exactly the changed ones, no
  other net and no clock net moved, no net is gone and the special nets are
  unchanged.
* Sign-off's ``frozen`` check passes with no cell added, removed, resized or
  moved, and ``nets_rerouted`` equals the number of changed nets.
* ``equiv`` passes against the synthesized netlist.
* Flat timing closes at SS and FF in both modes.

Base digest
~~~~~~~~~~~

Masks made for another base would not fit the wafers, so the first stage
compares the copied start with the release's committed digest of its base
layers (``doc/handoff/vix_tile_base.tsv`` and ``vix_unit_base.tsv``) by
``scripts/base_digest.py compare``, and stops on any difference.
``METAL_TILE_DIGEST`` and ``METAL_UNIT_DIGEST`` name other digests. A trial
on a stand-in layout, which no digest covers, can set
``METAL_DIGEST=unchecked``, and the stage then says that it compared nothing.

Holding the other nets
~~~~~~~~~~~~~~~~~~~~~~

The router moves routed neighbours to make room for the nets that it routes
(404 untouched nets for ECO 1, ``runs/eco-route-moves-1.rst``), and a change
in metal cannot buffer a clock leaf or a path that such a move slows.
``metal_route.tcl`` therefore routes in a scratch session in which every
other net is special wiring. The router never moves a special net's shapes and
keeps its spacing to them. Only the changed nets' wires leave that session.

They are merged into the edited database, not read back from the spliced
DEF. A layout read from its DEF loses the pins that the router marks in each
wire, and extraction then gives other parasitics to nets that did not change.
On release 2.0's tile, a DEF read back changed the worst setup slack of the
final layout from +38.8 to +33.2 ps with no wire moved
(``runs/metal-trial-1.rst``). The merged layout's DEF must still equal the
spliced DEF byte for byte, which shows that the merge laid exactly the
scratch route.

Keep-outs and endpoint moves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Holding the other nets keeps their wires in place but not their
parasitics. A changed wire beside a held one adds coupling to it, and a
tapped net that is routed again leaves its old neighbours with less. ECO 2's
first route ran the flag's 136 um view on M6 beside the searchers' gated
clock trunks, added 3 fF to one of them and moved whole searcher banks by up
to 4 ps (``runs/eco2-layout-1.rst``). ``METAL_CLOCK_KEEPOUT_TRACKS`` and
``METAL_KEEPOUT_TRACKS`` widen every held clock wire and every other held
wire, on the clock layers and above, by obstructions of that many tracks
each side, which only the scratch route sees. Both default to 0, and
release 2.2's change set 2 and 1. ``METAL_KEEP_TAPPED=1`` leaves a net that only gained pins
with its old wire for the router to extend. The router then tears up parts
of it anyway, so it is off by default and served only a trial.

``make metal-endpoints-tile`` and ``make metal-endpoints-unit`` time every
endpoint at the start and at the result in both modes, and
``scripts/endpoint_compare.py`` compares them. Endpoints that a changed net
reaches through combinational cells are reported on their own, and every
other endpoint may move by at most ``METAL_ENDPOINT_LIMIT_PS`` (1 ps) in setup
or hold. ``make metal-endpoints-selftest`` shows the comparison failing on a
table with one endpoint moved by 2 ps.

ECO 2
~~~~~

Release 2.2 added ``STATUS`` bit 3, ``IGNORED``, to release 2.1's routed top
with the stages above, from 13 spare cells and new wiring on M1 to M6 and V1
to V5. Its patches, change script, net tables, hand-off rules and checks are
in the commit of release 2.2, 9731733, and are no longer part of the build.
You rebuild release 2.2 from that commit:

.. code-block:: text

   git checkout 9731733
   make signoff

From release 3.0 on, the flag is base logic in
``rtl/unit/vix_register_block.sv`` and its run is part of the testbench.
``make register-equivalence`` proves the block equal to release 2.2's patched
one. A changed level needs hand-off views of
its own, since the base's netlist fails LVS against the changed stream, so a
next change in metal must build its views, spare table and layer list as
release 2.2 did.

Trials on layouts without spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make metal-dev-tile`` and ``make metal-dev-unit`` take the level's routed
layout, replace four fillers near ``METAL_DEV_TILE_POINT`` or
``METAL_DEV_UNIT_POINT`` with ``spare_c00_tielo`` and ``spare_c00_buf_0`` on
the tie net ``spare_c00_tie``, route that net and write the final layout in
``build/metal/dev``. Name that folder as the base, for example
``METAL_TILE_BASE=build/metal/dev/vix_tile``, to try the stages on release
2.0.

``make metal-places-selftest`` shows that the edit fails on a change that
moves a spare by one site, and ``make metal-nets-selftest`` that the wiring
comparison fails on a changed net that kept its wiring and on a supply shape
moved by one site.
