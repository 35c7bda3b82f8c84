bench-cycles-900-1: CYCLES one high in the bench at the 900 MHz grade's period
==============================================================================

At ``+period_ns=1.111`` the bench fails ``test=handshake,seed=7`` in both
simulators, and ``test=random`` with seeds 1 and 8 in the simulator, each time
because ``CYCLES`` reads one more than the bench expects. The RTL meets the rules
of "Job cycle count" in ``doc/interface.rst``. The bench's expected count is
one low, because its edge arithmetic does not match the clock that it
simulates.

Cause
-----

The clock processes in ``tb/vix_unit_tb.sv`` start at time 0 and take their
first delay from the declared defaults, ``clk_period_ns = 1.25`` and
``reg_phase_ns = 1.0``. Both simulators run them before the main block reads
``+period_ns`` (IEEE 1800 leaves the order of ``initial`` blocks open). The
first rising edge of ``clk`` is therefore at 0.625 ns, and each later one
follows a full run period after it. ``clk_edges_by`` places edge ``k`` at
``(2k - 1) * half_ps``, so its first edge is at 0.556 ns. Every simulated edge
of ``clk`` lies 69 ps after the edge that the bench computes. When the
``reg_clk`` edge that ends the start's ``csr_ack`` cycle (``job_ack_ns``)
falls in those 69 ps, the bench counts one ``clk`` edge that has not yet come,
places the take one edge late and expects one cycle less. When the acknowledge
lands exactly on a computed edge, ``on_edge`` is set and the bench accepts the
higher count as well, although no real edge is there.

The half period of 555.5 ps is simulated as 556 ps, so the simulated period at
``+period_ns=1.111`` is 1.112 ns (edges at 4536.473 and 4537.585 ns). The
bench's ``half_ps = longint'(clk_period_ns * 500.0)`` also gives 556, so this
rounding agrees with the simulation and is not the cause. It only makes runs
at 1.111 and 1.112 the same simulation, which is why they fail alike.

``reg_clk`` starts at 1.000 ns in every run, whatever phase the run header
prints, as ``eco-bench-1`` already noted. That phase changes only which jobs
meet the gap.

Evidence
--------

An observer top in the build folder, not committed, instantiated
``vix_unit_tb`` unchanged and printed, at each edge of ``clk`` and
``reg_clk``, the bench's ``clk_edge``, ``clk_rise_ns`` and ``job_ack_ns``,
``u_register_block``'s ``start_request``, and ``u_job_control``'s
``u_request_sync.stage_q[0]``, ``request_seen``, ``job_start``,
``start_acknowledge``, ``status`` and ``cycles``. The failing job of
``test=handshake,seed=7`` (job 3, core reset 14 cycles before the start) gave
the same times in Verilator and in the simulator.

==========================================  ============  ===========  ===================
Event                                       ``clk`` edge  Time (ns)    Bench's arithmetic
==========================================  ============  ===========  ===================
Last ``clk`` edge before the acknowledge    4085          4542.033     4541.964
``reg_clk`` edge 904 ends the ``csr_ack``   --            4543.090     ``job_ack_ns``
cycle, ``start_request`` rises
``stage_q[0]`` takes the request            4086          4543.145     4543.076, counted
                                                                       as before 4543.090
``request_seen`` rises, ``job_start`` high  4087          4544.257
Core takes the start, ``cycles`` cleared    4088          4545.369     take at 4089
DONE set, ``cycles`` 1508                   5596          6222.265     5596
==========================================  ============  ===========  ===================

The core takes the start at the third edge after 4543.090 ns and sets DONE at
5596, so the register's 1508 follows the interface. The bench's DONE edge,
from ``lane_finish_edge``, is also 5596, and the single difference is the
take edge. The other job of that run with its acknowledge in the gap, job 12
(acknowledged at 23149.060 ns), landed exactly on a computed edge, 69 ps
before the simulated one, and passed on the ``on_edge`` allowance with 1468
for 1467.

The random runs in the simulator fail for the same reason. Every failing job
has its acknowledge between the computed and the simulated edge.

=================  ===========  ==============  ===============  ===========
Run                Job          Acknowledge     Computed edge    Simulated
                                (ns)            (ns)             edge (ns)
