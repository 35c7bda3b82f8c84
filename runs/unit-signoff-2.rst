unit-signoff-2: the top's sign-off after the margin rows
========================================================

``signoff run signoff/vix_unit.toml --record`` ran whole on the top of commit
c266b4e (``unit-route-2``), after ``tile-signoff-2``. It gave SIGNOFF PASS
with 29 checks passed, in both modes at SS and FF.

==============================  ============================================
Figure                          Value
==============================  ============================================
Cells after synthesis           13,391 (the tiles not counted)
Cell area, routed               2,977 um2, die 45,788 um2
Setup slack                     +87.7 ps
Hold slack                      +5.2 ps
Power at virus activity, TT     32.24 mW, each tile 3.36 mW
Static drop at virus power      VDD 0.737%, VSS 0.794% (limit 1.6%)
Both levels, 1.25 times virus   1.60% worst (VSS at ``u_tile_4``), limit 3%
==============================  ============================================

The report's verdicts, in order:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 25 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 69 s
   PASS  placement    4 of 4 items passed, 72 s
   PASS  parasitics   3 of 3 items passed, 113 s
   PASS  electrical   13 of 13 items passed, 117 s
   PASS  slack        36 of 36 items passed, 117 s
   PASS  corners      11 of 11 items passed, 121 s
   PASS  crossings    8 of 8 items passed, 122 s
   PASS  grid         7 of 7 items passed, 134 s
   PASS  rtl          6 of 6 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  macros       7 of 7 items passed, 170 s
   PASS  bench        15 of 15 items passed, 200 s
   PASS  lvs          7 of 7 items passed, 220 s
   PASS  power        4 of 4 items passed, 348 s
   PASS  routing      6 of 6 items passed, 391 s
   PASS  ir           2 of 2 items passed, 458 s
   PASS  gatesim      22 of 22 items passed, 508 s
   PASS  clocks       16 of 16 items passed, 625 s
   PASS  exceptions   3 of 3 items passed, 625 s
   PASS  constrained  19 of 19 items passed, 626 s
   PASS  sdc          21 of 21 items passed, 632 s
   PASS  drc          3 of 3 items passed, 865 s
   PASS  mutants      2 of 2 items passed, 962 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vix_unit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
