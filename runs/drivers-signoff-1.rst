drivers-signoff-1: the head's layouts with the load data crossing drivers, signed off whole
===========================================================================================

``make signoff SIGNOFF_FLAGS=--record`` in the head's build folder, on the
sources of commit 5a9346a (the load data crossing drivers of
``crossing-drivers-1`` and the top's new base digest), signed off both
configurations and ran every project check and self-test, with exit 0. The
tile's layout is that of ``mend-signoff-2``, unchanged; the top's is the
one that ``crossing-drivers-1`` laid out from the same sources, copied into
the head's build folder, where no stage ran again.

.. code-block:: text

   SIGNOFF PASS vix_tile_narrow_1000: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vix_unit_narrow_1000 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   PASS hold floors: 33 class floors kept
   PASS hold floors: 36 class floors kept
   PASS tile pin slews: every group within constraints/tile_input_slews_narrow_1000_grt.tsv
   PASS tile pin slews: every group within constraints/tile_input_slews_narrow_1000.tsv
   workload power: vix_unit virus: 45.521 mW over 1276.0 ns at clk 1 ns, 100.00% of 85245 pins annotated
   workload power: vix_unit sustained: 30.487 mW over 1024.0 ns at clk 1 ns, 100.00% of 85245 pins annotated

The goal open is the virus power, as ``signoff/pending`` lists it:

.. code-block:: text

   OPEN  goals        6 of 7 items passed, 0 s
           fail power_mw: 45.521 (at most 44.9)

The pending row's reason that the run printed was the one committed at
5a9346a (45.821 mW); the row now gives this run's figure.

=======================================  =====================  ======================
Figure                                   Tile                   Top
=======================================  =====================  ======================
Own setup, SS (inputs charged)           +43.7 ps               +75.8 ps
Own hold, FF                             +5.3 ps                +11.3 ps
Class floors                             36 of 36               33 of 33
Utilization, cells                       62.85% with spares     22,364 placed
SLVT share                               4.6% (synthesis)       11.0% (global route)
Skew (own, SS), clock slew               11.9 ps, 29.4 ps       23.7 ps, 31.0 ps
Power, virus (TT)                        4.727 mW               45.521 mW (top's own
                                                                7.707 mW)
Power, sustained (TT)                    3.210 mW               30.487 mW
Static drop at virus power               0.52% (VSS)            1.13% (VSS)
Worst tile instance at 1.25 times        1.38% (``u_tile_2``,
                                         ``u_tile_6``; VSS)
Hold buffers at global route             --                     205
=======================================  =====================  ======================

Timing reports of the final layouts (``make timing-excerpt``), worst setup
and hold in ps, with no slew, capacitance or fanout violation:

.. code-block:: text

   level  mode   corner  setup_wns_ps  hold_wns_ps
   tile   func   SS      37.4          17.8
   tile   func   FF      159.3         5.9
   unit   func   SS      81.7          32.0
   unit   func   FF      251.1         12.2
   flat   func   SS      37.4          17.8
   flat   func   FF      252.7         5.9

The tile pin arrival check read load valid 582.7 of 620 ps, load data 595.1
of 670 (634.6 on the head's earlier top), ``store_ready`` 596.5 of 615,
ready outputs 585.9 of 605 and store outputs 584.3 of 600. The extracted
tile pin slews: load A data 130.7 ps rise of 150 and 117.1 ps fall of 130,
load B data 130.1 ps of 140 and 118.1 ps of 120. The top's load inputs keep
+22.1 ps of hold in its own view and +19.9 ps flat against floors of 5 and
10 ps. Mutants: tile 29 of 30 and 20 of 20, unit 30 of 30 and 15 of 20, as
before; coverage passed at both levels. The bench passed in both
simulators, and the four-state runs on the routed netlists 3 of 3.

Against release 5.0 and the head's earlier layouts
--------------------------------------------------

=========================  ===========  ==================  ==========
Virus power (mW)           Release 5.0  ``mend-signoff-2``  This run
=========================  ===========  ==================  ==========
Unit                       45.593       45.821              45.521
Each tile                  4.701        4.727               4.727
Top's own cells            7.988        8.007               7.707
=========================  ===========  ==================  ==========

The unit is 0.072 mW under release 5.0 and 0.621 mW over the goal.

At the release bars
-------------------

The unit's sign-off ran again with ``--release``, in a folder of its own,
after the runs above (the tile's layout and sign-off are those that passed
the release bars in ``mend-signoff-2``):

.. code-block:: text

   SDC_SCAN_FREE=0 SDC_PORT_DRIVERS=1 signoff run signoff/vix_unit_narrow_1000.toml --release --out build/so-release-unit-2

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail power_mw: 45.521 (at most 44.9)
   SIGNOFF FAIL vix_unit_narrow_1000 (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

``release-11`` rebuilt these layouts from a clean clone, byte for byte,
and signed them off with the same verdicts and figures.
