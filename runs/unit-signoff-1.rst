unit-signoff-1: first whole sign-off of the top level
=====================================================

``signoff run signoff/vix_unit.toml --record`` ran whole on the routed top of
commit fa2ca43 plus the reset crossing entry of the next commit, after the
tile's SIGNOFF PASS. It gave SIGNOFF FAIL with 26 checks passed and three
failed.

==================  =======================================================  =================================
Check               Report line                                              Cause and fix
==================  =======================================================  =================================
structure           2 unread inputs not listed under [[allow]]:              The interface ignores the byte
                    csr_addr[0], csr_addr[1]                                 offset. Listed under [[allow]]
                                                                             with its reason.
placement           check_placement gave no verdict. Its log reads           The top has rows only in the
                    vector::_M_range_check: __n (which is 492) >=            spine and the strips. With rows
                    this->size() (which is 151)                              added at every row height in a
                                                                             scratch copy, check_placement
                                                                             returned no violation.
electrical          1 ports meet logic with no buffer or pad between:        The flow's port buffering left
                    reg_rst_n                                                this input bare.
==================  =======================================================  =================================

==============================  ============================================
Figure                          Value
==============================  ============================================
Cells after synthesis           13,391 (the tiles not counted)
Cell area, routed               2,888 um2, die 45,788 um2
Setup slack                     +79.3 ps
Hold slack                      +7.6 ps
Power at virus activity, TT     32.16 mW, each tile 3.36 mW
Static drop at virus power      VDD 0.736%, VSS 0.818% (limit 1.6%)
Throughput per unit of width    8 (goal at least 8)
==============================  ============================================

With the tile's run, the sum of the two levels at 1.25 times virus power is
at most 1.60% (VSS at ``u_tile_4``), against 3% (``make ir-maps``).

The report's verdicts, in order:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   FAIL  structure    5 of 6 items passed, 39 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 63 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  parasitics   3 of 3 items passed, 118 s
   ERROR placement    3 of 4 items passed, 132 s
   PASS  slack        36 of 36 items passed, 135 s
   FAIL  electrical   12 of 13 items passed, 135 s
   PASS  crossings    8 of 8 items passed, 140 s
   PASS  corners      11 of 11 items passed, 146 s
   PASS  macros       7 of 7 items passed, 199 s
   PASS  rtl          6 of 6 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 209 s
   PASS  lvs          7 of 7 items passed, 239 s
   PASS  routing      6 of 6 items passed, 256 s
   PASS  bench        15 of 15 items passed, 257 s
   PASS  power        4 of 4 items passed, 324 s
   PASS  ir           2 of 2 items passed, 514 s
   PASS  gatesim      22 of 22 items passed, 524 s
   PASS  clocks       16 of 16 items passed, 699 s
   PASS  exceptions   3 of 3 items passed, 699 s
   PASS  constrained  19 of 19 items passed, 700 s
   PASS  sdc          21 of 21 items passed, 705 s
   PASS  drc          3 of 3 items passed, 980 s
   PASS  mutants      2 of 2 items passed, 1099 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vix_unit (not signed off): 26 passed; failed: structure, placement, electrical; not applicable: frozen, antenna, rebuilt, faults, record
