tile-pin-slews-grt-1: tile pin slews on the top's global route checkpoint
=========================================================================

The tile's sign-off charges, at each of its input pins, the slew that the
routed top gives it. Release 2.1's worst slews per port group, measured at SS
on the top's own extraction, are kept in
``constraints/tile_pin_slews_release_2.1.tsv``. ``make
check-tile-pin-slews-grt`` measures the same groups on the top's global route
checkpoint, on the wires that global route estimates from the routes kept in
the checkpoint, and fails where a group's worst rise or fall exceeds the
table. You can point it at another checkpoint with ``SLEWS_GRT_ODB`` and at
another table with ``SLEWS_GRT_REFERENCE``. It reuses the groups and the
session of ``scripts/tile_pin_slews.tcl``, which takes the wires from global
route when ``SLEWS_SPEF`` is empty and stops on a checkpoint without routes.

Calibration
-----------

The check ran on release 2.1's own global route checkpoint (that of the
30 ps rebuild of ``unit-hold-margin-1``, whose global route DEF equals the
release's) with release 2.1's tile view:

.. code-block:: text

   make check-tile-pin-slews-grt SLEWS_GRT_ODB=build/release_2.1/8_global_route.odb \
     SLEWS_TILE_LIB=$F6/vix_tile/views/vix_tile_SS.lib

The same script given the release's ``final.odb`` and its extraction
(``vix_unit_SS.spef``) gives the table's figures in every group, and
without a reference it writes the release's ``tile_slews_900.tcl`` byte for
byte. On the checkpoint the estimate reads as follows:

===============  ==================  ==================  ===============  ======================
Group            Release 2.1,        Global route        Offset,          Offset at single pins,
                 extracted,          estimate,           rise, fall       rise (ps)
                 rise, fall (ps)     rise, fall (ps)     (ps)
===============  ==================  ==================  ===============  ======================
``load_a_*``     195.5, 153.7        204.2, 168.3        +8.7, +14.6      -50.3 to +82.8
``load_b_*``     199.6, 154.4        210.3, 175.3        +10.7, +20.9     -61.4 to +48.0
``store_ready``  95.9, 74.4          83.8, 65.2          -12.1, -9.2      -32.5 to +24.0
``seg_*``        98.6, 85.4          104.8, 91.2         +6.2, +5.8       -2.5 to +11.4
``rst_n``        131.4, 98.1         122.4, 97.1         -9.0, -1.0       -9.1 to +15.9
``scan_en``      116.6, 102.3        142.9, 136.7        +26.3, +34.4     -3.5 to +53.7
``scan_in*``     194.5, 190.6        166.5, 151.4        -28.0, -39.2     -39.4 to +36.5
``test_mode``    174.4, 137.0        184.8, 137.4        +10.4, +0.4      -33.8 to +10.4
===============  ==================  ==================  ===============  ======================

The estimate reads higher than the extraction in five groups, by up to
34.4 ps (``scan_en`` fall), and lower in three, by up to 39.2 ps
(``scan_in*`` fall). At single pins the two differ far more than the group
worsts do, in both directions, and the worst pin of a group is often another
pin: ``load_a_*`` is worst at ``u_tile_5/load_a_data[109]`` on the estimate
and at ``u_tile_1/load_a_data[72]`` on the extraction. The detailed route
makes no repair, so the netlist is the same and the difference lies in the
wires. The per-pin spread was taken with a script outside the repository.

The check therefore fails on release 2.1's own checkpoint, on ``load_a_*``,
``load_b_*``, ``seg_*``, ``scan_en`` and ``test_mode`` (10 of 16 figures):

.. code-block:: text

   FAIL tile pin slews: scan_en fall 136.7 ps at u_tile_5/scan_en, over the reference 102.3 ps
   Error: tile_pin_slews.tcl, 151 tile pin slews: 10 slews over constraints/tile_pin_slews_release_2.1.tsv

It stays in as a listed miss. With bounds equal to the extracted figures the
check cannot tell a worse layout from the estimate's own error, which reaches
34 ps on a group and 83 ps on a pin. A bound that the release's own layout
meets needs the offsets above added to the table, or a check on the
extraction of the routed top, as ``make check-tile-slews`` does after the
whole runs.

Self-test
---------

``make check-tile-pin-slews-grt-selftest`` lowers ``store_ready`` in the
reference by 20 ps and must fail on that group. ``store_ready`` was chosen
because it passes on release 2.1's checkpoint with 12.1 and 9.2 ps to spare.
It failed as expected:

.. code-block:: text

   FAIL tile pin slews: store_ready rise 83.8 ps at u_tile_3/store_ready, over the reference 75.9 ps
   FAIL tile pin slews: store_ready fall 65.2 ps at u_tile_3/store_ready, over the reference 54.4 ps
   the slew check fails on a reference with store_ready lowered by 20 ps as expected

The trial's top
---------------

The check also ran on the global route checkpoint of the trial of
``unit-hold-margin-1``, and the same script measured the trial's routed top
on its sign-off run's ``SS.spef``. Both exceed release 2.1's slews, and the
extraction confirms it on ``seg_*``, ``scan_en``, ``scan_in*`` rise and
``test_mode``:

===============  ==================  ==================  ==================
Group            Release 2.1,        Trial, global       Trial, extracted,
                 extracted,          route estimate,     rise, fall (ps)
                 rise, fall (ps)     rise, fall (ps)
===============  ==================  ==================  ==================
``load_a_*``     195.5, 153.7        142.6, 127.6        178.4, 138.3
``load_b_*``     199.6, 154.4        114.6, 102.9        128.3, 98.4
``store_ready``  95.9, 74.4          79.5, 60.9          86.4, 66.7
``seg_*``        98.6, 85.4          117.1, 94.8         105.9, 87.6
``rst_n``        131.4, 98.1         138.1, 118.3        122.6, 93.2
``scan_en``      116.6, 102.3        166.2, 132.2        153.7, 117.9
``scan_in*``     194.5, 190.6        227.2, 181.9        201.6, 184.2
``test_mode``    174.4, 137.0        368.5, 278.8        343.5, 262.6
===============  ==================  ==================  ==================

``test_mode`` reaches ``u_tile_4/test_mode`` at 343.5 ps rise on the trial's
extraction, about twice what the tile's sign-off charges. A base taken from
the trial needs these slews measured again and charged in the tile's
sign-off, or the top's ``test_mode``, ``scan_en`` and ``seg_*`` nets
repaired to release 2.1's slews.

Not checked: the stage after the tree, and the estimate at the other
corners.

Reference on the same estimate
------------------------------

After this run the check's reference became release 2.1's own figures on
global route's estimate, the calibration column above, in
``constraints/tile_pin_slews_release_2.1_grt.tsv``, and the extracted
figures bound the routed top alone (``make check-tile-pin-slews-routed``).
Both compare a group's worst slew, the larger of rise and fall, since the
repair's tile view gives each pin one transition limit. Release 3.0's top
passes both (``unit-repair-1``, ``release3-signoff-1``). The self-test now
bounds ``store_ready`` at 1 ps, since the new top's group lies under the
lowered reference too.
