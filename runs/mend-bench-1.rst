mend-bench-1: bench runs that fail on release 5.0's RTL and pass on the mended RTL
===================================================================================

Two checks were added to ``tb/vix_unit_tb.sv`` from the interface
specification, inside the locked list of runs, and each was run on the head's
RTL and on a copy with release 5.0's ``vix_tile_frontier.sv`` and
``vix_job_control.sv`` (the old RTL), at 1.0 ns in both simulators. The bench
reaches only the unit's ports.

Lists out of order, in ``test=directed``
----------------------------------------

After the case file, seven jobs run on lists that break the order, each
followed by the same lists sorted as a fully checked job: the lists in which
A[24] = 115 stands before A[25] = 93 (na = 61, nb = 75), five seeded pairs of
300 to 800 elements with one element in ten replaced by a value from the
lists' span, and one with B[30] raised above B[38]. Every source offers a
beat in every cycle and ``store_ready`` stays high. The records, counts and
bounds of such a job are undefined and not compared; the bench streams the
segments that the unit's bounds give. What is checked:

* DONE is read within four times the clk cycles of lane 7's first ready
  (50), one position a cycle over both lists (na + nb), the lane's finish and
  DONE (7 edges) and 8 ``reg_clk`` cycles of reads, counted from the edge at
  which the sources open (936 cycles for the first set).
* A lane writes at most one store beat more than its elements of A.
* Every offered beat is taken by DONE, the mask of every beat is packed,
  STATUS shows PARTITIONED and DONE, and ``CYCLES`` lies between the last
  transfer at the ports and the read that showed DONE.

On the mended RTL the seven jobs ended in 35 to 81 cycles against limits of
936 to 6,632. On the old RTL six of the seven hung, and the run failed with
8 faults, among them:

.. code-block:: text

   ERROR job 28 set 0, A[24] above A[25], unsorted: lane 2 wrote store beat 10, above the 9 that its 8 elements of A and its edge record allow
   ERROR job 28 set 0, A[24] above A[25], unsorted: DONE not set 940 clk cycles after the sources opened, above 936 (store beats by lane: 3 1 935 0 0 1 2 1)
   ERROR job 40 set 6, B[30] above B[38], unsorted: DONE not set 1514 clk cycles after the sources opened, above 1512 (store beats by lane: 5 5 5 6 5 5 6 4)

``CYCLES`` over a core reset, in ``test=core_reset``
----------------------------------------------------

A read whose request is first sampled by the second ``reg_clk`` edge after a
core reset takes effect must still show the finished job (interface, Core
reset alone), so a ``CYCLES`` read taken then must give the job's count.
Every later read gives the count or 0, 0 from 4 ``reg_clk`` cycles after
the effect, never the count again after a 0, and a ``CYCLES`` read of 0
followed by a STATUS read with DONE is a fault. The run reads ``CYCLES``
around a core reset after a 300 by 260 job, and then sweeps the reset's
phase: 22 trials at 1.0 ns, each an empty job (``CYCLES`` 56) and six
back-to-back ``CYCLES`` and STATUS pairs, with ``rst_n`` pulled one ``clk``
cycle later than in the trial before, over four ``reg_clk`` cycles.

On the mended RTL the run passed with 132 pairs (52 reading the count, 80
reading 0), and all 12 reads taken by the second edge gave the count. On the
old RTL, whose core clears the count one ``clk`` edge after the reset takes
effect while the register side's DONE view is still up, the run failed in
both simulators with 11 faults (trials 0, 1 and 14 to 21 and one read of the
first scenario), and with 8 at 1.25 ns:

.. code-block:: text

   [18080.399 ns] ERROR reset phase trial 0: CYCLES reads 0 in pair 1, taken 2.299 ns from the core reset's effect, while DONE must still show
   [16953.679 ns] ERROR CYCLES read over a core reset after DONE: CYCLES reads 0 in read 3, taken 7.639 ns from the core reset's effect, while DONE must still show

The pair of a ``CYCLES`` read of 0 and a STATUS read with DONE cannot fail on
this register block: it acknowledges every other ``reg_clk`` cycle, so the
STATUS read behind a read in the window is taken after DONE has dropped.
That check stays for a register side that keeps DONE longer. In the sweep,
trials 2 to 13 take no read inside the window.

Results on the mended RTL
-------------------------

=================================================  ==================
Run                                                Result
=================================================  ==================
Bench, both simulators, 1.0 ns                     26 of 26
``core_reset`` on the simulator, 1.25 ns           pass
Four-state runs (core and register reset,          4 of 4
registers)
``tb/reset_spread.sh sweep``                       72 of 72
Bench's clock and ``CYCLES`` self-tests            2 of 2, 4 of 4
=================================================  ==================

The directed run simulates 49,740 cycles instead of 32,905, and the
``core_reset`` run about 21 us more; the other ten runs are unchanged. The
Verilator build, which sets the bench's time, took 804 s against 797 s with
the bench before. The four-state, reset-spread and timing runs were not
repeated on the old RTL.
