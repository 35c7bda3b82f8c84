grade-signoff-3: whole sign-off of release 2.1 with the spare cells
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on the layouts of both levels
with their spare clusters (``tile-spares-1``, ``unit-spares-1``), the tile's
final slew allowance and the top's hold margin of 30 ps. Both whole runs
gave SIGNOFF PASS with ``signoff/pending`` empty, and their figures renewed
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS vix_tile_900: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vix_unit_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project check before the whole runs passed, the spare check of every
checkpoint of both levels, the currency of the spare tables and base
digests and their self-tests included. After the runs, the slews, charges,
IR maps and views passed, and ``make signoff`` then stopped at
``check-pins``::

  FAIL vix_tile: build/vix_tile/views/vix_tile.lef is older than build/vix_tile/final.odb

The tile's final stage had rerun with unchanged content after a comment in
the slew allowance changed, so its views, which are rebuilt on content, kept
their dates. The comparison now also takes an older abstract when the views'
stamp holds the layout's present sum. The remaining steps, ``make
release-1.0-views check-pins check-pins-selftest``, ``make timing-reports
timing-reports-selftest timing-excerpt`` and ``make workload-power
workload-power-selftest``, then ran by hand on the same build and passed. Both
abstracts equal release 1.0's (637 and 4,505 items).

=================================  ======================  ======================
Figure                             ``grade-signoff-2``     ``grade-signoff-3``
                                   (release 2.0)           (release 2.1)
=================================  ======================  ======================
Tile setup, hold (sign-off)        +32.9 ps, +8.4 ps       +44.1 ps, +7.4 ps
Top setup, hold (sign-off)         +59.8 ps, +15.6 ps      +53.1 ps, +15.2 ps
Flat, each tile instance           +38.8 ps, +8.7 ps       +55.3 ps, +7.5 ps
(SS setup, FF hold)
Flat, worst of all paths           +38.8 ps, +8.7 ps       +41.9 ps, +3.6 ps
Tile utilization (sign-off)        62.1%                   62.3%
Tile placed cells                  13,223                  13,227
Top placed cells                   22,435                  26,516
Tile virus power                   4.157 mW                4.150 mW
Unit virus power                   38.48 mW                38.93 mW
Unit sustained power               26.05 mW                26.70 mW
Static drop, tile                  0.402% (VSS)            0.344% (VSS)
Static drop, top                   0.897% (VDD)            0.899% (VDD)
Worst tile instance, 1.25 times    1.489% (``u_tile_4``,   1.422% (``u_tile_4``,
virus power                        VSS)                    VSS)
Skew, tile and unit (flat, SS)     22.3 ps, 55.7 ps        12.6 ps, 53.8 ps
Worst clock slew (flat, SS)        49.1 ps                 51.9 ps
Unit coverage, lines and branches  99.6%, 99.5%            99.6%, 99.5%
Unit mutants, all and control      30 of 30, 16 of 20      30 of 30, 16 of 20
=================================  ======================  ======================

The flat figures come from ``make flat-unit``, and the worst flat hold is
the top's ``probe_req_ready`` input into the probe arbiter at FF. The unit's
sustained power rose by the spare flops on the tree and the top's hold
buffers. The tile's mutants and coverage stay at 100%.

SLVT share
----------

The README's shares (tile 3.0%, top 6.1%) are counts of placed cells, taps
and fill left out, on the final layouts of this run. The tile's comes from
the threshold check of ``make check-final-tile`` on its final DEF, and the
top's from the figures that its final stage reports. Read again from the
cached final layouts of both levels:

.. code-block:: text

   PASS SLVT share: 403 of 13227 cells, 3.0%, limit 25%
   final: 26516 cells, 10121 of them buffers, 3440.2 um2, SLVT 6.1%

The top's cell report (``final_cells.rpt``) gives the same count, 1,613 SLVT
cells of 26,516.

Release 2.0's tile had 3.3%, not the 10.0% that ``grade-signoff-1`` and the
README gave for it. The same check on release 2.0's final tile, in the build
of ``release-4``, read:

.. code-block:: text

   PASS growth within allowance: cells grew 10.0% from the scan netlist, allowance 12%
   PASS SLVT share: 442 of 13223 cells, 3.3%, limit 25%

The 10.0% is the growth line of the same output. The tile's share therefore
fell from 3.3% to 3.0%, by 39 SLVT cells. Synthesis gives 744 SLVT cells of 11,377 (6.5%) at both releases, so
the difference arises in the layout. Between d1da0b7 and 47b0acf two changes
reach the tile's cells: the 17 spare clusters placed after global placement,
whose 63 SLVT gates repair may not touch, and the grade's slew allowance, which
every layout stage from global placement on reads with the tile's
constraints. Without its spares the tile keeps 563 SLVT cells after
placement against 650, and 340 on the final layout against 442. The repair
after the tree sizes every cell for slack and area together and moves
thresholds both ways (``Resized 4846 instances: 1495 up, 0 up match, 1472
down, 1879 VT`` in the tile's tree stage), so the share follows the slack that
repair has to buy. The tile's sign-off setup rose from +32.9 ps to +44.1 ps
between the releases. No build separated the spares from the allowance, so their shares of
the fall are not known.

A check that fails on a view older than its layout now passes one whose
stamp holds the layout's sum. That path had no self-test of its own in this
run. ``make check-pins-stamp-selftest``, added afterwards, shows it failing on
a stamp with another sum of the layout and passing on the layout's own sum.
