mutants-900-1: the four control survivors at the 900 MHz grade
================================================================

The mutant check of ``signoff/vix_unit_900.toml`` catches every mutant drawn
over all modules and 16 of the 20 in control logic. The four control
survivors are the ones that ``bench-2`` left: 96, 103, 107 and 109. None of
them can be caught by a test that keeps to ``doc/interface.rst``. Mutant 96
changes only the order of the probe reads and the time that partitioning
takes. Mutants 103 and 107 change no port at all, and 109 changes
``store_data`` and ``store_mask`` only while ``store_valid`` is low. The last
three are now proved with ``make mutant-proofs``, and the bench reads every
lane count after each core reset.

Figures
-------

=========================  ===========================  ===========================
Figure                     Before (``fn-unit-1``)       After (``mutants-900-1``)
=========================  ===========================  ===========================
Mutants, all               30 of 30 caught, 1 set       30 of 30 caught, 1 set
                           aside                        aside
Mutants, control           16 of 20 caught              16 of 20 caught
Line coverage              99.585% (480 of 482)         99.585% (480 of 482)
Branch coverage            99.537% (215 of 216)         99.537% (215 of 216)
=========================  ===========================  ===========================

The "before" figures come from ``fn-unit-1``, the last sign-off run of
``signoff/vix_unit_900.toml`` with coverage and mutants on the same RTL and
the bench before this change. The "after" figures come from
``SDC_SCAN_FREE=0 SDC_PORT_DRIVERS=1 signoff run signoff/vix_unit_900.toml
--only coverage,mutants -j 4 --out build/signoff/mutants-900-1`` on the new
bench (coverage 44 s, mutants 344 s). The lines and the branch not reached are
still the ``default`` arm of the job controller's state case
(``vix_job_control.sv:156`` and ``157``). No verdict changed. Nine caught
mutants are credited to ``registers`` instead of ``reg_reset``. The credit
moves between runs anyway: a repeat of the "before" run with the old bench
(``--out build/signoff/mutants-900-before``, 30 of 30 and 16 of 20) credited
mutant 90 to ``reg_reset`` instead of ``virus``.

Survivors
---------

========  ==========================================================  ==================================
Mutant    Change                                                      Verdict after
========  ==========================================================  ==================================
96        The probe arbiter's ``last_q`` never moves, so its round    survives, changes only what the
          robin becomes a fixed priority with edge 1's searcher last  interface leaves free
103       The count collector's ``collecting_q`` loses its reset      survives, proved to change no port
107       Searcher 6 loads ``repeat_q`` at every edge, not only in    survives, proved to change no port
          ``RANGE``
109       Tile 2's store port clock gate loses its reset term         survives, proved to change only
                                                                      data while ``store_valid`` is low
========  ==========================================================  ==================================

Mutant 96
~~~~~~~~~

With ``last_q`` held at 0, the arbiter always gives the next pair of reads
to the lowest requesting searcher above edge 1, and to the searcher of edge 1
only when no other one requests. Each searcher still issues its own reads
from its own responses, and ``order_q`` still returns every response to the
searcher that owns the read, so every job reads the same elements and finds the same
bounds. The interface bounds only what the reads are, never when each
searcher gets the port: at most 8 requests outstanding, indices inside the
lists, and at most 33 search steps of two reads for each edge and two reads
for each edge check. It says that "the order of the reads, the edge that
each one serves and the time that partitioning takes are free". A searcher
kept waiting by fixed priority is served once the others have sent their
reads, and each sends at most 34 pairs in a job, so partitioning always
ends.

The bench binary of ``mutants-900-before`` was run with
``+signoff_mutant=96`` and with no mutant, at 1.111 ns. Every job read exactly
as many elements in both, and only the time moved:

====================  =====================  =====================  ====================
Run                   Jobs with the same     ``clk`` cycles,        ``clk`` cycles,
                      number of reads        no mutant              mutant 96
