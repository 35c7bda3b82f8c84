unit-floorplan-check-1: the top's floorplan and scan check on its layouts
=========================================================================

``make check-unit`` and ``make check-final-unit`` ran the new floorplan and
scan check of the top on the placed and the routed DEF of ``unit-route-2``
(836 rows, 21,086 cells routed). Every item passed but one, on both. The check
took 0.9 s on the placed DEF and 6.4 s on the routed one.

The failed item is the span of the lane pins. In every lane, the load B pins
at the right end of the tile run past the tile's right side into the channel:

.. code-block:: text

   FAIL lane port spans: 124 pins outside their tile's span, up to 2.096 um
   past its side, by lane [14, 16, 15, 17, 14, 16, 15, 17]
   ['load_b_data[1009] at 339.728 um', ...]

The floorplan places each lane's pins in the order of the tile pins that they
feed, two M7 tracks apart, and moves a pin past any stretch that an M7 strap
blocks. The load B pins of the tile lie close together at the right end of its
pin edge, so their lane pins are pushed right until the last ones leave the
tile's span. They end at least 2.88 um short of the next tile's span or the die's edge, and the
routed top passed sign-off with them, but the plan has each lane's pins over
its own tile. The floorplan was not changed, and the item stays failed until
it is. Until then ``make ci``, ``make unit`` and ``make signoff``, which run
the check, stop on it.

Other lines of the routed run:

.. code-block:: text

   PASS channels: 5.040 4.896 5.040 5.040 4.896 5.040 um, limit 10.0 um
   PASS spine height: 34.560 34.560 34.560 34.560 um by column, planned 34.560 um
   PASS pin edges face the spine: 623 abstract pins, on the abstract's bottom edge 623
   PASS wire layers: 26620 signal nets routed in 559572 segments on
   ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']; 0 nets above M7
   PASS M7 strap pitch: 64 straps of 0.544 um on M7 ... 4 continue a column's
   pitch past its tiles (VSS 343.476, VSS 258.516, VSS 173.700, VSS 88.740)
   PASS chain length: through the tiles 576 to 578 flops, the top's own
   [1484, 1485, 114], limit 2500
   PASS chain wiring: 35 of 35 chains wired from scan_in to scan_out

The grid lays one VSS strap past the last planned pair of each column, in the
channel or the right margin, on the column's own pitch. The check accepts
these and lists them. ``make check-floorplan-unit-selftest`` failed on all 17
items that its case breaks, with the listed details, and on no other.

The check does not look at the side pins on the left edge, the clock pin's
place, the side margins or the die size, and it reads the tile's chains from
the tile's own list, not from the tile's layout.

Fix
---

The lane pins now stand one M7 track apart (``UNIT_LANE_PIN_STEP`` of
0.064 um, the M7 pitch) instead of two, so the pins keep close to the tile pins
that they feed and none is pushed past its tile. The M7 tracks over the tile
are one pin wide anyway, since every lane net crosses the tile on M7 at that
pitch. Rerun on the rebuilt top (commit of this record's fix):

.. code-block:: text

   PASS lane port spans: 0 pins outside their tile's span, up to 0.000 um
   past its side, by lane [0, 0, 0, 0, 0, 0, 0, 0] []
   check_floorplan_unit: all checks passed

The top then routed with no violation and met timing in the flow's own
report (+25.0 ps of setup at SS, +6.3 ps of hold at FF), against +49.7 ps and
+1.5 ps before. Sign-off's figures of the final layout are in the later runs.
