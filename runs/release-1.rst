release-1: make signoff from a clean checkout of release 1.0
=============================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
89d4b0f with an empty build folder. It rebuilt both levels from the RTL to
GDS, ran the project's own checks, the whole sign-off of the tile and then the
top with the release bars, the IR maps, the hand-off views with their
read-back, the timing reports and the workload power, and ended with exit code
0 after 36 minutes on 15 cores.

.. code-block:: text

   SIGNOFF PASS vix_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS vix_unit: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults

Both reports carry ``release: true``. The ``record`` check passed at both
levels against ``runs/signoff.csv`` of ``signoff-closure-1``, and the rebuilt
layouts gave exactly that run's figures: setup +38.2 and +67.6 ps, hold +8.1
ps at both levels, 3.629 and 33.73 mW at virus activity, and static drops of
0.455% and 0.791%. ``signoff/pending`` is empty.

==========================================  ==========================================
Step                                        Result
==========================================  ==========================================
Mutants, top                                30 of 30 and 16 of 20 caught
Mutants, tile                               30 of 30 and 20 of 20 caught
Clock checks, both levels, flat             slew within 60 ps at every tree pin, skew
                                            10.3 ps in the tile and 35.2 ps across the
                                            unit at SS
Flat timing                                 +15.4 ps setup (SS), +5.7 ps hold (FF)
Floorplan checks, tile and top              all items pass; self-tests fail as they
                                            should
Scan flush, four-state, reset spread        pass; self-tests fail as they should
IR maps at 1.25 times virus power           sums 1.172% (VDD) and 1.558% (VSS), worst
                                            instance 1.432% (``u_tile_4``, VSS)
Hand-off views and read-back                built and read back at both levels; the
                                            self-test fails on a moved pin and a
                                            dropped Liberty pin
Timing reports                              the table of ``timing-reports-1``
Workload power                              the table of ``workload-power-3``
==========================================  ==========================================

An earlier run of the same command on commit 32870d5, before the test-mode
reset checks joined the bench, also ended with exit code 0 and the same
figures. Not run here: CI, which ran separately on the final commit.
