grade-1000-tile-1: the tile's repair at 1.0 ns, area against setup
==================================================================

The tile's RTL with the staging buffer's late select (commit 20f23b3) was
laid out at 1.0 ns with the grade's budgets and allowance, each variant in
a build folder of its own, to the final layout. The spare checks were
passed over (``make -o``) so that every variant reached a routed tile;
utilization is the global route stage's area over the 3,401.2 um2 core,
which is what the spare check at that stage reads. Timing is sign-off's
view at SS (setup) and FF (hold) on the layout tool's extraction, with the
grade's slew allowance standing for the charges. Variant A ran at 4 and at
8 threads and gave the same layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the head of 256b6fd
     - Area at global route
     - Hold buffers (tree, global route)
     - Worst setup, ``func`` (ps)
     - Worst hold, FF (ps)
   * - A
     - none
     - 2,127 um2, 62.54%
     - 286, 161
     - +19.7 (``scan_out``)
     - +9.0
   * - B
     - no setup margin after the tree
     - 2,134 um2, 62.75%
     - 283, 170
     - --
     - --
   * - C
     - sizing bounded to the cell's own area
     - 2,129 um2, 62.60%
     - 284, 181
     - --
     - --
   * - D
     - outputs loaded as sign-off loads them (30 fF)
     - 2,133 um2, 62.71%
     - 283, 201
     - +10.6 (``load_b_data``)
     - +5.6
   * - E
     - D, and setup repaired to 20 ps at global route
     - 2,141 um2, 62.95%
     - 283, 206
     - +31.3 (``load_b_data``)
     - +5.6
   * - F
     - E, and 20 ps after the tree too
     - 2,143 um2, 63.01%
     - 275, 213
     - +25.4
     - +8.2

In A the scan outputs were the worst class: the last flop of a chain drives
a ``BUFx2`` scan output buffer and the port's ``BUFx6f``, which at sign-off's
30 fF takes 60 ps where the layout, at the tile's own 5 fF, counted far
less. Loading the outputs as sign-off does (D) mends them, and every output
class then stands over +40 ps. The load data inputs, which carry hold
buffers and the port delay cell, fall to +10.6 ps under a 5 ps repair
margin, and repairing setup to 20 ps at global route (E) brings them to
+31.3 ps for 8 um2. Bounding the sizing (C) changed upsizing into Vt swaps
(82 cells up against 915) and saved no area, and taking the margin after
the tree away (B) only moved the repair later.

The head takes E (commit 650d710). At 62.95% it leaves 1.7 um2 under the
spare check's 63.0%, so the hold buffers, 447 to 489 cells and 35 to 38
um2 in every variant, are the next thing to cut.