====================  =====================  =====================  ====================
``probe``, seed 3     6 of 6                 50,616                 54,514
``random``, seed 1    21 of 21               26,901                 29,386
``random``, seed 8    21 of 21               28,927                 31,249
``directed``          27 of 27               31,410                 32,239
====================  =====================  =====================  ====================

First ready is bounded from the last probe response, which the mutant moves
along with every ready, so the bound holds (lane 7 at most 50 cycles in
both, the bound being 50). No proof backs 96, because the claim is about the
set of reads over a whole job, not about one register.

Mutant 103
~~~~~~~~~~

``collecting_q`` is 1 only in ``RUN``, from the run start to the edge at
which every lane is done. A core reset taken in that time leaves the
mutant's flag at 1 until the next run start sets both flags again. The flag
has two readers:

* ``all_done`` needs every lane's done level as well. A core reset clears
  each tile's done flag, and lane 7 is configured last, so its done level
  cannot return before the next run start. ``finished``, ``TOTAL`` and the
  job state are therefore unchanged.
* The lane ports' count registers keep loading the tiles' counts, which the
  reset has cleared. The register block shows them only while DONE is 1.
  DONE has been 0 since the job's start was acknowledged, a core reset keeps
  it at 0, and both flags load the same counts from the edge after the next
  run start until that job sets DONE.

A core reset followed by register reads before the next DONE therefore shows
nothing. The bench now does exactly that, in every core reset and once the
mid-stream reset has ended, and all eight counts read 0 with and without the
mutant. Only a register block that broke the DONE rule would show it. A
scratch copy whose block returns the counts without waiting for DONE fails
``core_reset`` on 16 count reads around the mid-stream reset, which show the
cancelled job's counts. With mutant 103 written into that copy too, those 16
pass, because its count registers follow the cleared tiles, and only the
reads after the reset that follows DONE and after the test-mode reset fail.

Mutant 107
~~~~~~~~~~

``repeat_q`` is read only in ``INDEX``, through ``check_edge``. The job
controller starts all seven searchers at one edge, only in ``SUM``, and only
while every searcher is idle, so the diagonals of searchers 5 and 6 hold
from ``DIAGONAL`` to the end of the job. In ``INDEX`` the flag loaded at
every edge therefore equals the one loaded in ``RANGE``. The two differ only
between a reset and the next ``RANGE``, where nothing reads them.

Mutant 109
~~~~~~~~~~

In the first cycle of a tile reset, while the port holds a beat that the sink
has not taken, the mutant's gate does not load the port register. The reset
clears ``port_valid_q`` at the same edge, and from then on the gate is open,
so the register differs only until the next edge. ``store_valid`` is low in
that time, and the lane count reads the port's mask only for a transfer.
``store_data`` and ``store_mask`` are undefined while ``store_valid`` is low,
so the bench must not check them there.

Proofs
------

``make mutant-proofs`` runs one SymbiYosys job for each of 103, 107 and 109
(``formal/run_mutant_proof.sh``), and ``make mutant-proofs-selftest`` runs
each on a patched copy that must fail. Each job reads the RTL with
``read_slang``, adds the mutated register beside the design's own in an
environment module, and asserts that every reader sees the same value. The
kit clock gate uses the bench's model, with ``multiclock on``, and
``formal/vix_formal_clock.v`` steps ``clk`` at every solver step. Every input
of each environment is free, ``scan_en`` is 0, and the registers that only
carry lengths, bounds, counts and sums are cut to free values. Helper
invariants, named ``invariant_*``, let k-induction close.

=========  ==============================  ==========================================  ========  ===========
Mutant     Environment                     Claims                                      Closed    Wall time
                                                                                       at step
=========  ==============================  ==========================================  ========  ===========
103        Job controller, segment         ``all_done`` equal at every edge, and a     4 of 12   1 s
           writer, collector, eight lane   count bit under either flag equal while
           ports and tile controls, nine   DONE is 1
           core resets a cycle apart
