eco-xcheck-1: four-state reset runs on the routed ECO
=====================================================

The testbench's three reset runs were simulated from X on the routed netlist
of ECO 1 with ``make eco-xcheck``, and all three ended BENCH PASS. The same
runs pass on the release's routed netlist, and ``make eco-xcheck-selftest``
showed the target failing on a copy whose acknowledge flop never leaves X.
Everything ran on commit ``3bdaa9e``. No run failed through gate-level X
pessimism, so there is no miss to list.

Setup
-----

Each run reads the kit's RVT cell models, the LVT, SLVT, fill and tap modules
that ``tests/scan/make_cells.py`` writes for the two netlists, the routed
tile netlist, the routed top netlist and the testbench. The simulator runs in
four states with specify blocks off, on two threads, and the three runs go
one after the other. The seeds are those of the testbench's own table, and
the clock period is 1.25 ns.

The testbench is the patched copy under ``build/eco/src`` that
``make eco-src`` lays. No testbench patch exists yet, so it is the release's
testbench. The netlists were those of the latest layouts:

=============================  ===========  ==================================
Netlist                        MD5, first   Sequential cells
=============================  ===========  ==================================
``build/eco/final.v``          8a9c4cc6     3,115 flops outside the tiles (179
                                            with a synchronous reset), 48
                                            clock gates
``build/vix_unit/final.v``     19f6e65c     release top, for comparison
``build/vix_tile/final.v``     91ec44c4     2,307 flops (221 with a
                                            synchronous reset), 16 clock gates
=============================  ===========  ==================================

The flop counts are taken from the instance names in ``build/eco/final.v``
and ``build/vix_tile/final.v`` of this run. Most flops hold no reset, so the
runs start with X throughout the datapath of the top and the eight tiles.

Results
-------

Since this working copy holds no layout, the netlist variables pointed at
the netlists above, for example:

.. code-block:: text

   make eco-xcheck ECO_XCHECK_NETLIST=.../build/eco/final.v ECO_XCHECK_TILE_NETLIST=.../build/vix_tile/final.v

The release's top ran with ``ECO_XCHECK_NETLIST`` set to its
``build/vix_unit/final.v``, ``ECO_XCHECK_BENCH=.`` for the release's
testbench and a build folder of its own (``ECO_XCHECK_BUILD``).

=======================  ============  ==========  ==========  ==========
Netlist, testbench       Test          Result      Clk cycles  Time (s)
=======================  ============  ==========  ==========  ==========
ECO top, ECO copy        core_reset    PASS        16,539      1.8
ECO top, ECO copy        reg_reset     PASS        8,906       0.9
ECO top, ECO copy        registers     PASS        8,419       1.0
Release top, release     core_reset    PASS        16,539      1.9
Release top, release     reg_reset     PASS        8,906       1.1
Release top, release     registers     PASS        8,419       0.9
RTL, release             core_reset    PASS        --          0.6
RTL, release             reg_reset     PASS        --          0.3
RTL, release             registers     PASS        --          0.4
=======================  ============  ==========  ==========  ==========

The gate-level times include building the simulation, and ``make eco-xcheck``
took 4.4 s in all from an empty ``build/eco/xcheck``. A second run took 4.8 s,
so the times vary by a few tenths of a second from run to run. The release's
top was also run with the ECO copy's testbench, and passed in 2.2, 1.5 and
1.5 s.
The RTL rows come from ``make xcheck`` with ``BENCH_JOBS=1`` on the release's
RTL, which also rejected the faulty case file.

.. code-block:: text

   run core_reset: 0 faults, 16539 clk cycles, 15 jobs, 13 core resets
   BENCH PASS
   run reg_reset: 0 faults, 8906 clk cycles, 7 jobs, 2 core resets
   BENCH PASS
   run registers: 0 faults, 8419 clk cycles, 4 jobs, 1 core resets
   BENCH PASS
   xcheck: 3 passed, 0 failed

The core reset run includes two core resets in test mode, and the register
reset run one register reset in test mode, so the reset bypass of each
synchronizer was also simulated from X.

Selftest
--------

The selftest copies the ECO's top netlist and ties the D pin of
``u_register_block.csr_ack_q$_SDFF_PP0_`` to ``1'bx``. The copy must differ
in that line alone, every run on it must fail, and each run's first error
must be that ``csr_ack`` is unknown after the register reset. It took 2.6 s:

.. code-block:: text

   reg_reset    FAIL    0.5 s  build/eco/xcheck/selftest/reg_reset.log
       [51.300 ns] ERROR : csr_ack is unknown after the register reset
   xcheck: 0 passed, 3 failed
   xcheck: core_reset failed first on: [51.300 ns] ERROR : csr_ack is unknown after the register reset
   xcheck: reg_reset failed first on: [51.300 ns] ERROR : csr_ack is unknown after the register reset
   xcheck: registers failed first on: [51.300 ns] ERROR : csr_ack is unknown after the register reset
   xcheck: every run fails on the broken reset as expected

Each run stopped at the testbench's limit of 25 faults, and all 75 faults
were the unknown ``csr_ack``.

Not run
-------

Only the three reset runs were simulated on the netlists. The other runs of
the testbench, the reset spread runs with late synchronizers and the store
buffer runs were not. With specify blocks off there are no delays and no
timing checks, so these runs check the reset values and the logic, not
timing. The count in CYCLES is not checked, because the testbench reads
0x18 only before the first job, as an unused address, and CYCLES reads 0
while DONE is low. The selftest was run on the ECO's netlist alone.
