release3-signoff-1: the whole sign-off of release 3.0
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the main build on the head
of layout I (``unit-repair-1``), with the tile rebuilt from its RTL, at the
Makefile's thread counts. It took 30 minutes and ended with exit 0. Both
whole runs passed and renewed ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS vix_tile_900: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vix_unit_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project check and self-test that ``make signoff`` runs passed: the
tile's base digest (162 rows) and the top's renewed one (836 rows), the
spare checks of every stage with release 2.1's reach bounds (control 9.10
um, spine 17.74 um), the scan flush through all 35 chains with the ordered
list, the four-state runs on the routed netlists (3 of 3), the flag's proof
and the equivalence of the register block, the tile pin slews at global
route and on the routed top, the hold classes and their floors (33 of 33),
the views and their read-back, the pins against release 1.0's, the IR maps
and the workload power.

=====================================  ==================  ==================
Figure                                 Release 3.0         Release 2.1 / 2.2
=====================================  ==================  ==================
Top, setup and hold, both modes        +104.7, +10.7 ps    +53.1, +15.2 ps
Tile, setup and hold                   +48.1, +7.4 ps      +44.1, +7.4 ps
Flat setup, top's paths (SS)           +102.6 ps           +41.9 ps
Flat hold, top's functional paths      +14.1 ps            +3.6 ps
(FF)
Flat hold, scan hops; tiles' own (FF)  +11.5; +7.5 ps      --; +7.5 ps
Placed cells, top                      22,146              26,516
Hold buffers at global route           262                 4,488
Skew, tile and unit (flat, SS)         12.6, 57.7 ps       12.6, 53.9 ps
Worst clock slew (flat, SS)            49.8 ps             51.9 ps
Virus power, unit                      38.870 mW           38.933 mW
Sustained power, unit                  26.585 mW           26.704 mW
Static drop at virus power, top        0.920% (VSS)        0.899%
Static drop at 1.25 times, worst tile  1.419% (u_tile_4,   1.422%
instance                               VSS)
Coverage, lines and branches           99.6%, 99.5%        99.6%, 99.5%
Mutants, all and control               30 of 30, 16 of 20  30 of 30, 16 of 20
=====================================  ==================  ==================

The tile pin slews of the routed top, on its own extraction, against
release 2.1's:

.. code-block:: text

   tile pin slews: load_a_*     worst  162.7 ps (rise), reference 195.5 ps, -32.8 ps
   tile pin slews: load_b_*     worst  177.8 ps (rise), reference 199.6 ps, -21.8 ps
   tile pin slews: scan_en      worst   98.4 ps (rise), reference 116.6 ps, -18.2 ps
   PASS tile pin slews: every group within constraints/tile_pin_slews_release_2.1.tsv

The tile's sign-off read the charges of these slews, which now lie under
its slew allowance in every group (``load_b_data*`` 52 ps against 55 ps),
and kept +48.1 ps of setup. Timing on the final layouts
(``make timing-excerpt``):

.. code-block:: text

   level  mode   corner  setup_wns_ps  hold_wns_ps
   tile   func   SS      55.3          22.3
   tile   func   FF      155.3         7.5
   unit   func   SS      102.6         36.8
   unit   func   FF      327.6         11.5
   flat   func   SS      55.3          22.3
   flat   func   FF      332.5         7.5

The worst path of the top at SS is the count collector's sum, and at FF the
worst hold inside the top is a scan hop. The hold buffers at global route,
by class:

.. code-block:: text

   hold buffers: port probe -> register                 160 cells   12.13 um2 0.0486 mW
   hold buffers: tile -> register                        43 cells    3.13 um2 0.0010 mW
   hold buffers: register -> register SI                 36 cells    2.68 um2 0.0000 mW
   hold buffers: all                                    262 cells   19.80 um2 0.0499 mW

The skew across the unit is 3.8 ps wider than release 2.1's, since the
leaf clusters of 30 registers spread the top's registers more, and it stays
under its 100 ps bound. The sign-off's timing of the tile is release 2.1's
layout on the new charges, so its hold is unchanged. Not run here: the
trial change in metal, which ``metal-trial-3`` ran on the same layout, and
``make spare-reach``, whose cost model rests on release 2.1's layouts.
