signoff-clean-1: make signoff from a clean checkout
===================================================

``make signoff`` ran in a fresh clone of commit ff4c5f8 with an empty build
folder. It rebuilt both levels from the RTL to GDS, ran the project's own
checks and then the whole sign-off of each level, and ended with exit code 0.

========================================  ==========================================
Step                                      Result
========================================  ==========================================
``signoff run signoff/vix_tile.toml``     SIGNOFF PASS, 27 checks passed, record
                                          within 2% of ``runs/signoff.csv``
``signoff run signoff/vix_unit.toml``     SIGNOFF PASS, 30 checks passed, levels
                                          and record included
Clock check of the tile                   skew and clock slew within limits at SS,
                                          TT and FF in both modes; fails on a 1 ps
                                          limit as it should
Flat timing                               passes in both modes at SS and FF; fails
                                          on a 1 ps skew limit as it should
Scan flush                                every chain of both levels shifts; the
                                          self-test's faulty chains fail
Four-state runs from X                    4 passed, 0 failed
IR maps at 1.25 times virus power         1.191% on VDD and 1.744% on VSS for the
                                          sum of the levels' worst drops, 1.598%
                                          worst for one tile (``u_tile_4``, VSS)
========================================  ==========================================

The rebuilt layouts gave the same figures as the runs in the working tree:
+48.0 ps of setup and +6.1 ps of hold in the tile, +87.7 ps and +5.2 ps in the
top, 3.36 mW per tile and 32.24 mW for the unit at virus activity.

Not part of this run: the sustained workload's power (``workload-power-1``).
