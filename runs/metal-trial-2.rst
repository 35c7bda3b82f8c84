metal-trial-2: the trial change in metal on release 2.1's final layouts
=======================================================================

``metal-trial-1`` ran on the first layouts with spares. The tile's slew
allowance and the top's hold margin changed both layouts after it, so the
same stages ran again on the final ones, whose digests are committed in
``doc/handoff/``, at the Makefile's thread counts in the build of
``grade-signoff-3``:

.. code-block:: text

   make metal-tile metal-unit metal-places-selftest metal-nets-selftest

The trial chose the net nearest ``spare_c00_buf_0`` with 100 ps of setup
slack to spare and moved its nearest load behind the buffer.

=====================================  ==========================  ==========================
Item                                   Tile                        Top
=====================================  ==========================  ==========================
Start against the base digest          162 rows match              836 rows and 8 tiles match
Net, moved load                        ``_04535_``, ``_17547_/A``  ``net2263``, ``output2263/A``
                                       0.38 um from the spare      2.92 um from the spare
Nets held as special wiring            13,479                      30,767
Load setup at SS, before and after     +293.6, +282.2 ps           +369.9 (driver), +344.0 ps
Load hold at FF, before and after      +167.1, +174.8 ps           +38.9, +50.3 ps
Cells added, removed, resized, moved   0, 0, 0, 0                  0, 0, 0, 0
Nets rerouted (sign-off)               3                           3
Other nets or clock nets moved         0, 0                        0, 0
Sign-off frozen, equiv, placement,     all passed                  all passed
routing, drc, lvs
=====================================  ==========================  ==========================

Flat timing of the changed tile with the base top, and of the changed top
with the base tile, equals the base's in every mode and corner: +41.9 ps
setup at SS and +3.6 ps hold at FF over all paths. Both self-tests failed as
they should, the edit on a spare moved by one site and the wiring comparison
on a changed net that kept its wires and on a moved supply shape.

As in ``metal-trial-1``, the changed tile's own timing views, the scan flush
of the changed levels and the changed tile's own sign-off timing were not
run, and equivalence covers functional mode only.
