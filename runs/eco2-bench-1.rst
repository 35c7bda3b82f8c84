eco2-bench-1: STATUS.IGNORED in the testbench and sign-off of the patched sources
===================================================================================

ECO 2 adds ``STATUS`` bit 3, ``IGNORED``. The RTL patch,
``eco/eco2_rtl.patch``, was taken as it stands. This run wrote the bench
patch, ``eco/eco2_bench.patch``, from the plan's rules, added the run
``test=ignored``, and judged the patched sources with the sign-off command.
The model and the directed cases do not predict ``STATUS``, so neither has a
patch.

The bench's model
-----------------

The bench cannot see BUSY at the moment a start is acknowledged, so it sets
its flag only where it knows that BUSY reads 1: the job under test was
accepted, still owes load beats, and has made a probe request if a register
reset came after its start. A start acknowledged while no job runs (after a
read of DONE or of an empty STATUS, or after a core reset) clears the flag.
A start that fits neither case leaves the flag open until the next read,
which then decides it, and every later read must agree. No run left a start
open:

=====================  ================  =========  ========  =======  ======
Run                    STATUS reads      Starts     Accepted  Ignored  Open
=====================  ================  =========  ========  =======  ======
all twelve             10,406            200        192       8        0
``registers``          303               7          4         3        0
``ignored``            345               12         7         5        0
=====================  ================  =========  ========  =======  ======

Counts are from the Verilator runs of ``build/so-eco2-bench``. The seven
starts that the handshake run acknowledges inside a core reset's 4
``reg_clk`` cycles were first left open. They all came while no job ran, so
the model now takes them as accepted.

Changed expectations
--------------------

Only one exact ``STATUS`` expectation changes. In ``registers`` the job takes
three starts while BUSY reads 1, so ``STATUS after DONE and ignored starts``
is 0xE, not 0x6, with bit 3 from the model. ``check_status_word`` now
requires bits 31:4 to be 0, not 31:3. Every other exact expectation follows a
reset or a run without an ignored start and keeps its value, as the patch's
header lists. Without the patch the release bench fails ``registers`` on the
patched RTL:

.. code-block:: text

   [4403.761 ns] ERROR job 2 status after start: STATUS 00000009 has bits above DONE while polling

The new run
-----------

``test=ignored +seed=9`` runs seven jobs in 9,342 ``clk`` cycles. It
checks the flag after other writes while busy, after a start while busy and
in the next read, after DONE, and after the next start. It sets the flag with
a second start in the cycle after an accepted start, while only the forced
view shows BUSY, and clears it with a register reset and with a core reset,
both after DONE and in mid-job. It also writes a start in the first cycle
after a register reset in mid-job, which is held back and then acknowledged
while busy (design review finding 29). Starts held back by a core reset and
by a register reset while idle are accepted and leave the flag clear. The
bench checks that each held-back start was acknowledged at least 4 cycles
after it could be (4 in both).

Runs
----

.. code-block:: text

   make eco2-src eco2-design
   make eco2-bench
   make eco2-bench-selftest
   signoff run signoff/vix_unit_900_eco2.toml --only design,bench,coverage,mutants -j 4 --out build/so-eco2-bench
   cd build/eco2/src && tb/reset_spread.sh sweep
   cd build/eco2/src && BENCH_STATES=four tb/run_bench.sh sim test=core_reset test=reg_reset test=registers test=ignored

=================================  ======================================================
Command                            Result
=================================  ======================================================
``make eco2-bench``                13 passed, 0 failed (twelve runs and the faulty case
                                   file in the simulator), after ``check-cases`` 2 passed
``make eco2-bench-selftest``       3 passed, 0 failed
Sign-off, ``--only``               SIGNOFF PARTIAL with design, bench, coverage and
                                   mutants passed
Reset spread, patched              72 passed, 0 failed (``test=ignored`` added)
Four states, patched               5 passed, 0 failed
=================================  ======================================================

