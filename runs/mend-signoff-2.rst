mend-signoff-2: the mended layouts with their inputs mended, signed off whole
=============================================================================

``make signoff SIGNOFF_FLAGS=--record`` in the head's build folder, on the
sources of commit 474fa1a (the tile's inputs and synthesis of
``mend-power-1``, the top's repair of ``test_mode``, its crossing sizing and
its hold extras), built both levels from the RTL, ran the project's checks
and self-tests and signed off both configurations:

.. code-block:: text

   SIGNOFF PASS vix_tile_narrow_1000: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vix_unit_narrow_1000 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   PASS hold floors: 33 class floors kept
   PASS hold floors: 36 class floors kept
   PASS tile pin slews: every group within constraints/tile_input_slews_narrow_1000_grt.tsv
   PASS tile pin slews: every group within constraints/tile_input_slews_narrow_1000.tsv

The goal open is the virus power, as ``signoff/pending`` lists it:

.. code-block:: text

   OPEN  goals        6 of 7 items passed
           fail power_mw: 45.821 (at most 44.9)

Its last check but one failed: the tile's slew charges, derived at SS on the
tile's own extraction, charged ``rst_n`` 5 ps, and sign-off's check of the
charges found that its slews cost 5.1 ps at FF:

.. code-block:: text

   tile slew charges, func FF: rst_n fall has 340.9 ps charged against 340.9 ps assigned
   Error: tile_slew_charges.tcl, 255 tile slew charges, func FF: the charges time some ports more easily than the assigned slews

``make signoff`` stopped there, so the steps after it ran by hand in the same
build folder, each with exit 0: the charges' self-test, the drop maps and
their self-test, the views and their read-back, the pin checks' self-tests,
the timing reports and their excerpt, the workload power and its self-test,
and the hold buffer count. At 849d956 the charges take the larger cost of SS
and FF (``rst_n`` 6 ps), and the tile's sign-off ran again with
``--record``, followed by its class table, its floors and the charges' check
and self-test. The tile passed again with the same figures, its 36 class
floors held, and the charges' check passed at both corners (``rst_n`` at FF
334.1 ps charged against 336.5 ps assigned).

=======================================  =====================  ======================
Figure                                   Tile                   Top
=======================================  =====================  ======================
Own setup, SS (inputs charged)           +43.7 ps               +73.5 ps
Own hold, FF                             +5.3 ps                +11.3 ps
Class floors                             36 of 36               33 of 33
Utilization, cells                       62.85% with spares     22,671 placed
SLVT share                               4.6% (synthesis)       10.8% (global route)
Skew (own, SS), clock slew               11.9 ps, 29.4 ps       27.5 ps, 30.9 ps
Power, virus (TT)                        4.727 mW               45.821 mW (top's own
                                                                8.007 mW)
Static drop at virus power               0.52% (VSS)            1.11% (VSS)
Worst tile instance at 1.25 times        1.38% (``u_tile_2``,
                                         VSS)
=======================================  =====================  ======================

Timing reports of the final layouts (``make timing-excerpt``), worst setup
and hold in ps, with no slew, capacitance or fanout violation:

.. code-block:: text

   level   mode    corner  setup_wns_ps   hold_wns_ps
   tile    func    SS      37.4           17.8
   tile    func    FF      159.3          5.9
   unit    func    SS      64.5           32.2
   unit    func    FF      250.7          12.7
   flat    func    SS      37.4           17.8
   flat    func    FF      253.4          5.9

The tile pin arrival check read load valid 582.0 of 620 ps, load data 634.6
of 670, ``store_ready`` 596.0 of 615, ready outputs 588.0 of 605 and store
outputs 578.1 of 600. Mutants: tile 29 of 30 and 20 of 20, unit 30 of 30
and 15 of 20, as at ``mend-signoff-1``; coverage passed at both levels. The
bench passed in both simulators, and the four-state runs on the routed
netlists 3 of 3.

Against release 5.0 and the first mended layouts
------------------------------------------------

=========================  ===========  =========  ========
Virus power (mW)           Release 5.0  Mended 1   Head
=========================  ===========  =========  ========
Unit                       45.593       46.458     45.821
Each tile                  4.701        4.738      4.727
Top's own cells            7.988        8.551      8.007
=========================  ===========  =========  ========

The unit is 0.637 mW under the first mended layouts and 0.228 mW over
release 5.0. The tile's logic draws 0.046 mW more than release 5.0's (the
mended frontier step's synthesis, ``mend-power-1``).

Sustained, the unit draws 30.567 mW against its 30.7 mW (``make
workload-power``; the tile 3.210 mW), and the top took 203 hold buffers by
global route.

At the release bars
-------------------

Each level's sign-off ran again with ``--release``, each in a folder of its
own, after the runs above:

.. code-block:: text

   signoff run signoff/vix_unit_narrow_1000.toml --release --out build/so-release-unit
   signoff run signoff/vix_tile_narrow_1000.toml --release --out build/so-release-tile

.. code-block:: text

   SIGNOFF FAIL vix_unit_narrow_1000 (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vix_tile_narrow_1000: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

No sign-off from a clean clone ran on these layouts.
