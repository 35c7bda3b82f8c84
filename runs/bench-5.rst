bench-5: function runs with IGNORED as base logic
=================================================

Release 3.0 builds the IGNORED flag from ``rtl/unit/vix_register_block.sv``
and runs the locked bench of release 2.2, which checks the flag on every
``STATUS`` read and has the run ``test=ignored``. ``design.json`` now lists
that run, so sign-off runs twelve bench runs on the head's own sources. These
runs were made at 1.111 ns on the sources of dfd4e52, where ECO 2's stages
left the build. The later commits of branch ``func`` change no RTL, bench or
design file.

Runs
----

.. code-block:: text

   make bench bench-period bench-period-selftest bench-clock-selftest
   make xcheck
   make cycles-proof cycles-proof-selftest mutant-proofs mutant-proofs-selftest
   make ignored-flag-proof ignored-flag-proof-selftest
   make bench-cycles-selftest
   make reset-spread reset-spread-selftest store-overflow-selftest
   signoff run signoff/vix_unit_900.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/func-1

=========================================  ==========================================  ========
Target                                     Result                                      Time
=========================================  ==========================================  ========
``bench``, both simulators                 26 of 26: twelve runs in each simulator      402 s
                                           and the faulty case file rejected in each,   with the
                                           after the case check's 2 of 2                three
``bench-period``                           44 of 44                                    below
``bench-period-selftest``                  fails on runs at 1.25 ns, a missing log,
                                           period line and figure, and a half
                                           picosecond period, as expected
``bench-clock-selftest``                   2 of 2
``xcheck``                                 4 of 4, from X in four states                1 s
``cycles-proof`` and self-test             PASS, the wrapping counter fails            17 s for
                                           ``saturate``                                both
``mutant-proofs`` and self-tests           3 of 3 proved, 3 of 3 self-tests
``ignored-flag-proof`` and self-test       PASS with six covers, self-test fails        3 s
                                           ``clear_accepted`` alone
``bench-cycles-selftest``                  4 of 4                                      2 s
``reset-spread``                           72 of 72 (18 selections, 4 runs each,       11 s for
                                           ``test=ignored`` among them)                all
``reset-spread-selftest``                  1 of 1                                      three
``store-overflow-selftest``                2 of 2
Sign-off, ``--only``                       SIGNOFF PARTIAL with lock, design, bench,    4 min 38 s
                                           coverage and mutants passed
=========================================  ==========================================  ========

The bench time is mostly the first build of the Verilator model. Each run
took 0.1 to 1.1 s.

Sign-off figures
----------------

=========================  ============================  ============================  ==========
Figure                     ECO 2 sources                 Release 3.0 head              Bar
                           (``eco2-bench-1``)            (``func-1``)
=========================  ============================  ============================  ==========
Bench runs                 12 of 12                      12 of 12                      all
Mutants, all               30 of 30 caught, 1 set        30 of 30 caught, 1 set        85%
                           aside                         aside
Mutants, control           16 of 20 caught               16 of 20 caught               70%
Line coverage              99.589% (485 of 487)          99.589% (485 of 487)          90%
Branch coverage            99.543% (218 of 219)          99.543% (218 of 219)          90%
RTL simulation             3.81 s                        5.10 s                        40 s
=========================  ============================  ============================  ==========

The checks took 0 s (lock), 5 s (design), 49 s (bench), 54 s (coverage) and
276 s (mutants). The lines not covered are still the ``default`` arm of the
job controller's state case (``vix_job_control.sv:156`` and ``157``). The
bench figures equal those of ``bench-4`` at 1.111 ns: 64.00 positions a
cycle, a match latency of 3 cycles, 2,249 ``CYCLES`` for ``sustained`` and a
virus window of 1,276 cycles.

The draw put mutant 13 on the flag's set (``ignored_q`` stuck at 0 in
``ignored_q <= 1'b1``), which ``test=ignored`` caught, and mutant 93 on
``withhold``, which ``virus`` caught.

Survivors
---------

The four control survivors are release 1.1's, as in ``mutants-900-1`` and
``eco2-bench-1``:

========  ==========================================================  ==================================
Mutant    Change                                                      Verdict
========  ==========================================================  ==================================
96        The probe arbiter's ``last_q`` never moves, so its round    survives, changes only what the
          robin becomes a fixed priority with edge 1's searcher last  interface leaves free
103       The count collector's ``collecting_q`` loses its reset      survives, proved to change no port
107       Searcher 6 loads ``repeat_q`` at every edge, not only in    survives, proved to change no port
          ``RANGE``
109       Tile 2's store port clock gate loses its reset term         survives, proved to change only
                                                                      data while ``store_valid`` is low
========  ==========================================================  ==================================

Landing checks
--------------

The landing checks that this change touches were run alone, in the order of
``scripts/ci_checks.sh``, with the bench built anew. All passed, in 12 min
44 s:

=========================  ======  =========================================================
Check                      Time    Result
=========================  ======  =========================================================
``model``                  1 s     PASS
``bench``                  399 s   PASS
``function-unit``          283 s   PASS, lock, design, bench, coverage and mutants
``function-tile``          52 s    PASS, lock, design and bench (14 of 14)
``proofs``                 21 s    PASS, the IGNORED flag's proof and self-test included
``bench-cycles``           3 s     PASS
``register-equivalence``   4 s     PASS, with its self-test
=========================  ======  =========================================================

What was not run
----------------

* The gate-level runs (sign-off's ``gatesim``), ``xcheck-netlist`` and the
  scan flushes, which need the layouts of release 3.0. No layout was built
  here.
* The bench at 1.25 ns, and the tile's coverage and mutants.
* The other landing checks (``tile-flow``, ``power-sources``, ``spares``,
  ``pins-stamp``, ``scan-tile`` and ``unit-flow``), which this change does
  not touch.
* A whole ``make signoff``.
