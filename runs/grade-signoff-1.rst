grade-signoff-1: whole sign-off of the 900 MHz grade
====================================================

Both levels were laid out at 1.111 ns with the settings of ``grade-place-1``
and the top's hold margin of 20 ps, from the content of commit c2c7d1c, and
each was signed off whole: ``signoff run signoff/vix_tile_900.toml``, then
``signoff run signoff/vix_unit_900.toml``. Flat timing, the clock checks of
both levels, the scan flush, the four-state runs, the IR maps, the views and
the comparison of the pins with release 1.0 ran on the same layouts.

Every layout, timing, power and IR check passed at both levels. The tile's
run ended in FAIL and the top's in FAIL on the checks that rest on the bench:
``bench`` failed ``test=handshake,seed=7``, ``gatesim`` failed the same run on
both netlists, and ``coverage`` and ``mutants`` could not start, because they
need every run to pass. ``runs/bench-cycles-900-1.rst`` traces the cause to
the locked bench, whose clock takes its first half period at the 1.25 ns
default before it reads ``+period_ns``; the RTL meets the interface. The top's
``levels`` check failed because the tile's own verdict did, and ``record``
because ``runs/signoff.csv`` had no row for either configuration yet. These
items are listed in ``signoff/pending``, which turns the verdicts to OPEN.

=================================  ======================  ======================
Figure                             Release 1.1 (800 MHz)   900 MHz grade
=================================  ======================  ======================
Tile setup, hold (sign-off)        +38.2 ps, +8.1 ps       +49.8 ps, +8.4 ps
Top setup, hold (sign-off)         +67.6 ps, +7.9 ps       +59.8 ps, +15.6 ps
TNS, both levels                   0                       0
Flat setup (SS), hold (FF)         +15.4 ps, +5.4 ps       +38.8 ps, +8.7 ps
Flat setup, each tile instance     +15.4 to +55.6 ps       +38.8 ps in all eight
Skew in a tile (flat, SS)          10.3 ps                 22.3 ps
Skew across the unit (flat, SS)    39.2 ps                 55.7 ps
Clock slew, worst (flat)           52.7 ps                 49.1 ps
SLVT share, tile and top           0.9%, 10.6%             3.3%, 6.6%
Tile utilization, routed           61.6%                   62.1%
Tile virus power                   3.718 mW                4.154 mW
Unit virus power                   34.51 mW                38.45 mW
Static drop, tile                  0.456%                  0.402% (VSS)
Static drop, top                   0.806%                  0.897% (VDD)
Worst tile instance, 1.25 times    1.454% (u_tile_4 VSS)   1.488% (u_tile_4 VSS)
=================================  ======================  ======================

The tile's SLVT share was first given here as 10.0%, which is the growth line
of the tile's final check (cells grew 10.0% from the scan netlist). The same
check reads 442 SLVT cells of 13,223 (3.3%), as ``grade-signoff-3`` shows.

The release 1.1 column is from ``eco-signoff-1``, ``tile-context-1`` and
``workload-power-4``; its per-instance flat setup is from ``flat-trace-1``.
All eight instances read the same flat setup, so the instance-dependent delay
term that ``flat-trace-1`` found did not move the worst flat path here.

Flat setup is the tile's own staging path, +38.8 ps against +49.8 ps in the
tile's sign-off, and flat hold at FF is the tile's own +8.7 ps in every
instance. The top's hold paths from its ports, which kept 0.5 ps at FF with
10 ps of repair margin, keep 8.7 ps and more with 20 ps.

Not checked here: the sustained workload's power on these layouts, which
``make workload-power`` measures in the release run, and coverage and mutants,
which sign-off cannot measure while the bench fails.