``make eco2-bench-selftest`` applies two bad register blocks from
``tests/eco2/`` to copies of the patched sources and runs ``test=ignored``,
which must fail on ``reads IGNORED`` and on nothing else. The unpatched copy
must pass first.

.. code-block:: text

   PASS patched: test=ignored passes
   PASS ignored_held_start: test=ignored fails on IGNORED alone
       [9121.189 ns] ERROR job 6 start held back by a core reset: STATUS 00000009 reads IGNORED 1, expected 0 (cleared by the start accepted at 9106.099 ns)
   PASS ignored_no_set: test=ignored fails on IGNORED alone
       [313.659 ns] ERROR job 1 start while busy: STATUS 00000001 reads IGNORED 0, expected 1 (set by the start acknowledged at 298.569 ns while busy)

Sign-off figures
----------------

=========================  ===========================  ===========================  ==========
Figure                     Release 2.1                  ECO 2 sources                Bar
                           (``mutants-900-1``)          (``eco2-bench-1``)
=========================  ===========================  ===========================  ==========
Bench runs                 11 of 11 (``bench-900-1``)   12 of 12                     all
Mutants, all               30 of 30 caught, 1 set       30 of 30 caught, 1 set       26 of 30
                           aside                        aside
Mutants, control           16 of 20 caught              16 of 20 caught              14 of 20
Line coverage              99.585% (480 of 482)         99.589% (485 of 487)         90%
Branch coverage            99.537% (215 of 216)         99.543% (218 of 219)         90%
RTL simulation             3.38 s (``bench-900-1``)     3.81 s                       40 s
=========================  ===========================  ===========================  ==========

The checks took 6 s (design), 93 s (bench), 96 s (coverage) and 411 s
(mutants). The control survivors are 96, 103, 107 and 109, as before, and
the lines not covered are still the ``default`` arm of the job controller's
state case (``vix_job_control.sv:156`` and ``157``).

Mutants of the flag
-------------------

The draw put one mutant in the flag's own logic, 11 (its clear term stuck at
1), which ``registers`` caught, and one in ``withhold``, 93, which ``virus``
caught. Scratch copies of the patched sources with the flag's logic changed
by hand, not committed, were run through all twelve runs in the simulator:

==========================================================  =============================
Change to the register block                                 Runs that failed
==========================================================  =============================
The core reset no longer clears the flag (``!rst_n`` in       ``ignored``
place of ``!acknowledge_clear_n``)
No clear on an accepted start, set only while busy            ``registers``, ``ignored``
No clear on an accepted start, set term as written            every run
Any acknowledged access sets the flag                         every run
Set only when the core's own status shows busy, not the       ``ignored``
forced view
A held-back start never sets the flag                         ``ignored``
The view no longer masks the flag with ``core_alive``         none
Set in the cycles that withhold a start as well               none
==========================================================  =============================

The last two change nothing that the interface fixes. Without the mask the
flag can show for one cycle after the register side first sees the core
reset, and STATUS is free there until 4 ``reg_clk`` cycles after the reset.
A start is withheld only while the register side sees the core in reset,
when the clear wins, so a set in those cycles never shows.
``ignored_held_start.patch`` therefore carries the held-back mark to the
start's acknowledge.

What failed and what was not checked
------------------------------------

* The first run of ``test=ignored`` failed on the bench itself: the step
  checked the model before it had applied the clear of the first core reset
  (``bench: the flag model gives IGNORED 0 after reset, the step expects
  0``). The model now applies a pending clear before every such check.
* The model relies on load beats to know that a job is running. A start
  written after the last beat and before DONE is read would be left open, and
  only its holding would be checked. No run writes one.
* The gate-level runs and the four-state runs of the changed netlist were
  not made here. Those runs must read the patched bench in
  ``build/eco2/src/tb``, since the release bench fails on bit 3.
* The simulator runs of this record used one simulation thread a run
  (``--threads 1``) with four runs at a time. ``make eco2-bench`` itself runs
  ``tools/simulator.sh`` as it stands.
