eco-formal-1: proof of the job cycle counter
============================================

The ECO 1 counter ``cycles_q`` in the patched job controller was proved by
k-induction with ``make eco-formal``, and ``make eco-formal-selftest`` showed
the proof failing on a counter that wraps. Both ran on commit ``aebe696``. The
testbench never moves bits 12 to 31 of the counter, so the proof is the only
check of saturation and of the upper carries.

Proof
-----

The job in ``eco/formal/job_cycles.sby`` reads the patched
``vix_job_control`` with ``vix_pkg`` and ``vix_sync`` as they are, and binds the
checker ``vix_job_control_props`` to it. The kit clock gate cell
``ICGx1_ASAP7_75t_R`` is a black box (``eco/formal/kit_cells.sv``). The
registers it clocks (``length_a_q``, ``length_b_q``, ``list_sum_q``) are cut to
free values, because the counter, the job state, DONE and the job start do not
depend on them. The proof uses no assumptions. Every input is free and so is
the start state. The DONE checks count from the first reset, since ``done_q``
and ``state_q`` power up unknown. All other checks hold from power-up.

Each counter property compares one edge with the one before:

=============  =================================================================
Property       Checked at every edge
=============  =================================================================
``clear``      After a job start or ``rst_n`` low, the count is 0
``saturate``   Without a job start or reset, 0xFFFFFFFF stays 0xFFFFFFFF
``increment``  Outside IDLE, below 0xFFFFFFFF and without a job start or reset,
               the count rises by 1
``hold_done``  While ``done_q`` is 1, without a job start or reset, the count
               does not change
``hold_idle``  In IDLE, without a job start or reset, the count does not change
``done_idle``  After the first reset, ``done_q`` is 1 only in IDLE (invariant)
=============  =================================================================

The saturation property is stated for one edge. Applied at each edge in turn,
it keeps the count at all ones until a job start or a reset. ``done_idle`` is
not needed for the proof to close, but without it the induction needs three
steps instead of two.

=========================  ====================================================
Item                       Value
=========================  ====================================================
Tools                      SBY 0.68, Yosys 0.69 (``read_slang``), z3 4.13.3
Engine                     ``smtbmc z3``
Mode and depth             ``prove``, 12 steps
Induction closed at        2 steps
Time-out in the job        120 s
Wall time, ``eco-formal``  4.3 s (base case 3 s)
=========================  ====================================================

The depth of 12 lets the base case hold a whole job. A one-off cover run of the
same job, not kept, found the shortest way from a reset to DONE at step 10.

.. code-block:: text

   engine_0.induction: Trying induction in step 12..
   engine_0.induction: Trying induction in step 11..
   engine_0.induction: Temporal induction successful.
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)
   formal: PASS, proved clear saturate increment hold_done hold_idle done_idle

Selftest
--------

``eco/formal/cycles_wrap.patch`` removes the ``cycles_q != '1`` term from a
staged copy of the controller, so the count wraps to 0. The selftest passes
only if the proof ends FAIL with a counterexample to ``saturate`` and to no
other property. A patch that does not apply, a missing model or property, an
error, a time-out or an undecided result is reported as "could not run" and
fails the target. The selftest took 0.6 s:

.. code-block:: text

   summary:   failed assertion vix_job_control.\u_props.saturate at vix_job_control_props.sv:42.7-42.39 step 1
   formal: selftest PASS, the wrapping counter fails saturate as expected

The counterexample starts at step 0 with the count at 0xFFFFFFFF outside IDLE,
which the free start state allows. From a reset, the wrap lies 2^32 cycles
away and only the induction step would see it.

The other outcomes of the script were also seen once on copies outside the project.
A copy that keeps saturation ahead of the patched branch passed the proof, and
the selftest failed with "the proof passes on a wrapping counter". A syntax
error ended as "could not run, sby wrote no model", and a copy to which the
patch did not apply ended as "could not run". A job with a 2 s time-out at
depth 20 ended TIMEOUT and failed ``prove``.

Hand mutants
------------

Five more changes to a copy of the controller, not kept in the project, were
proved with the same job. Each failed:

==================================================  ============  ==========
Change                                              Failed        Step
==================================================  ============  ==========
Count rises by 2                                    increment     1
Count also rises in IDLE                            hold_idle     1
Job start does not clear the count                  clear         1
Reset does not clear the count                      clear         1
DONE rises on entry to RUN                          done_idle     9
==================================================  ============  ==========

Not checked
-----------

The length and sum registers and the clock gates are outside the proof. The
register block's read of CYCLES at 0x18 and the top's wiring of ``cycles`` are
not part of this job.
