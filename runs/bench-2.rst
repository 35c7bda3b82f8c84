bench-2: mutant survivors, reset spread and the store buffer assertion
======================================================================

``signoff run signoff/vix_unit.toml --only mutants`` on the frozen RTL left
five survivors. One of them showed a gap in the interface, the time from a
start to each lane's first load ready, which nothing bounded. The interface
now bounds it and every run checks it. The other four change only what the
interface leaves free, or nothing that a port shows, and stay listed below.
The same work added the store buffer assertion, the one-cycle reset spread
between tiles, and the targets that show both.

Mutants
-------

========  ============================================================  ======================
Mutant    Change                                                        Verdict after
========  ============================================================  ======================
6         ``u_segment_writer.last_field`` compares with 6, not           caught by
          ``SEG_START``, so each lane takes 7 cycles to configure        ``sustained``
96        The probe arbiter's ``last_q`` never moves, so its round       survives
          robin becomes a fixed priority
103       The count collector's ``collecting_q`` loses its reset        survives
107       A searcher loads ``repeat_q`` in every cycle, not only in     survives
          ``RANGE``
109       A tile's store port clock gate loses its reset term           survives
========  ============================================================  ======================

Mutant 6 delays lane ``k``'s first ready by ``2k`` cycles. The new check
reports it as ``lane 2 load A first ready 27 cycles after the last probe
response, above 25`` in ``sustained``, ``random`` and ``registers``.

The survivors stay for these reasons:

* 96 changes only the order of the probe reads and which searcher waits for
  the port. The interface leaves the order, the edge each read serves and the
  time partitioning takes free, and the bounds and edge flags are unchanged.
* 103 keeps the lanes' count registers copying the tiles' counts after a core
  reset that cancels a job while it runs. Those registers read 0 until the
  next DONE, and the next job starts the collector afresh, so no port shows
  the difference.
* 107 is equivalent to the design. ``repeat_q`` is read only in ``INDEX``,
  which comes after ``RANGE``, and the diagonals it compares hold from
  ``DIAGONAL`` to the end of the job. The proof did not finish within its
  time, so it stays a survivor.
* 109 leaves the store port register unloaded for the first cycle of a reset
  while it holds a beat. That changes ``store_data`` and ``store_mask`` only
  while ``store_valid`` is low, where the interface now says they are
  undefined.

===============================  ======================  ======================
Figure                           Before                  After
===============================  ======================  ======================
Mutants, all                     29 of 30 caught         30 of 30 caught
Mutants, control                 16 of 20 caught         16 of 20 caught
Line coverage                    99.6% (469 of 471)      99.6% (472 of 474)
Branch coverage                  99.1% (209 of 211)      99.1% (211 of 213)
Tile cells after synthesis       11,501                  11,501
===============================  ======================  ======================

The "before" mutant figures come from the run on the frozen RTL, the
coverage figures from ``bench-1`` and the cell count from
``tile-signoff-1``. Both mutant runs took about 440 s. The assertion adds the
three lines and two branches that coverage counts, and synthesis drops it.

First ready and latency
-----------------------

Every run now checks each lane's first ready against the interface's bound.
All runs measured ``13 + 5k`` or ``15 + 5k`` cycles after the last probe
response (13 when the last read is an edge check, 15 when it ends a search
step), and ``19 + 5k`` after the start's acknowledge in the directed cases
that send no probe reads. A scratch run of 80 such jobs over drifting
``reg_clk`` phases gave 19 in every case. The bound from the acknowledge
keeps one cycle more for the start synchronizer. ``first_ready_lane7_cycles``
is 48 in ``sustained`` and ``virus`` and 50 at worst.

All eleven runs pass in Verilator and in the simulator, and the faulty case
file is still rejected in both (12 passed, 0 failed each).
``signoff run --only lock,design,bench`` passes with 15 of 15 bench items.
``match_latency_cycles`` stays 3 and the virus window stays 1,038.1 to
2,633.1 ns. ``make xcheck`` passes.

Reset spread
------------

``make reset-spread`` runs ``core_reset``, ``reg_reset`` and ``handshake``
with ``tb/models/vix_reset_sync_spread.sv`` in place of ``vix_reset_sync``.
The model resolves the pin one cycle late on assertion, release or both, for
the instances that its plusargs select. 18 selections (none, each tile alone,
each top synchronizer alone, even and odd instances late on opposite edges,
all, and all but one of tile 0, tile 7 and each top synchronizer) gave 54 of
54 runs passing with the corrected checks.

The testbench as it stood, written to the single edge, failed under these
selections:

.. code-block:: text

   tile3     core_reset  ERROR after the mid-stream core reset: store_valid 08 high while the core is in reset
   core      handshake   ERROR job 27 core reset 10 clk cycles into the start: probe_req_valid high while the core is in reset
   register  reg_reset   ERROR after a register reset in partitioning: no csr_ack in the cycle after the request to address 08
   register  handshake   ERROR job 48 register reset -8 clk cycles into the start: csr_ack high while the register port is in reset

