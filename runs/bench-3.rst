bench-3: the bench at the 900 MHz grade's period
=================================================

``make -k bench bench-period BENCH_JOBS=4`` ran every bench run in both
simulators at ``+period_ns=1.111``, which make now reads from
``constraints/grade_900.tcl``, and then checked the logs. It took 4 minutes
15 seconds on four cores, nearly all of it the Verilator build. Each run took
at most 2 seconds. ``-k`` let the check run after the bench failed.

Figures
-------

Both simulators gave the same figures. The 1.25 ns column comes from the
same binary given ``+period_ns=1.25`` (``make bench-period-selftest``).

==============================  ===========================  ===========================
Figure                          1.111 ns                     1.25 ns
==============================  ===========================  ===========================
Throughput (``sustained``)      64.00 positions a cycle      64.00 positions a cycle
Match latency                   3 cycles                     3 cycles
Sustained window                1,274.872 to 2,412.537 ns    1,356.875 to 2,636.875 ns
``CYCLES`` of ``sustained``     2,248                        2,195
Whole-job positions a cycle     43.73                        44.79
Virus window                    976.014 to 2,393.649 ns,     1,038.125 to 2,633.125 ns,
                                1,276 cycles                 1,276 cycles
``CYCLES`` of ``virus``         1,979                        1,939
==============================  ===========================  ===========================

A job takes more ``clk`` cycles at 1.111 ns because the start and DONE
crossings run on ``reg_clk``, which stays at 5.03 ns.

Failures
--------

20 of 24 items passed. ``handshake`` failed in both simulators, and
``random`` with seeds 1 and 8 failed in the simulator, each on a ``CYCLES``
count one above the bench's expectation:

.. code-block:: text

   [6399.160 ns] ERROR job 3 core reset -14 clk cycles into the start: CYCLES reads 1508, expected 1507
   [5317.710 ns] ERROR job 3 random 2: CYCLES reads 915, expected 914

The same runs pass at 1.25 ns. The cause is in the bench. The clock's first
half period is taken at time 0, before the bench reads ``+period_ns``, so the
first edge comes at 0.625 ns whatever the period, and every later edge lies
69 ps after the place where the bench's edge count for ``CYCLES`` puts it. A
probe module around the bench saw the same in both simulators:

.. code-block:: text

   PROBE edge 1 at 0.625 ns
   PROBE edge 2 at 1.737 ns
   PROBE mean period 1.112000 ns

A scratch copy of the bench that reads ``+period_ns`` before the first
half period passed all eleven runs at 1.111 ns in both simulators, with the
figures above unchanged. ``tb/`` is locked, so that change is not made here.
``signoff run signoff/vix_unit_900.toml --only bench`` (``--out
build/signoff/bench-1``) failed the same way: 14 of 15 items, with
``handshake`` failing.

Period check
------------

``make bench-period`` passed 40 items and failed one. Every simulator log
began with ``simulator: clk period 1.111 ns from +period_ns=1.111``, every
log's run line gave ``clk 1.111 ns``, and the virus and sustained windows of
both simulators gave 1,110.999 and 1,111.001 ps. The item that failed is the
clock's resolution:

.. code-block:: text

   bench period: FAIL clock steps: half period 555.500 ps is not a whole number of 1 ps steps, so the bench's clock runs at 1.110 or 1.112 ns as the simulator rounds it

Both simulators run it at 1.112 ns, as the probe shows, while the figures are
computed from 1.111 ns. Power read from these runs is therefore 0.09% low.
The Verilator logs have no period line of the run's command, since the bench
script calls the binary directly, and the check says so in its output.
``make bench-period-selftest`` passed.

Not checked
-----------

The scratch fix was not run at gate level or under sign-off. A period of an
even number of picoseconds (1.110 or 1.112 ns) avoids the rounding, but not
the first edge, and was not run through the whole bench.
