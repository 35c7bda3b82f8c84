tile-reset-bound-1: the tile's rst_n bounds measured on the 1.0 ns top
======================================================================

The tile bounds ``rst_n`` from its pin to 600 ps in ``func`` and 9,600 ps in
``shift``: the unit's bounds of one core period and one shift period less
the top's 398 ps to the farthest tile pin, measured on release 1.0's routed
top. On release 4.0's routed top (``grade-signoff-1000-3``), at SS on the
top's own extraction, the latest ``rst_n`` arrival at a tile pin less the
arrival at the unit's pin is 448.0 ps (``u_tile_3``); the same measurement
on release 3.0's top reads 526.2 ps. Derived again, the bounds would be 550
and 9,550 ps.

A trial with those bounds, in a build folder of its own from the head of
release 4.0, changed the tile's synthesis (1,738.6 um2 against 1,741.2) and
so its whole layout: the tile took 62.98% of its core at global route
against 62.77%, and the top's store outputs then needed 585.1 ps of the
tile's 585 ps budget, failing ``make check-tile-pin-arrivals`` by 0.1 ps:

.. code-block:: text

   PASS tile pin arrivals: load_out   top 61.0 ps, needs 581.3 of the tile's 585 ps (u_tile_4/load_a_ready to load_a_ready[4])
   FAIL tile pin arrivals: store_out  top 114.8 ps, needs 585.1 of the tile's 585 ps (u_tile_6/store_data[174] to store_data[1710])

A second trial took 550 and 9,550 ps with 590 ps for the store outputs.
It passed the arrival check (``store_ready`` with 0.7 ps to spare) at 62.86%
of the tile's core, but its synthesis (1,737.4 um2) led to a layout whose
repair at global route stopped at +1.0 ps of setup against its 20 ps target
and put in 325 hold buffers there, and the tile's load data inputs kept only
+10.9 ps in sign-off's view with the grade's allowance, under the tile's
25 ps.

Release 4.0 keeps 600 and 9,600 ps. The unit's own bound on its ``rst_n``
pin is part of the top's sign-off and of flat timing, which pass at both
modes, so what is stale is the split between the levels. It stays open. Each change of the tile's constraints
moves its synthesis and with it the whole layout, so the bounds need a
change that keeps the tile's synthesis stable, or margin in the tile's
area and load data inputs to absorb the move.