``make reset-spread-selftest`` puts tile 3 eight cycles late on assertion
and passes only if ``core_reset`` fails on a port in reset, which it does.

Store buffer assertion
----------------------

``make store-overflow-selftest`` applies
``tests/cases/store_compaction_register.patch`` to a copy of the RTL and runs
``backpressure`` on it and on a plain copy. The plain copy passes. On the
patched copy the assertion at ``vix_tile_store.sv:83`` fires at 2,727 ns in
Verilator, before the testbench sees the first lost record
(``lane 0 record 12 is (27, 26), expected (20, 20)`` at 2,775 ns). With the
assertion made unable to fire, the target fails.

Test-mode reset bypass
----------------------

The whole sign-off after each reset synchronizer's test bypass was built from
kit cells left one new survivor:

.. code-block:: text

   15,all,survived,,rtl/common/vix_reset_sync.sv:26: u_tile_0.u_reset_sync.test_mode stuck at 0 at pin A of u_register_reset_sync.u_test_mode_inv

With the inverter's input stuck at 0, the register port's reset in test mode
is ``reg_rst_n | stage_q``, so it takes effect only once the synchronizer has
seen the pin, two edges late. No run set ``test_mode`` to 1, and the interface
did not say when a reset takes effect in test mode. The Scan section now says
that it takes effect at the first rising edge at which the pin is sampled low
and ends as the pin rises, and that the rest of section Resets holds, the
minimum lengths included.

``core_reset`` and ``reg_reset`` now end with resets taken with ``test_mode``
at 1 and ``scan_en`` at 0. ``reg_reset`` pulls ``reg_rst_n`` low for 8 cycles
in the cycle after a read of ``LEN_A`` is presented, so the read must never be
acknowledged. It then leaves test mode and reads ``LEN_A`` and ``LEN_B`` as 0
before one more job. ``core_reset`` pulls ``rst_n`` low for 128 cycles once
during partitioning and once in mid-stream, and every ``clk`` port must be
idle from the edge after the reset takes effect. While ``test_mode`` is 1 the
testbench follows each pin without the synchronizer's cycle, and does not
require the outputs to change only at clock edges. Mutant 15 now fails
``reg_reset``:

.. code-block:: text

   [9371.890 ns] register reset takes effect in test mode
   [9376.920 ns] ERROR register reset in test mode: csr_ack high while the register port is in reset

=================  ==============================  ==============================
Figure             Whole sign-off before           ``--out build/so-mut`` after
=================  ==============================  ==============================
Mutants, all       29 of 30 caught, 1 set aside    30 of 30 caught, 1 set aside
Mutants, control   16 of 20 caught                 16 of 20 caught
Line coverage      99.6% (471 of 473)              99.6% (471 of 473)
Branch coverage    99.5% (210 of 211)              99.5% (210 of 211)
=================  ==============================  ==============================

No other mutant changed its verdict. Ten caught mutants are now credited to
another run than before (mostly ``registers`` instead of ``reg_reset``). The
control survivors are still 96, 103, 107 and 109.

Copies of the RTL under ``build/scratch``, each with the inverter's input tied
to 0 in one kind of synchronizer, failed in Verilator as follows:

=====================================  ==========  =====================================================
Synchronizer                           Run         First error
=====================================  ==========  =====================================================
``u_register_reset_sync``              reg_reset   ``csr_ack high while the register port is in reset``
``u_core_reset_sync``                  core_reset  ``probe_req_valid high while the core is in reset``
                                                   (during partitioning)
``u_reset_sync`` of every tile         core_reset  ``load ready ff/7f high while the core is in reset``
                                                   (in mid-stream)
=====================================  ==========  =====================================================

A scratch variant of the register check pulled ``reg_rst_n`` low for a single
cycle in test mode and expected ``LEN_A`` to read 0 afterwards. It failed on
the unchanged RTL (``address 08 reads 5a5a0f0f, expected 00000000``), because
the lengths are cleared only at the third edge of a register reset. The
interface's 8-cycle minimum applies in test mode as well, so the check uses
it.

All eleven runs pass in Verilator and in the simulator, and the faulty case
file is still rejected in both. ``make xcheck`` passes (4 of 4).
``signoff run signoff/vix_unit.toml --only lock,design,bench,coverage,mutants``
passes with 15 of 15 bench items, and ``--only bench`` for
``signoff/vix_tile.toml`` with 14 of 14. ``--only gatesim`` passes for both
configurations, 22 of 22 items each, on copies of the netlists from the last
whole sign-off, since the RTL did not change.

Not checked
-----------

The gate-level runs of sign-off (``gatesim``) were not repeated for the
survivors and checks above the test-mode section, since that work built no
netlists. The test-mode checks cover only the reset path, and no run holds a
request through a reset taken in test mode. The spread model delays only ``vix_reset_sync``, not
the ``vix_sync`` instances that carry each domain's reset into the other. The
backlog that a stall leaves in staging is not visible at the ports: in a
scratch run of the virus lists with one 40-cycle stall, records whose beats
came after the stall took 3 cycles, as before it.
