pins-compare-1: the 900 MHz grade's abstracts against release 1.0
=================================================================

The 900 MHz grade keeps the die of release 1.0, so that a parent design can
place it where it placed release 1.0. These runs compared the abstracts (LEF) of both levels
at commit 02ea0bd, whose flow is that of commit ced0153, with release 1.0's,
built again from commit 89d4b0f.

Release 1.0's abstracts
-----------------------

``make release-1.0-views THREADS=4 UNIT_THREADS=4`` exported commit 89d4b0f
into ``build/release_1.0/src`` and ran that commit's own make there: the tile
from its RTL through its views, then the top through its SS timing view,
which writes the top's abstract. Both abstracts were copied to
``build/release_1.0/views/``. The whole build took 78 s of wall time at four
threads. The rebuilt top has release 1.0's cell area (2,877 um2 without the
tiles) and worst setup (+61.3 ps at SS in ``timing-reports-1``):

.. code-block:: text

   final: 20414 cells, 5850 of them buffers, 2877.1 um2, SLVT 10.6%
   final: setup 61.3 ps worst, 0.0 ps total, hold 8.7 ps worst, 0.0 ps total
   release 1.0's views built in 78 s

A second ``make release-1.0-views`` did nothing, also after an RTL file of
the export was touched. With ``RELEASE_COMMIT=deadbeef`` it stopped at the
commit stamp (``commit deadbeef of release 1.0 is not in this repository``)
and left the export and the views as they were.

Comparison
----------

``make check-pins THREADS=4 UNIT_THREADS=4`` built the grade's tile, its
views, the top and its SS view in this build folder in 99 s, and compared
each level's abstract with release 1.0's. Every item passed at both levels:

.. code-block:: text

   pins of vix_tile: release 1.0 against build/vix_tile/views/vix_tile.lef
   NOTE obstructions (OBS) are not compared: 12 layers in release 1.0, 12 in head
   PASS vix_tile: 637 items, outline and every pin the same
   pins of vix_unit: release 1.0 against build/views/vix_unit/vix_unit.lef
   NOTE obstructions (OBS) are not compared: 15 layers in release 1.0, 15 in head
   PASS vix_unit: 4505 items, outline and every pin the same

=========================  ====================================  ====================================
Item                       Release 1.0                           900 MHz grade
=========================  ====================================  ====================================
Tile size, origin          79.92 x 45.9 um, 0 0                  the same
Tile signal pins           623 on the bottom edge, M3 and M5     the same, in the same order
Tile supply pins           VDD and VSS, 8 M6 straps each         the same shapes
Top size, origin           344.682 x 132.84 um, 0 0              the same
Top signal pins            2,136 bottom, 2,137 top, 218 left     the same, in the same order
Top supply pins            VDD 1,060 and VSS 1,062 shapes on     the same shapes
                           M1, M2, M6, M8 and M9
Items compared             637 (tile), 4,505 (top)               all pass
=========================  ====================================  ====================================

The grid scripts and their settings have not changed since 89d4b0f, and the
supply shapes came out equal, so the comparison checks them shape by shape
like the signal pins. Both abstracts are also equal byte for byte to release
1.0's, obstructions included, because the abstract covers each occupied
layer over the whole outline.

Run against the main checkout's build folder (``PINS_HEAD_BUILD``), the tile
passed in the same way, its abstract being equal byte for byte to the one
built here. The top was refused, because the abstract there was older than
the top's final layout and was left from an earlier build:

.. code-block:: text

   FAIL vix_unit: .../build/views/vix_unit/vix_unit.lef is older than .../build/vix_unit/final.odb

Self-test
---------

``make check-pins-selftest`` moved ``clk`` one M5 track (0.048 um) to the
right in a copy of the head's tile abstract and compared the copy with the
original. It failed on that pin alone, and the order along the edge held:

.. code-block:: text

   FAIL pin clk: only in head: M5 RECT 22.464 0 22.488 0.3, only in moved copy: M5 RECT 22.512 0 22.536 0.3
   FAIL vix_tile: 1 of 637 items differ
   the comparison fails on clk moved by one M5 track as expected

With a shift of 0 the self-test itself failed (``the comparison passed a
moved pin``), and with a pin that has no M5 shape it stopped before the
comparison. By hand, the script also failed on a missing file, a cut-short
file and an unknown statement (exit code 2), on a dropped pin (the pin and
the bottom edge's order), on a changed size, direction or layer, on a VDD
strap moved by a row, and on two pins that traded places. It passed a file
whose obstructions alone were changed.

Not checked
-----------

Obstructions, the LEF header and units, and the pins in the GDS and in the
timing views were not compared. A pin statement other than ``DIRECTION``,
``USE``, ``SHAPE`` and ``PORT`` stops the script as unreadable. The top's
abstract of the main checkout's build folder was not compared, being older
than its layout, so the grade's top was compared as built here from the same
commit. The staleness test reads file dates. None of the grade's layouts were
signed off in these runs.
