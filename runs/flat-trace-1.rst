flat-trace-1: the worst flat path against the tile alone
========================================================

Flat timing at SS reads +15.4 ps in ``signoff-closure-1``, 23 ps below the
tile's own sign-off worst of +38.2 ps. The worst flat path runs in
``u_tile_4`` from ``u_frontier.step_hit[4]`` through the record position
adder to ``u_store.port_data_q[31]``. This run traced it on the release 1.0
layouts in ``/work/main/build`` (``vix_tile`` and ``vix_unit``, the
``final.*`` files), in ``func`` mode at SS, with the constraints of commit
0f3baef.

The path was reported in both views with ``make path-compare``, which runs
``scripts/path_report.tcl`` in the router once on the tile alone (its
``final.odb`` and ``final.spef`` with ``constraints/vix_tile.func.sdc``) and
once on the flat unit (both levels' ``final.v`` and ``final.spef``, the tile's
under each instance, with ``constraints/vix_unit.func.sdc``), and then
compares the two reports pin by pin with ``scripts/path_compare.tcl``. The
table is ``build/reports/trace/compare.tsv``.

Pin by pin
----------

Slews and arrivals are in ps and loads in fF. The full table has 88 points of
the tile, the 18 points of the top's clock tree and the tile's ``clk`` port,
which appears only in the tile alone. Every other point has the same load
and delay in both views to 0.1 ps, and the same slew to 0.7 ps.

=======  ==========================================  =============  ===========  =============  ===============
Section  Pin                                         Slew           Load         Delay          Arrival
                                                     tile / flat    tile / flat  tile / flat    tile / flat
=======  ==========================================  =============  ===========  =============  ===============
clock    ``clkbuf_0_clk/A``                          38.6 / 31.5    --           2.2 / 5.3      17.7 / 184.1
clock    ``clkbuf_0_clk/Y``                          22.1 / 21.9    11.5 / 11.5  37.7 / 35.5    55.4 / 219.6
clock    ``u_frontier.step_hit[4]$_SDFF_PP0_/CLK``   41.7 / 41.7    --           1.0 / 1.0      198.8 / 363.1
data     ``u_frontier.step_hit[4]$_SDFF_PP0_/QN``    64.1 / 64.1    5.6 / 5.6    129.9 / 129.9  328.7 / 492.9
data     ``_11833_/Y`` (MAJx2)                       14.1 / 14.1    0.7 / 0.7    26.1 / 26.1    729.7 / 893.9
data     ``_11834_/A``                               14.1 / 14.1    --           0.1 / 0.1      729.8 / 894.0
data     ``_11834_/Y`` (MAJx2)                       18.7 / 18.7    1.2 / 1.2    27.1 / 36.9    756.9 / 930.8
data     ``_11837_/A``                               18.7 / 18.7    --           0.1 / 0.1      757.0 / 930.9
data     ``_11837_/Y`` (MAJx2)                       18.8 / 19.4    1.5 / 1.5    29.4 / 39.8    786.4 / 970.7
data     ``remap1747/Y``                             17.7 / 17.7    0.8 / 0.8    11.1 / 11.2    797.6 / 982.0
data     ``u_store.port_data_q[31]$_DFF_P_/D``       15.2 / 15.2    --           0.0 / 0.0      1325.8 / 1510.2
capture  ``clkbuf_0_clk/A``                          36.8 / 30.3    --           1.8 / 4.5      1265.1 / 1412.9
capture  ``u_store.port_data_q[31]$_DFF_P_/CLK``     26.0 / 26.0    --           1.0 / 1.0      1416.3 / 1562.2
=======  ==========================================  =============  ===========  =============  ===============

====================================  ==========  ======
Figure                                Tile alone  Flat
====================================  ==========  ======
Clock pessimism given back (CRPR)     7.0         25.3
Capture less launch clock, with CRPR  1224.5      1224.5
Uncertainty                           -30.0       -30.0
Library setup time                    -32.0       -32.0
Slack                                 +35.6       +15.4
====================================  ==========  ======

