metal-trial-6: the trial change in metal on the mended layouts
==============================================================

The head's layouts (``mend-hold-1``, layout B) are a new base of both
levels, so the neutral trial change of ``metal-trial-2`` ran on each in the
head's build folder, against the base digests written from them, at the
Makefile's thread counts:

.. code-block:: text

   make metal-tile metal-unit metal-places-selftest metal-nets-selftest metal-signoff-tile metal-signoff-unit

The trial puts the spare buffer ``spare_c00_buf_0`` in series on the
nearest net with 100 ps of setup to spare and moves that net's nearest load
behind it.

.. list-table::
   :header-rows: 1

   * - Item
     - Tile
     - Top
   * - Start against the base digest
     - 226 rows match, 59,645 instances
     - 1,128 rows and 8 tiles match, 395,473 instances
   * - Net, moved load
     - ``_02928_``, ``_12055_/B2``, 0.46 um from the spare
     - ``_06737_``, ``a_value_q[15]`` of ``g_search[2]``, 6.05 um
   * - Driver setup at SS, before and after
     - +123.7, +120.2 ps
     - +307.3, +299.1 ps
   * - Load hold at FF, before and after
     - +152.0, +161.4 ps
     - +25.1, +42.6 ps
   * - Nets routed anew
     - 3 (the net, the new net, the tie)
     - 3
   * - Other nets or clock nets moved
     - 0, 0
     - 0, 0
   * - Level's worst setup, hold (layout)
     - +20.8, +6.6 ps, unchanged
     - +82.4, +10.8 ps, unchanged
   * - Sign-off frozen, equiv, placement, routing, drc, lvs
     - all passed
     - all passed
   * - Flat timing, both modes, SS and FF
     - 0 of 96 figures moved
     - 1 of 96 at SS (top to tile setup +67.9 to +67.8 ps) and 4 of 96
       at FF in each mode (tile to top setup +297.7 to +292.5 ps, three
       tile instances' setup by 0.1 ps)

The self-tests failed as they should: the edit on a spare moved by one site,
and the wiring comparison on a changed net that kept its wires and on a
moved supply shape. As before, the change's equivalence covers functional
mode, and its scan chains were not flushed.
