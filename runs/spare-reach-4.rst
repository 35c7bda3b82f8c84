spare-reach-4: the reach of a spare gate on the head's layouts
==============================================================

The head's tile (``mend-signoff-2``) and top (``drivers-signoff-1``) stand at
new slacks, so the reach of ``spare-reach-3`` was measured again on them, in
the head's build folder, on the SS extraction of ``drivers-signoff-1``'s
whole sign-off runs:

.. code-block:: text

   make spare-reach spare-reach-selftest

It made the same 180 trials. The fits: an SLVT gate inserted in the tile
costs 18.4 ps plus 1.52 ps a um, an RVT gate 29.6 ps plus 1.96 ps a um; an
RVT gate in the top 30.5 ps plus 1.47 ps a um (``spare-reach-3``: 16.6 plus
1.44 in the tile, 28.3 plus 2.24 in the top). The reach is the distance at
which one inserted gate leaves a class's worst or median endpoint at the
floor (25 ps in the tile, 0 in the top); served counts the endpoints that
one gate at 10 or 20 um leaves at or above it.

.. list-table::
   :header-rows: 1

   * - Class
     - Vt
     - Worst, median slack (ps)
     - Reach, worst / median (um)
     - Served at 10 / 20 um, of all
     - ``spare-reach-3`` (release 5.0), served at 10 / 20 um
   * - Tile frontier step
     - SL
     - +79.2, +101.7
     - 23.6 / 38.4
     - all 19
     - 19 / 18
   * - Tile window compare
     - SL
     - +86.5, +166.6
     - 28.4 / 81.1
     - all 25
     - all
   * - Tile compaction
     - SL
     - +57.9, +246.2
     - 9.5 / 133.5
     - 820 / 820 of 821
     - all
   * - Tile position adder
     - SL
     - +130.6, +375.8
     - 57.4 / 218.8
     - all 832
     - all
   * - Tile staging
     - R
     - +48.9, +87.3
     - none / 16.7
     - 992 / 239 of 1,108
     - 721 / 158
   * - Tile control
     - R
     - +43.6, +756.5
     - none / 358.2
     - 213 / 204 of 234
     - all
   * - Top job controller, register block, searchers, probe arbiter,
       segment writer, lane ports
     - R
     - +106.2 or more
     - 51.7 or more / 103.3 or more
     - all
     - all
   * - Top count collector
     - R
     - +95.6, +373.4
     - 44.4 / 234.0
     - all 231
     - all

The top's classes all keep a gate's cost at their reach. In the tile, the
staging logic is served better than on release 5.0 (239 of 1,108 endpoints
within 20 um, 992 within 10 um), but the tile's control logic now has 30
endpoints that no gate at 20 um serves and 21 at 10 um: its worst endpoint
is at +43.6 ps, the tile's worst setup path, where release 5.0's was at
+123.5 ps. One compaction endpoint of 821 is also left at both distances.
Both are weaknesses of the mended tile, listed in the README. The self-test
failed as it should on ends without registers, a missing trial and an
unreadable slack.