The whole difference of 20.2 ps lies in the delays of ``_11834_`` (+9.8 ps)
and ``_11837_`` (+10.4 ps). Their input slews and loads are the same in both
views. The top's clock tree adds 164 ps of latency and a sharper edge at the
tile's pin, but the clock that the path sees after CRPR differs by 0.02 ps.

Cause
-----

The router's timer adds a delay for inputs that switch together to some
gates whose inputs carry one signal. In ``_11834_`` and ``_11837_`` the side
input is ``net19`` from ``u_frontier.step_edge``, which also reaches input A
through the adder. Which of these gates take the term depends on the full
instance names and on nothing in the timing, so under the prefix
``u_tile_4/`` the timer picks other gates than under the tile's own names.
The tile was closed with the router's timer under its own names. A tile
instance in the unit can therefore take the term on gates that did not have
it when the tile was closed, and lose it on others. Neither the tile's
constraints nor the top's context play a part, and no constraint change
follows from this path.

Evidence
--------

The delay calculation of ``_11834_`` and ``_11837_`` in the flat view shows
the term on every arc from A, 8.0 to 9.9 ps before the 5% derate, and the tile
alone shows none. The input windows of ``_11834_``, early and late, rise and
fall, are the same in ``u_tile_0`` and ``u_tile_4`` to 0.1 ps, yet only
``u_tile_4`` gets the term. With the term turned off, the path has +118.0 ps
in both views. The path's slack in the flat view varies by instance:

==========================================  =============================================
Instance                                    Slack of the path, flat (ps)
==========================================  =============================================
``u_tile_0``, ``u_tile_1``, ``u_tile_2``,   +35.6, as the tile alone
``u_tile_6``
``u_tile_3``, ``u_tile_4``                  +15.4, ``_11834_`` and ``_11837_`` 10 ps slower
``u_tile_5``                                +45.6, ``_11849_`` 10 ps faster
``u_tile_7``                                +55.6, ``_11849_`` and ``_11853_`` 10 ps faster
==========================================  =============================================

``u_tile_0`` and ``u_tile_4`` share ``clk_tap_0`` and reach the tile's pin at
the same time with the same slew. The results stay the same when the tiles'
SPEF files are read in the reverse order, without the top's SPEF, or with one
thread.

The tile alone was then timed inside a wrapper that holds one instance of
``vix_tile`` and nothing else, with the tile's own SDC and SPEF. Named
``u_tile_0`` the path has +35.6 ps, named ``u_tile_4`` or ``u_tile_3`` it has
+15.4 ps and the tile's worst becomes that path, and named ``u_tile_5`` or
``u_tile_7`` it has +45.6 and +55.6 ps, exactly as in the unit.

OpenROAD's timer, which sign-off uses, has no such term. It gives the path
+118.1 ps in the tile alone and +118.1 to +118.2 ps in each of the eight
instances flat, and a worst of +30.5 ps both flat and alone, on the same
``final.spef``.

Sign-off against the project's timing
-------------------------------------

=============================================================  ========  ============
Run                                                            The path  Worst, setup
=============================================================  ========  ============
Tile sign-off, own extraction (``signoff-closure-1``)          +124.4    +38.2
OpenROAD's timer, the layout's ``final.spef`` (this run)       +118.1    +30.5
The router's timer, tile alone (``timing-reports-1``)          +35.6     +28.5
The router's timer, flat, ``u_tile_4`` (``timing-reports-1``)  +15.4     +15.4
=============================================================  ========  ============

Sign-off extracts the tile again with its own resistances for the cuts and
uses that one file at every corner. It gives this path 6.3 ps more than the
layout's ``final.spef`` does, and the tile's worst 7.7 ps more. The router's
term costs the path 82.4 ps in the tile alone and 102.6 ps in ``u_tile_4``.

Context of the tile
-------------------