=================  ===========  ==============  ===============  ===========
random, seed 1     12           15739.870       15739.804        15739.873
random, seed 1     17           21650.120       21650.084        21650.153
random, seed 1     19           24119.850       24119.836        24119.905
random, seed 8     3            4120.570        4120.516         4120.585
random, seed 8     5            6273.410        6273.348         6273.417
random, seed 8     7            10252.140       10252.084        10252.153
random, seed 8     18           27464.800       27464.732        27464.801
=================  ===========  ==============  ===============  ===========

Verilator passes these two runs because its random start state gives other
acknowledge times. Over 6,275 checked jobs in 340 runs in the simulator
(below), every job whose acknowledge fell in the gap read one high (291) or
was accepted on a computed edge (18), apart from one empty job whose count is
fixed at 56, and no job outside the gap read anything but the expected count.

The reference model is right for the ports' events, but
``model/vix_model.py cycles`` takes ``ack_edge`` from the bench's trace,
which ``clk_edges_by`` computes, so it inherits the same miscount.

Periods tried
-------------

Each period ran the eleven runs of ``tb/run_bench.sh``. In the simulator 23
more runs were added (``random`` with seeds 10 to 29, ``handshake`` with seeds
11 to 13). The gap is 625 ps less the simulated half period.

=========  ===========  ====  ===============  ===============  ===========  =======
Period     Simulated    Gap   Verilator,       Simulator,       Simulator,   CYCLES
(ns)       period (ns)  (ps)  11 runs passed   11 runs passed   23 more      faults
=========  ===========  ====  ===============  ===============  ===========  =======
1.250      1.250        0     11               11               23           0
1.200      1.200        25    10               10               19           5
1.115      1.116        67    --               6                10           27
1.112      1.112        69    10               8                5            38
1.111      1.112        69    10               8                5            38
1.110      1.110        70    6                8                5            34
1.109      1.110        70    --               8                5            34
1.108      1.108        71    --               5                4            41
1.105      1.106        72    --               7                9            31
1.100      1.100        75    --               6                4            43
=========  ===========  ====  ===============  ===============  ===========  =======

The CYCLES faults are the simulator's, over its 34 runs. No period but
1.25 ns is free of the gap, because 1.25 ns is the default that the first
half period takes. A period with a whole-picosecond half period, such as
1.110 ns, removes the rounding but not the gap: it fails
``directed``, ``random`` seed 8 and ``core_reset`` in the simulator, and five
runs in Verilator, although ``handshake,seed=7`` passes there. Near 1.11 ns
about 6% of the checked jobs meet the gap (gap over period), and none of
these periods avoids it by the choice of a picosecond.

At 1.110 ns the bench would simulate the stated period (900.9 MHz) instead of
1.112 ns (899.3 MHz). Dynamic power would scale by the period ratio, 0.09% above
the grade's 1.111 ns, and every ``clk`` path would lose 1 ps of slack.
The project's period was left at 1.111 ns.

Runs
----

.. code-block:: text

   BENCH_BUILD=build/bench BENCH_PERIOD_NS=1.111 tb/run_bench.sh verilator test=handshake
   BENCH_BUILD=build/bench BENCH_PERIOD_NS=1.111 tb/run_bench.sh sim test=random test=handshake
   signoff run signoff/vix_unit_900.toml --only bench -j 4 --out build/signoff/cycles-1
   build/bench/verilator/obj/Vvix_unit_tb ... +period_ns=P      (eleven runs, five periods)
   observer top in Verilator and the simulator, 34 runs at each of ten periods

The sign-off bench check on the head's sources failed on that run alone:

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 28 s
           fail run/test=handshake,seed=7: BENCH FAIL

What was not checked
--------------------

* No bench with the clock processes reading ``+period_ns`` first was run,
  since ``tb/`` is locked. The claim that such a bench passes at 1.111 ns
  rests on the 6,275 jobs above, not on a run.
* The ``on_edge`` allowance of one more and the model's ``late`` of one less
  were not reconciled. No acknowledge meets a simulated ``clk`` edge in these
  runs, so neither case is reached.
* The figures ``virus_start_ns``, ``virus_end_ns`` and the sustained window
  are computed as ``(edge - 0.5) * clk_period_ns``, so at 1.111 ns they lie
  0.9 to 2.2 ns before the simulated edges (976.014 ns for edge 879 at
  976.961 ns, 2393.649 ns for edge 2155 at 2395.873 ns). Their effect on the power check's window was not measured.
* Gate-level runs and the four-state runs were not made at 1.111 ns.
