ir-images-1: IR map pictures with titles and colour scales
===========================================================

The IR pictures in ``doc/images`` showed the drop as colour alone. They had no
scale, units or title, so you could not tell from a picture which level, rail,
load or run it showed, or how many millivolts a colour stood for.
``scripts/ir_map.py`` and ``scripts/ir_instances.py`` now hand every map to
``scripts/ir_picture.py``, which adds a title above it, a colour scale in mV
and in percent of 0.7 V beside it, and notes on red, the marks and empty
squares below it. The text is drawn with a bitmap font of the script's own, so
the scripts still need nothing beyond Python. A character outside the font
stops the script with an error rather than dropping it.

The run folders, the run name in the titles and the output folder are make
variables (``IR_TILE_RUN``, ``IR_UNIT_RUN``, ``IR_RUN_NAME``, ``IR_OUT``), and
the level names and power source tables come from ``TILE_TOP`` and
``UNIT_TOP``. Without ``IR_RUN_NAME`` each run is named by its folder.
``make ir-image`` now copies the four level maps as well as the worst
instance's map.

The pictures were made from the whole sign-off runs of ``signoff-closure-1``
with ``IR_TILE_RUN`` and ``IR_UNIT_RUN`` set to that run's folders:

.. code-block:: text

   make ir-image IR_RUN_NAME=signoff-closure-1
   make ir-maps-selftest

The printed lines, ``ir_summary.txt`` and ``ir_instances.tsv`` are identical
to those of the scripts before the change on the same runs, for example:

.. code-block:: text

   PASS vix_tile VSS: worst 3.19 mV (0.455%) at virus power, 0.569% at 1.25 times, ...
   PASS vix_unit VSS: worst 5.54 mV (0.791%) at virus power, 0.989% at 1.25 times, ...
   PASS sum VDD: 1.172% at 1.25 times virus power, limit 3.0%
   PASS sum VSS: 1.558% at 1.25 times virus power, limit 3.0%
   PASS u_tile_4 VSS: 1.432% at 1.25 times virus power (tile's worst plus the top's worst feed), ...

``make ir-maps-selftest`` still fails where it should, with ``FAIL u_tile_3
VDD: 4.999%`` on the raised drop and ``VSS.voltage.csv is missing`` on the
missing rail.

=========================  ===============================  ==========================================
Picture                    Before                           After
=========================  ===============================  ==========================================
``vix_tile_VDD.png``,      312 x 176, map only, 4 pixels    1052 x 604, 10 pixels per um, title,
``vix_tile_VSS.png``       per um                           scale 0 to 7.0 mV (1.00%)
``vix_unit_VDD.png``,      1380 x 532, map only, 4 pixels   1014 x 454, 2 pixels per um, title,
``vix_unit_VSS.png``       per um                           scale 0 to 14.0 mV (2.00%)
``ir_worst_instance.png``  444 x 255, map only, 3 pixels    1014 x 637, 5 pixels per 0.54 um square,
                           per 0.54 um square               title, scale 0 to 21.0 mV (3.00%)
=========================  ===============================  ==========================================

The titles of the committed pictures, each followed by the line ``Run
signoff-closure-1``:

=========================  =====================================================================
Picture                    Title
=========================  =====================================================================
``vix_tile_VDD.png``       vix_tile VDD static IR drop at 1.25 times power-virus power. Worst
                           1.33 mV (0.189% of 0.7 V) at (7.67, 1.35) um, 0.152% at virus power
``vix_tile_VSS.png``       vix_tile VSS static IR drop at 1.25 times power-virus power. Worst
                           3.98 mV (0.569% of 0.7 V) at (1.32, 1.62) um, 0.455% at virus power
``vix_unit_VDD.png``       vix_unit VDD static IR drop at 1.25 times power-virus power. Worst
                           6.88 mV (0.983% of 0.7 V) at (45.00, 27.54) um, 0.786% at virus power
``vix_unit_VSS.png``       vix_unit VSS static IR drop at 1.25 times power-virus power. Worst
                           6.92 mV (0.989% of 0.7 V) at (11.53, 2.70) um, 0.791% at virus power
``ir_worst_instance.png``  u_tile_4 VSS static IR drop at 1.25 times power-virus power, tile
                           and top. Bound 1.432% (10.03 mV of 0.7 V), map's worst 0.970%
                           (6.79 mV) at (6.36, 47.52) um
=========================  =====================================================================

The instance title gives the bound as 10.03 mV from the unrounded sum, while
``doc/integration.rst`` gives 10.02 mV as 1.432% of 0.7 V. Both round the
same 10.027 mV.

A run name with a character outside the font (``closure-é``) stopped
``ir_map.py`` with ``no glyph for 'é'`` and exit code 1. With the top's run
behind a folder named ``vix_unit_eco1`` (a link to the same run) and its own
``IR_OUT``, ``make ir-maps`` titled the instance maps ``Tile run vix_tile, top
run vix_unit_eco1``. The ECO's own sign-off run was not mapped, because it
has not been made. The pictures were checked by eye at their own size only,
not in a rendered README.