Both SDCs derate cells and nets by 0.95 and 1.05 and set 30 ps of setup
uncertainty, and neither sets depth derates, a clock transition or an input
transition. Both views read the tile's nets from the same ``final.spef``,
with couplings counted as ground. The tile's ``clk`` port is driven by a
BUFx2 in the tile's SDC, which gives 38.6 ps at ``clkbuf_0_clk/A`` against
30.6 to 32.4 ps from the top's taps, so the tile's own clock edge is the
slower one. On the tile alone, a source latency of 146 ps early and 164 ps
late (the top's insertion at ``u_tile_4``), and a 31.5 ps transition at
``clk``, leave the path at +35.6 ps.

At the data ports the tile's SDC is kinder than the top. The BUFx2 driver
gives at most 32 ps at the tile's input pins, where the top's wires give up
to 191 ps (``load_b_data[26]`` of ``u_tile_0``), and the 5 fF output load
gives at most 26 ps at the output buffers, where the top loads them with up to
29.6 fF and 73 ps (``store_data[148]`` of ``u_tile_0``). Flat, the paths
across the tile's pins keep +150.4 ps (top to tile) and +188.4 ps (tile to
top) of setup slack in ``signoff-closure-1``. With a 200 ps input transition
and a 30 fF load in a copy of the tile's SDC, OpenROAD's timer on sign-off's
SS extraction still gives +38.16 ps setup and +27.30 ps hold as the tile's
worst, as with the SDC itself. The worst path from an input drops from +89.8
to +48.6 ps and the worst to an output from +124.7 to +103.1 ps. The copy was
not committed.

Scripts
-------

The committed scripts ran through ``make path-compare`` and ``make
path-compare-selftest`` with ``THREADS=4`` and ``TRACE_TILE_BUILD`` and
``TRACE_UNIT_BUILD`` set to ``/work/main/build/vix_tile`` and
``/work/main/build/vix_unit``, with ``TRACE_INSTANCE`` at ``u_tile_0``,
``u_tile_4`` and ``u_tile_7``. The self-test failed as it should on a missing
report, on a flat report without the path's endpoint, and on a path from
``u_frontier.step_hit[4]`` to the reset synchronizer, which does not exist.

The trials ran from scratch scripts in ``build/trace/``, which are not
committed. All read the same ``final.*`` files of ``/work/main/build/vix_tile``
and ``/work/main/build/vix_unit``, the kit's SS libraries and the constraints
of both levels, unless the table says otherwise.

=========================  ==============================================  =========================
Script                     Trial                                           Timer
=========================  ==============================================  =========================
``dcalc.tcl``              delay calculation of the three MAJx2 gates,     the router
                           both views
``fanin.tcl``              source registers of every gate input, and the   the router
                           path with the term off
``term_off.tcl``           the whole path with the term on and off         the router
``windows.tcl``,           early and late windows of every adder input,    the router
``instance_windows.tcl``   tile alone and in three instances
``clock_trials.tcl``       source latency, derates and clock transition    the router
                           on the tile alone
``instances.tcl``,         the path in all eight instances, read in other  the router
``read_order.tcl``         orders, without the top's SPEF, one thread
``wrap.py``,               the tile alone in a one-instance wrapper under  the router
``wrapped.tcl``            five names
``open_tile.tcl``          the tile alone on ``final.spef`` and on         OpenROAD
                           sign-off's ``parasitics/SS.spef`` of
                           ``/work/main/build/signoff/vix_tile``
``open_flat.tcl``          the flat unit, the path in all eight instances  OpenROAD
``port_slews.tcl``,        slews and loads at the tile's port pins, alone  the router
``port_loads.tcl``         and in every instance
``open_bound.tcl``         the tile alone under ``tile_bound.func.sdc``    OpenROAD
                           (200 ps input transition, 30 fF load) on
                           sign-off's ``SS.spef``
=========================  ==============================================  =========================

Not checked
-----------

The other modes and corners, and hold, were not traced, and the port slews
and loads were measured in ``func`` mode at SS only. Only this path was
compared in every instance, and the flat view was not timed again with the
router's term turned off as a whole. The whole sign-off was not rerun.
