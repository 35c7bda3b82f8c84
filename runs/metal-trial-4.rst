metal-trial-4: the trial change in metal on both levels of the 1 GHz grade
==========================================================================

Both levels of release 4.0 are new bases, so the neutral trial change of
``metal-trial-2`` ran on each, in the head's build folder holding the
layouts of ``grade-signoff-1000-3``, against the committed base digests, at
the Makefile's thread counts:

.. code-block:: text

   make metal-tile metal-unit metal-places-selftest metal-nets-selftest metal-signoff-tile metal-signoff-unit
   make metal-flat-tile metal-flat-unit

The trial puts the spare buffer ``spare_c00_buf_0`` in series on the
nearest net with 100 ps of setup to spare and moves that net's nearest load
behind it.

=====================================  ===========================  ===========================
Item                                   Tile                         Top
=====================================  ===========================  ===========================
Start against the base digest          162 rows match, 58,997       836 rows and 8 tiles match,
                                       instances                    420,596 instances
Net, moved load                        ``_05631_``, ``_17386_/A``,  ``_14556_``, ``a_value_q[10]``
                                       0.59 um from the spare       of ``g_search[6]``, 8.59 um
Nets held as special wiring            13,577                       27,186
Driver setup at SS, before and after   +173.2, +173.2 ps            +323.4, +318.9 ps
Load hold at FF, before and after      +158.9, +167.3 ps            +37.7, +57.4 ps
Cells added, moved                     0, 0                         0, 0
Nets routed anew                       3 (the net, the new net,     3
                                       the tie)
Other nets or clock nets moved         0, 0                         0, 0
Level's worst setup, hold (layout)     +25.5, +6.2 ps before and    +65.4, +10.4 ps before and
                                       after                        after
Sign-off frozen, equiv, placement,     all passed                   all passed
routing, drc, lvs
Flat timing, both modes, SS and FF     0 of 96 figures moved        0 of 96 figures moved
=====================================  ===========================  ===========================

The self-tests failed as they should: the edit on a spare moved by one site
("1 cells differ from the start, such as {spare_c00_buf_0 moved}"), and the
wiring comparison on changed nets that kept their start wiring and on a
moved supply shape. As in ``metal-trial-3``, equivalence covers functional
mode only and the changed netlists' scan chains were not flushed.
