spare-reach-2: the reach of a spare gate at 1.0 ns
==================================================

A spare gate's cost is judged against the slack it has to pay from, so the
reach of ``spare-reach-1`` was measured again on release 4.0's layouts, in
the head's build folder, on the SS extraction of the whole sign-off runs of
``grade-signoff-1000-3``:

.. code-block:: text

   make spare-reach spare-reach-selftest THREADS=4

It made the same 180 trials, beside other runs. The fits at 1.0 ns: an SLVT
gate inserted in the tile costs 15.6 ps plus 2.18 ps a um, an RVT gate in the
top 30.8 ps plus 1.39 ps a um. The reach is the distance at which one gate
leaves a class's worst or median endpoint at the floor (25 ps in the tile,
0 in the top); served counts the endpoints that one gate at 10 or 20 um
leaves at or above it, on the fit and on the costliest net.

.. list-table::
   :header-rows: 1

   * - Class
     - Vt
     - Worst, median slack (ps)
     - Reach, worst / median (um)
     - Replace, worst / median (um)
     - Served at 10 / 20 um, fit (costliest)
   * - Tile frontier step
     - SL
     - +71.4, +83.4
     - 14.1 / 19.6
     - 22.3 / 27.2
     - 19 / 7 (19 / 5) of 19
   * - Tile window compare
     - SL
     - +124.3, +181.8
     - 38.4 / 64.8
     - 43.9 / 67.4
     - all
   * - Tile compaction
     - SL
     - +141.0, +263.0
     - 46.1 / 102.0
     - 50.8 / 100.7
     - all
   * - Tile position adder
     - SL
     - +207.4, +413.4
     - 76.5 / 171.0
     - 77.9 / 162.1
     - all
   * - Tile staging
     - R
     - +38.9, +86.5
     - none / 12.6
     - 3.7 / 19.8
     - 756 / 77 (612 / 31) of 1,108
   * - Tile control
     - R
     - +130.1, +765.0
     - 28.6 / 261.3
     - 34.5 / 248.7
     - all
   * - Top job controller, register block, searchers, probe arbiter,
       segment writer, lane ports
     - R
     - +96.6 or more
     - 47.2 or more / 96.5 or more
     - --
     - all
   * - Top count collector
     - R
     - +70.8, +309.5
     - 28.7 / 200.0
     - --
     - all

The frontier step gained reach at 1.0 ns (14.1 um at its worst endpoint
against 7.6 um at 900 MHz), because the fresh layout left it more slack.
The staging class lost it: its median slack fell from +200.1 to +86.5 ps,
and a gate 20 um away now serves 77 of its 1,108 endpoints, where the tile's
spare plan puts clusters up to 20 um from that logic. Its worst endpoints
could pay for no inserted gate at 900 MHz either. Every other class of
both levels is served at 20 um.

The self-test failed each step on its bad input (a class that matches no
register, a missing trial, an unreadable slack).
