metal-trial-3: the trial change in metal on release 3.0's top
=============================================================

Release 3.0's top is a new base, so the neutral trial change of
``metal-trial-2`` ran again on it, to show that the new base takes a change
in metal. It ran in a build folder of its own holding release 3.0's layouts
(``unit-repair-1``, layout F, whose final DEF equals the release's), against
the committed base digests, at the Makefile's thread counts:

.. code-block:: text

   make metal-unit metal-places-selftest metal-nets-selftest

The trial chose the net nearest ``spare_c00_buf_0`` with 100 ps of setup
slack to spare and moved its nearest load behind the buffer.

=====================================  ==========================================
Item                                   Top
=====================================  ==========================================
Start against the base digest          836 rows and 8 tiles match
                                       (``doc/handoff/vix_unit_base.tsv``)
Net, moved load                        ``_14388_``, ``a_value_q[6]`` of
                                       ``g_search[4]``, 6.37 um from the spare
Nets held as special wiring            26,707
Driver setup at SS, before and after   +332.0, +321.0 ps
Load hold at FF, before and after      +38.8, +58.4 ps
Cells added, removed, resized, moved   0, 0, 0, 0
Nets routed anew                       3 (``_14388_``, the new net, the tie)
Other nets or clock nets moved         0, 0
Sign-off frozen, equiv, placement,     all passed
routing, drc, lvs
=====================================  ==========================================

The worst slack of the whole top stays +103.8 ps of setup and +11.5 ps of
hold in its own view, and flat timing of the changed top with the base tile
passes in both modes at SS and FF. The self-tests failed as they should:
the edit on a spare moved by one site, and the wiring comparison on a
changed net that kept its wires and on a moved supply shape (both on the
tile, whose layout is release 2.1's).

The tile's own trial, which the self-tests start, reproduced
``metal-trial-2``'s tile: the same net and load, and a start that matches
the tile's committed digest in 162 rows. Not run: the changed top's own
timing views, the scan flush of the changed netlist, and equivalence in
shift mode.
