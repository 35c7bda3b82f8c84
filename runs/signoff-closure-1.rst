signoff-closure-1: whole sign-off of both levels after the closure work
=======================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the working tree at commit
cb8e660, after the reset bypass moved into the RTL, the top's lane pins moved
one track closer, the top's clock trees were built to 60 ps of slew, hold
padding stopped at the top, and the virus took list pattern 2. Both levels
gave SIGNOFF PASS, and ``runs/signoff.csv`` holds the recorded figures. The
run stopped afterwards at the top's timing views, which still named the
retired netlist edit. Commit aaaa565's fix then let ``make views`` and the
steps after it pass on the same layouts.

.. code-block:: text

   SIGNOFF PASS vix_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS vix_unit: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

``record`` is not applicable in a run that writes the record.

================================  ===================  ===================
Figure                            ``vix_tile``         ``vix_unit``
================================  ===================  ===================
Setup, worst at SS                +38.2 ps             +67.6 ps
Hold, worst                       +8.1 ps              +8.1 ps
Die area (goal)                   3,668.3 um2          45,787.6 um2
                                  (at most 3,668.4)    (at most 45,788.0)
Cells after synthesis             11,443               13,697
Cells placed, without fill        13,257               20,414
Utilization                       62.0%                70.5%
Power at virus activity, TT       3.629 mW             33.73 mW
Static drop, worst rail           0.455% (VSS)         0.791% (VSS)
Clock skew, sign-off              10.1 ps              40.0 ps
Router violations                 0                    0
================================  ===================  ===================

The project's own checks in the same run:

========================================  ===========================================
Check                                     Result
========================================  ===========================================
Tile clock check, SS/TT/FF, both modes    skew 10.3 ps at SS, slew within 60 ps at
                                          2,653 tree pins
Top clock check, SS/TT/FF, both modes     ``clk`` skew 35.2 ps and worst slew 52.7 ps
                                          at SS; ``reg_clk`` 6.9 ps and 50.5 ps
Flat timing, SS/TT/FF, both modes         setup +15.4 ps (SS), hold +5.7 ps (FF),
                                          worst clock slew 52.7 ps (SS)
Floorplan checks, tile and top            all items pass on the placed and routed
                                          DEFs; self-tests fail as they should
Scan flush                                every chain of both levels shifts
Four-state runs, reset spread             4 passed; 54 passed, self-test fails
Store buffer assertion self-test          fires on the copy with a compaction
                                          register
IR maps at 1.25 times virus power         worst instance 1.432% (``u_tile_4``,
                                          VSS), sums 1.172% (VDD), 1.558% (VSS)
========================================  ===========================================

Flat setup is 23 ps below the tile's own worst. The worst flat path runs in
``u_tile_4`` from the frontier's step register through the record position
adder to the store port register, and two of its gates are about 10 ps slower
in the flat view than in the tile's own timing, which gives that path +35.6 ps.
The cause was not traced further. Flat hold at FF, +5.7 ps, is a scan hop
from a tile's ``scan_out`` to a top register's scan input.

Not part of this run: the whole sign-off with ``--release``, which the clean
checkout of the release commit runs (``release-1``).
