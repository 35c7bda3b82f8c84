grade-signoff-2: whole sign-off of release 2.0 with the mended bench
====================================================================

``signoff run signoff/vix_tile_900.toml --record``, then ``signoff run
signoff/vix_unit_900.toml --record``, ran on the layouts of
``grade-signoff-1``, which no later change rebuilt, with the bench of
``bench-4`` and the tile's input slew charges of ``tile-context-3``. Both gave
SIGNOFF PASS with ``signoff/pending`` empty, and their figures renewed
``runs/signoff.csv``. The tile's run took 7 minutes and the top's 14 on eight
cores.

.. code-block:: text

   SIGNOFF PASS vix_tile_900: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vix_unit_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` has nothing to judge in a run that writes the record. Every
``bench`` and ``gatesim`` item passed, on the RTL and on the synthesized and
routed netlists of both levels, and coverage and mutants were measured at the
grade for the first time.

=================================  ======================  ======================
Figure                             ``grade-signoff-1``     ``grade-signoff-2``
=================================  ======================  ======================
Verdicts                           OPEN, OPEN (bench)      PASS, PASS
Tile setup, hold (sign-off)        +49.8 ps, +8.4 ps       +32.9 ps, +8.4 ps
Top setup, hold (sign-off)         +59.8 ps, +15.6 ps      +59.8 ps, +15.6 ps
Tile virus power                   4.154 mW                4.157 mW
Unit virus power                   38.45 mW                38.48 mW
Static drop, tile                  0.402% (VSS)            0.402% (VSS)
Static drop, top                   0.897% (VDD)            0.897% (VDD)
Tile coverage, lines and branches  not measured            100%, 100%
Unit coverage, lines and branches  not measured            99.6%, 99.5%
Tile mutants, all and control      not measured            30 of 30, 20 of 20
Unit mutants, all and control      not measured            30 of 30, 16 of 20
Throughput, sustained job          64.00, 43.73            64.00, 43.71
=================================  ======================  ======================

The tile's setup figure fell by the charges alone: its worst path now starts
at ``scan_in[0]`` with 27 ps charged, and ``load_a_valid`` follows at
+33.7 ps. Power rose by 0.07% because ``clk`` now runs at exactly 1,111 ps
instead of 1,112 ps. The whole sustained job reads ``CYCLES`` 2,249 against
2,248, since ``reg_clk`` now starts at the seed's phase.

The unit's four control survivors are release 1.1's (``mutants-900-1``).
Flat timing, the clock checks, the scan flushes and workload power were not
part of these runs. ``release-4`` ran them with both whole runs again from a
clean checkout.
