metal-trial-7: the trial change in metal on the head's layouts
==============================================================

The head's layouts (``drivers-signoff-1``: the tile of ``mend-signoff-2``,
the top with the load data crossing drivers) are a new base of both levels,
so the neutral trial change of ``metal-trial-2`` ran on each against the
base digests committed from them, in a clone of the head at 5a9346a with a
build folder of its own that held the same layouts, at the Makefile's
thread counts:

.. code-block:: text

   make metal-nets-unit metal-slack-unit metal-flat-unit
   make metal-nets-tile metal-slack-tile metal-flat-tile metal-places-selftest metal-nets-selftest
   make metal-signoff-tile metal-signoff-unit

The trial puts the spare buffer ``spare_c00_buf_0`` in series on the
nearest net with 100 ps of setup to spare and moves that net's nearest load
behind it.

.. list-table::
   :header-rows: 1

   * - Item
     - Tile
     - Top
   * - Start against the base digest
     - 226 rows match, 59,517 instances
     - 1,128 rows and 8 tiles match, 399,112 instances
   * - Net, moved load
     - ``_02565_``, ``_11589_/A1``, 0.35 um from the spare
     - ``net2245``, the output buffer ``output2245``, 2.05 um
   * - Driver setup at SS, before and after
     - +150.3, +132.5 ps
     - +286.7, +254.6 ps
   * - Load hold at FF, before and after
     - +136.1, +144.5 ps
     - +36.0, +49.4 ps
   * - Nets routed anew
     - 3 (the net, the new net, the tie)
     - 3
   * - Other nets or clock nets moved
     - 0, 0
     - 0, 0
   * - Level's worst setup, hold (the stage's own figures)
     - +37.4, +5.9 ps, unchanged
     - +80.5, +12.2 ps, unchanged
   * - Sign-off frozen, equiv, placement, routing, drc, lvs
     - all passed
     - all passed
   * - Flat timing, both modes, SS and FF
     - 0 of 96 figures moved
     - 4 of 96 at SS in ``func`` and 12 in ``shift``, 5 and 8 at FF; the
       largest: tile to top setup +109.3 to +120.7 ps and hold +81.7 to
       +76.5 ps at SS, tile instances' shift setup by up to 11.4 ps, all
       far from their floors

The top's moved figures are larger than on earlier trials (``metal-trial-6``
moved at most 5.2 ps); the paths behind them were not traced, and each stays
far from its floor. No untouched net moved. The self-tests failed as they should: the edit on a
spare moved by one site, and the wiring comparison on a changed net that
kept its wires and on a moved supply shape. As before, the change's
equivalence covers functional mode, and its scan chains were not flushed.