107        Job controller and searchers    Searcher 6's flag equal in ``INDEX``        2 of 24   2 s
           5 and 6
109        Tile store buffer and port      Port beat equal while ``store_valid`` is    2 of 8    2 s
                                           high
=========  ==============================  ==========================================  ========  ===========

The checks count from the first full reset for 103 and 107, since their
registers power up unknown, and from power-up for 109, where both port
registers start equal. The reset of 103
is held at least 4 cycles (the interface asks for 128), and each of its nine
synchronizers takes one or two edges at every transition. The proof of 109
drops the buffer's own overflow assertion, so that beats arrive at any
time. Each job also reaches a cover of the state in which the mutant's
register differs from the design's (``flags_apart`` at step 5,
``flags_differ`` and ``data_differ`` at step 1). A longer cover for 103, not
kept, reached a later job's DONE after the flags had parted, at step 125.
Before the invariants were written, property-directed reachability on the
bit-level model did not finish within 600 s for 107. For 103 it finished once
in 161 s and ran out of its 600 s on a second try after small edits, so the
proofs now use k-induction alone.

.. code-block:: text

   formal: PASS, proved repeat_in_index and reached flags_differ
   formal: PASS, proved same_all_done same_count_when_done and reached flags_apart
   formal: PASS, proved same_beat and reached data_differ
   mutant proofs: 0 of 3 failed

Each selftest drops the helper invariants, applies a patch and runs a bounded
check (30 steps for 103, 40 for 107, 12 for 109), which must fail on a claim
and on nothing else:

========  ================================  =====================================
Mutant    Patch                             First failure
========  ================================  =====================================
103       ``lane_done_kept.patch``: tile    ``same_all_done`` at step 11
          done flags keep their value
          through a reset
107       ``repeat_restart.patch``: the     ``repeat_in_index`` at step 27
          controller restarts searchers
          during ``SEARCH``
109       ``store_valid_kept.patch``: the   ``same_beat`` at step 1
          port's valid flag keeps its
          value through a reset
========  ================================  =====================================

Tools: SBY 0.68, Yosys 0.69 with ``read_slang``, Yices 2.7.0.

Bench
-----

``expect_idle_after_core_reset`` now reads ``LANE_COUNT`` of every lane, and
``core_reset`` reads ``STATUS``, ``TOTAL`` and every ``LANE_COUNT`` once the
mid-stream reset has ended. The scratch copy under
``build/scratch/lane_count_ungated``, with ``&& done_view`` removed from the
count read, failed ``core_reset`` at the fault limit of 25, among them:

.. code-block:: text

   [3533.639 ns] ERROR after the mid-stream core reset: LANE_COUNT 0 reads 273 after a core reset in mid-stream
   [3699.629 ns] ERROR after the mid-stream core reset: LANE_COUNT 0 reads 273 after the mid-stream core reset ended

The reads add 380 cycles to ``core_reset`` (18,144 in all). With no mutant,
``BENCH_PERIOD_NS=1.111 BENCH_JOBS=4 tb/run_bench.sh all`` passed 24 of 24
(eleven runs and the faulty case file in Verilator and in the simulator), and
so did the same at 1.25 ns. ``signoff run --only lock,design,bench`` with
``--out build/signoff/bench-900-1`` passed 15 of 15 bench items, with
``rtl_simulation_s`` at 3.38 s.

Not checked
-----------

No test was added for 96, 103, 107 or 109, since each would have to require
what the interface leaves free. The gate-level runs were not repeated, since
the RTL did not change. The proofs cover the register side only by the
argument above: that the register block reads the counts only while its view
of DONE is 1, and that this view was 0 from the start's acknowledge. The proof
of 107 covers searcher 6 as the mutant has it, and no other searcher. The
proofs hold ``scan_en`` at 0 and do not model scan shift.
