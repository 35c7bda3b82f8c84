release-2: make signoff from a clean checkout of release 1.1
=============================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
d24cbaf with an empty build folder. It rebuilt both levels of release 1.0
from the RTL to GDS, ran the project's own checks, the whole sign-off of the
tile and then the top with the release bars, the IR maps, the hand-off views
with their read-back, the timing reports and the workload power, and then
``make eco-signoff``: ECO 1 on the rebuilt routed top, its checks and
self-tests, the patched bench, the counter's proof, the four-state runs on
its netlist, the whole sign-off of ``signoff/vix_unit_eco1.toml`` with the
release bars, and its IR maps, views, timing reports and workload power. It
ended with exit code 0 after 53 minutes on 15 cores.

.. code-block:: text

   SIGNOFF PASS vix_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS vix_unit: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults
   SIGNOFF PASS vix_unit_eco1: 31 passed; not applicable: antenna, rebuilt,
   faults

All three reports carry ``release: true``, and the ``record`` check passed in
each against ``runs/signoff.csv``. The rebuilt layouts gave exactly the
figures of ``tile-context-1`` and ``eco-signoff-1``: the ECO again added 209
cells in its edit and 17 in repair, none moved, with 684 nets rerouted.
``signoff/pending`` is empty.

=====================================  ==========================================
Step                                   Result
=====================================  ==========================================
Release 1.0, tile                      setup +38.2 ps, hold +8.1 ps, 3.718 mW,
                                       drop 0.456%
Release 1.0, top                       setup +67.6 ps, hold +8.1 ps, 34.44 mW,
                                       drop 0.804%
Release 1.1, top                       setup +67.6 ps, hold +7.9 ps, 34.50 mW,
                                       drop 0.806%; 226 cells added
Mutants, release 1.1                   30 of 30 and 16 of 20 caught
Flat timing, release 1.1               +15.4 ps setup (SS), +5.4 ps hold (FF)
Timing reports, release 1.1            no setup, hold, slew, capacitance or
                                       fanout violation at either level or flat,
                                       in both modes at SS and FF
IR maps at 1.25 times virus power      worst instance 1.454% (``u_tile_4``,
                                       VSS) on release 1.1
Workload power, release 1.1            34.505 mW (virus), 23.245 mW (sustained)
Self-tests                             the fill, top floorplan, clock, flat,
                                       scan, IR, views, timing summary, workload
                                       power, ECO start-cell, ECO bench, proof
                                       and four-state self-tests each failed on
                                       its bad input as it should
=====================================  ==========================================

Not run here: CI, which ran separately on the final commit.
