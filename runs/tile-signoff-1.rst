tile-signoff-1: first whole sign-off of the tile
================================================

``signoff run signoff/vix_tile.toml`` ran whole on the routed tile of commit
6a9638f, and again with ``--record``, which wrote the tile's rows of
``runs/signoff.csv``. The second run gave SIGNOFF PASS.

Before this run the tile's sign-off runs with ``--only`` had failed twice:

* ``crossings``: synthesis built the reset synchronizer's test bypass as an
  OA222 with a redundant consensus term, raw reset and synchronizer output,
  which gave ``rst_n`` a path past the synchronizer with ``test_mode`` at 0.
  ``flow/common/reset_bypass.tcl`` ties that input off at the floorplan after
  checking by truth table that the gate's function is unchanged. The
  equivalence check and sign-off's ``equiv`` and ``rtl`` prove the result.
* ``ir``: with M5 and M6 pairs every 10.8 um and the tile fed only where the
  top's M7 straps cross its M6 straps, VSS dropped 1.83% in the rows along the
  pin edge (limit 0.8%). M6 pairs every 5.4 um gave 1.56%, and M5 pairs every
  3.6 um as well gave 0.60%.

==============================  ===========================================
Figure                          Value
==============================  ===========================================
Cells after synthesis           11,501
Cell area, routed               2,077 um2 (61.6% of the core)
Setup slack, worst mode         +48.0 ps (func, SS)
Hold slack, worst mode          +6.1 ps (FF)
Clock skew, SS / TT / FF        13.9 / 11.3 / 9.7 ps (limit 80)
Clock insertion, SS             179 ps
Worst clock slew, SS            44.8 ps (limit 60)
Power at virus activity, TT     3.36 mW
Static drop, VDD / VSS          0.216% / 0.601% at virus power (limit 0.8%)
DRC                             0 markers outside the stock rules
==============================  ===========================================

The report's verdicts, in order:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 10 s
   PASS  grid         7 of 7 items passed, 18 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    6 of 6 items passed, 25 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  parasitics   3 of 3 items passed, 46 s
   PASS  electrical   13 of 13 items passed, 46 s
   PASS  corners      11 of 11 items passed, 47 s
   PASS  slack        30 of 30 items passed, 48 s
   PASS  crossings    4 of 4 items passed, 49 s
   PASS  lvs          7 of 7 items passed, 61 s
   PASS  routing      6 of 6 items passed, 97 s
   PASS  clocks       10 of 10 items passed, 162 s
   PASS  constrained  19 of 19 items passed, 162 s
   PASS  exceptions   3 of 3 items passed, 162 s
   PASS  sdc          20 of 20 items passed, 163 s
   PASS  equiv        5 of 5 items passed, 207 s
   PASS  coverage     3 of 3 items passed, 258 s
   PASS  bench        14 of 14 items passed, 261 s
   PASS  power        3 of 3 items passed, 264 s
   PASS  rtl          5 of 5 items passed, 265 s
   PASS  ir           2 of 2 items passed, 370 s
   PASS  gatesim      22 of 22 items passed, 402 s
   PASS  drc          3 of 3 items passed, 434 s
   PASS  mutants      2 of 2 items passed, 447 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared

The clock figures come from ``scripts/clock_tree_check.tcl`` on the final
layout in both modes (func and shift give the same figures).
