eco-bench-1: CYCLES in the testbench, the model and sign-off of the ECO sources
===============================================================================

ECO 1 adds ``CYCLES`` at 0x18. The RTL patch was taken as it stands. This run
derived the count in port events, wrote it into ``doc/interface.rst``, added it
to the reference model and to the testbench patch ``eco/eco1_bench.patch``, and
judged the patched sources with the sign-off command.

Relation and how it was confirmed
---------------------------------

A scratch copy of the patched bench, not committed, printed the edge at which
``u_job_control.job_start`` was taken, the edge at which ``done_q`` was set and
the edge at which each tile's ``u_control.finished`` was registered. Over the
136 jobs of the eleven runs in Verilator these gave:

* The start was taken at the third ``clk`` edge after the ``reg_clk`` edge that
  took the start's ``csr_ack`` in all 135 jobs with an acknowledge on record.
* DONE was set five edges after the last tile finished in the 132 jobs with
  elements, and 56 edges after the start in the four empty jobs.
* The rule first tried for a lane, the later of one edge after its last store
  transfer and two edges after its last load beat, was right for 1,071 of
  1,088 lanes. The other 17 finished one edge later, since they held more
  than eight unretired positions after the last beat, as ``a_equals_b_64``
  does when both lists' last beats arrive together.

The merge step rule in the interface covers those lanes. It is what the bench
and the model compute. With it the scratch copy agreed with the tiles at every
lane, start and DONE edge of the same 136 jobs, and the bench then passed with
the count checked exactly.

Runs
----

.. code-block:: text

   make eco-src eco-bench
   make eco-bench-selftest
   signoff run signoff/vix_unit_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/eco-function-2
   make bench                                   (release 1.0 bench and the committed model)
   cd build/eco/src && BENCH_STATES=four tb/run_bench.sh sim test=core_reset test=reg_reset test=registers
   cd build/eco/src && tb/reset_spread.sh sweep

=============================  ========================================================
Command                        Result
=============================  ========================================================
``make eco-bench``             24 passed, 0 failed (eleven runs and the faulty case
                               file in Verilator and in the simulator), after
                               ``check-cases`` 2 passed, 0 failed
``make eco-bench-selftest``    4 passed, 0 failed
``make bench`` (release 1.0)   24 passed, 0 failed, ``check-cases`` 2 passed, 0 failed
Four states, patched           4 passed, 0 failed
Reset spread, patched          54 passed, 0 failed
=============================  ========================================================

The eleven Verilator runs take 4.4 s together, against 3.9 s for the release
bench, after a build of about 2 minutes. The simulator's take 7.2 s.

``make eco-bench-selftest`` applies ``eco/selftest/cycles_one_more.patch``
(the count clears to 1) and ``cycles_one_less.patch`` (the count skips the
``SUM`` state) to copies of the patched sources. ``test=directed`` must fail
on ``CYCLES`` and on nothing else, and does:

.. code-block:: text

   PASS cycles_one_less: test=directed fails on CYCLES alone
       [1082.450 ns] ERROR job 1 b_wholly_below_a: CYCLES reads 548, expected 549
   PASS cycles_one_more: test=directed fails on CYCLES alone
       [1082.450 ns] ERROR job 1 b_wholly_below_a: CYCLES reads 550, expected 549

The same target traces ``test=directed`` with ``+cycles_trace``, and
``model/vix_model.py cycles`` gives the same count as the register for all
27 cases from their port events. With one read raised by one it fails
(``case b_wholly_below_a: FAIL, CYCLES reads 550, the model gives 549``).

CYCLES per run
--------------

Every job that reached DONE was checked, 134 in each simulator. The random
traffic differs between the two simulators in ``random`` and
``backpressure``, so their counts differ too, each checked against its own
port events. The table gives the Verilator values.

=====================  ======  ==============  ================================================
Run                    Jobs    CYCLES          Also read
=====================  ======  ==============  ================================================
sustained              1       2,195           44.79 positions per cycle over the whole job
virus                  1       1,939
directed               27      56 to 1,419     56 for ``both_empty``
random, seed 1         21      56 to 2,473
random, seed 8         21      56 to 2,457
backpressure, seed 2   12      455 to 870
probe, seed 3          6       721 to 21,224   21,224 for the long list A
registers, seed 4      4       480 to 2,514    0 after reset, after a write and right after a
                                               start, and the held count after ignored starts
core_reset, seed 5     11      517 to 1,622    0 in partitioning, in mid-stream, after each
                                               reset and in the first access after it ends
reg_reset, seed 6      5       56 to 1,901     0 in partitioning and in the first access after
                                               a reset following DONE, 1,447 in the second
handshake, seed 7      25      1,359 to 1,542  0 after each cancelled start
=====================  ======  ==============  ================================================

The whole-job figure of ``sustained`` is below the 64 positions per cycle of
its window, because the count includes partitioning and the bench's reads of
the bounds over the register port before it streams.

Sign-off figures
----------------

From ``build/signoff/eco-function-2``, which passed every check it ran
(SIGNOFF PARTIAL, since ``--only`` left the rest out).

================  ====================  =======================================
Figure            ECO sources           Bar
================  ====================  =======================================
Mutants, all      30 of 30 caught       26 of 30
Mutants, control  16 of 20 caught       14 of 20
Line coverage     99.6% (480 of 482)    90%
Branch coverage   99.5% (215 of 216)    90%
Bench items       15 of 15
================  ====================  =======================================

``build/signoff/eco-function-1``, on the bench patch before its last change
(the printed expected count and the order of two reads), gave the same
figures.

The control survivors are 96, 103, 107 and 109, as in ``bench-2``, and stay
for the reasons given there. None of them changes when DONE is set, so
``CYCLES`` adds nothing to catch them. The lines not covered are the default
arm of the job controller's state case, as before.

Misses and what was not checked
-------------------------------

* The draw put no mutant in the count or its read path, so the mutant figures
  say nothing about the new checks. The self-test stands in for them.
* The bench never met a start acknowledged on a ``clk`` edge, where it would
  also accept a count one higher. ``reg_clk`` runs from 1.0 ns in every run,
  since the clock process reads ``reg_phase_ns`` before the main block draws
  it, so its edges stay at least 5 ps from those of ``clk``. The late
  synchronizer case, one cycle less, is never simulated.
* Saturation, the hold while DONE is 1 and the step of one are left to the
  proof on the job controller (``make eco-formal``), which this run did not
  run. The longest job checked is 21,224 cycles.
* A start cancelled by a register reset after a job had set DONE, where the
  interface says ``CYCLES`` shows that job's count again, is reached by no run.
* The first access after a register reset read 0 in every run, including the
  reset spread selections. The interface also allows the count there.
* Gate-level runs were not made, since the ECO has no netlists yet.
