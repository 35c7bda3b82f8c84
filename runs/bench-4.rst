bench-4: the bench's clock start at the run's period
====================================================

At 1.111 ns the bench of release 1.1 failed on correct RTL
(``bench-cycles-900-1``, ``bench-3``). Its clock processes took their first
delay from the declared ``clk_period_ns = 1.25`` and ``reg_phase_ns = 1.0``
before the main block read ``+period_ns``, so every ``clk`` edge lay 69 ps
after the edge that ``clk_edges_by`` computed, and a start acknowledged in
that gap was expected one edge late. The 555.5 ps half period also ran as
556 ps. These runs failed on it, each on a ``CYCLES`` count one above the
bench's expectation:

=================  ==============================  =====================================================
Where              Run                             Fault
=================  ==============================  =====================================================
sign-off, gatesim  ``test=handshake,seed=7``       ``CYCLES reads 1508, expected 1507``
``make bench``     ``test=handshake,seed=7``,      the same in both simulators, and
                   ``test=random`` seeds 1 and 8   ``CYCLES reads 915, expected 914`` in the simulator
``reset-spread``   24 of 54 runs                   the same count, one high
=================  ==============================  =====================================================

Change
------

Only the clock start and the edge arithmetic of ``tb/vix_unit_tb.sv``
changed, and one check was added. No check, run, seed, bound, tolerance or
allowance was removed or widened.

* Both clock processes wait for ``clocks_set``, which the main block sets
  once it has read ``+period_ns`` and drawn the seed's ``reg_clk`` phase.
  ``reg_clk`` now starts at the phase that the run header prints, not at
  1.0 ns.
* ``clk`` is held in whole picoseconds: the first rising edge after the
  longer half of the period, then the shorter half high and the longer half
  low. At 1.111 ns that is 556 ps, then 555 ps high and 556 ps low, so every
  cycle is exactly 1,111 ps. At 1.25 ns the edges are where they were.
* ``clk_edges_by`` and the new ``clk_edge_ns`` count from that first edge and
  period, and the virus and sustained window figures use ``clk_edge_ns``.
* A new check in ``core_ports`` faults on every ``clk`` edge that is not the
  edge that the arithmetic gives.

``scripts/bench_period.py`` reads the new clock and window arithmetic, and
now fails on a period that is not a whole number of picoseconds instead of
on an odd half period.

Runs
----

====================================================  ==============================  =================
Run                                                   Result                          Folder
====================================================  ==============================  =================
bench at 1.111 ns, both simulators                    24 of 24 passed, 3 min 47 s     ``b1111``
bench at 1.25 ns, both simulators                     24 of 24 passed                 ``b1250``
reset-spread sweep at 1.111 ns                        54 of 54 passed                 ``spread``
reset-spread sweep at 1.25 ns                         54 of 54 passed                 ``spread1250``
``bench-period`` at 1.111 and 1.25 ns                 41 of 41 items each             ``b1111``, ``b1250``
``bench-period-selftest``                             every case failed as expected   ``period_selftest``
``bench-cycles-selftest`` at 1.111 ns                 4 of 4                          ``cycles_selftest``
``bench-clock-selftest``                              2 of 2                          ``clock_selftest``
sign-off ``--only lock,design,bench,coverage,mutants``  bench, coverage and mutants      ``fn-unit-1``,
                                                      passed but for stale pending    ``fn-tile-1``
                                                      rows
====================================================  ==============================  =================

The folders are under ``build/bench_fix`` and ``build/signoff``. Each bench
run took under 2 seconds. Both simulators gave the same figures:

==============================  =============================  =============================
Figure                          1.111 ns                       1.25 ns
==============================  =============================  =============================
Throughput (``sustained``)      64.00 positions a cycle        64.00 positions a cycle
Match latency                   3 cycles                       3 cycles
Sustained window                1,272.651 to 2,410.315 ns      1,359.375 to 2,639.375 ns
``CYCLES`` of ``sustained``     2,249                          2,195
Virus window                    973.792 to 2,391.428 ns,       1,040.625 to 2,635.625 ns,
                                1,276 cycles                   1,276 cycles
``CYCLES`` of ``virus``         1,979                          1,939
==============================  =============================  =============================

The sustained window is 1,137.664 ns over 1,024 cycles, exactly 1,111 ps a
cycle. The windows start later than in ``bench-3`` because ``reg_clk`` now
takes the seed's phase (3.388 ns for seed 1), which moves the start's
crossing. ``bench-period`` gives:

.. code-block:: text

   bench period: PASS clock steps: period 1111.000 ps is 1111 steps of 1 ps, held as 555 ps high and 556 ps low
   bench period: PASS, 41 passed

The ``CYCLES`` check still fails on a count one low and one high
(``bench-cycles-selftest``, each of the RTL copies off by one):

.. code-block:: text

   [1049.628 ns] ERROR job 1 b_wholly_below_a: CYCLES reads 602, expected 603
   [1049.628 ns] ERROR job 1 b_wholly_below_a: CYCLES reads 604, expected 603

``bench-clock-selftest`` applies ``tests/clock/old_clock_start.patch``, which
puts back the old start of ``clk``, and runs ``test=registers,seed=4`` at
1.111 ns. The run fails on every edge, 25 faults before the bench stops:

.. code-block:: text

   [0.625 ns] ERROR : clk edge 1 at 0.625 ns is not the bench's edge 1 at 0.556 ns (on an edge: 0)
   [1.737 ns] ERROR : clk edge 2 at 1.737 ns is not the bench's edge 2 at 1.667 ns (on an edge: 0)

Gate-level runs and sign-off
----------------------------

``make signoff`` at commit f250ab0, on the layouts of the first candidate,
which no change here rebuilt, took 32 minutes and ended with exit 0. Both
whole runs gave SIGNOFF PASS, with ``signoff/pending`` empty:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 270 s
   SIGNOFF PASS vix_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  gatesim      22 of 22 items passed, 171 s
   SIGNOFF PASS vix_unit_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each ``gatesim`` ran all eleven bench runs on the synthesized and on the
routed netlist of its level at 1.111 ns. Coverage and mutants were measured
for the first time at the grade:

==========================  ==========================  ==========================
Figure                      ``vix_tile_900``            ``vix_unit_900``
==========================  ==========================  ==========================
Line coverage               100% (174 of 174)           99.6% (480 of 482)
Branch coverage             100% (60 of 60)             99.5% (215 of 216)
Mutants, all                30 of 30                    30 of 30
Mutants, control            20 of 20                    16 of 20
==========================  ==========================  ==========================

The unit's uncovered lines are the job controller's ``default`` state arm,
which no reachable state takes. The four control survivors of the unit are
release 1.1's, mutants 96, 103, 107 and 109 (``bench-2``). ``make xcheck-
netlist``, the scan flushes, flat timing, the IR maps and workload power
passed in the same run. Virus power is 4.157 mW in the tile and 38.479 mW in
the unit, 0.07% above the first candidate's figures at 1.112 ns.

Diff
----

The change against the bench of release 1.1 (``git diff bcbb223 f250ab0 --
tb/vix_unit_tb.sv``) is below. ``mutants-900-1`` later added the count reads
after each core reset (``git diff f250ab0 4f1c214 -- tb/vix_unit_tb.sv``), and
nothing else in the bench changed for release 2.0. With those reads the
bench passed 24 of 24 at both periods (``mutants-900-1``), the reset-spread
sweep 54 of 54 at 1.111 ns (``release-4``) and again 54 of 54 at 1.25 ns.

.. code-block:: diff

   diff --git a/tb/vix_unit_tb.sv b/tb/vix_unit_tb.sv
   index 4befb5a..f230d6c 100644
   --- a/tb/vix_unit_tb.sv
   +++ b/tb/vix_unit_tb.sv
   @@ -150,6 +150,12 @@ module vix_unit_tb;
      // Run reg_clk 0.6% slower than 5 ns so that its phase against clk drifts through every value
      real reg_period_ns = 5.03;
      real reg_phase_ns = 1.0;
   +  // The clocks wait for the run's period and reg_clk phase before their first edge
   +  bit clocks_set = 1'b0;
   +  // clk edges in whole picoseconds
   +  // With an odd period the high phase takes the shorter half, and every cycle is exact.
   +  longint clk_period_ps = 1250;
   +  longint clk_first_rise_ps = 625;
      longint watchdog_cycles = 400000;
    
      // Faults
   @@ -395,18 +401,27 @@ module vix_unit_tb;
      // ------------------------------------------------------------------
      // Clocks
    
   +  // Take the run's clk period in picoseconds, before the clocks start
   +  function automatic void set_clk_period(input real period_ns);
   +    clk_period_ns = period_ns;
   +    clk_period_ps = longint'(period_ns * 1000.0);
   +    clk_first_rise_ps = clk_period_ps - clk_period_ps / 2;
   +  endfunction
   +
      initial begin : core_clock
   -    #(clk_period_ns / 2.0);
   +    wait (clocks_set);
   +    #(real'(clk_first_rise_ps) / 1000.0);
        forever begin
          clk_rise_ns = $realtime;
          clk = 1'b1;
   -      #(clk_period_ns / 2.0);
   +      #(real'(clk_period_ps / 2) / 1000.0);
          clk = 1'b0;
   -      #(clk_period_ns / 2.0);
   +      #(real'(clk_period_ps - clk_period_ps / 2) / 1000.0);
        end
      end
    
      initial begin : register_clock
   +    wait (clocks_set);
        #(reg_phase_ns);
        forever begin
          reg_rise_ns = $realtime;
   @@ -674,6 +689,8 @@ module vix_unit_tb;
    
      always @(posedge clk) begin : core_ports
        bit cycle_in_reset;
   +    bit on_arithmetic_edge;
   +    longint edges_by_arithmetic;
        bit busy_previous;
        int outstanding;
        int lane;
   @@ -685,6 +702,12 @@ module vix_unit_tb;
        longint due;
    
        clk_edge++;
   +    // Every simulated rising edge of clk lies on the edge that the bench's arithmetic gives
   +    edges_by_arithmetic = clk_edges_by($realtime, on_arithmetic_edge);
   +    if (!on_arithmetic_edge || edges_by_arithmetic != clk_edge) begin
   +      fault($sformatf("clk edge %0d at %0.3f ns is not the bench's edge %0d at %0.3f ns (on an edge: %0b)",
   +                      clk_edge, $realtime, clk_edge, clk_edge_ns(clk_edge), on_arithmetic_edge));
   +    end
        cycle_in_reset = core_in_reset;
        busy_previous = core_ports_busy;
        core_ports_busy = (|{load_a_ready, load_b_ready, store_valid, probe_req_valid}) === 1'b1;
   @@ -1415,17 +1438,25 @@ module vix_unit_tb;
      endtask
    
      // Count the clk edges up to a time and tell whether one falls on it
   +  // Rising edge k (from 1) of clk lies at clk_first_rise_ps + (k - 1) * clk_period_ps
      function automatic longint clk_edges_by(input realtime at_ns, output bit on_edge);
   -    longint half_ps;
        longint at_ps;
        longint edges;
   -    half_ps = longint'(clk_period_ns * 500.0);
        at_ps = longint'(at_ns * 1000.0);
   -    edges = (at_ps / half_ps + 1) / 2;
   -    on_edge = edges > 0 && (2 * edges - 1) * half_ps == at_ps;
   +    if (at_ps < clk_first_rise_ps) begin
   +      on_edge = 1'b0;
   +      return 0;
   +    end
   +    edges = (at_ps - clk_first_rise_ps) / clk_period_ps + 1;
   +    on_edge = (at_ps - clk_first_rise_ps) % clk_period_ps == 0;
        return edges;
      endfunction
    
   +  // Give the time in ns of rising edge k of clk
   +  function automatic real clk_edge_ns(input longint k);
   +    return real'(clk_first_rise_ps + (k - 1) * clk_period_ps) / 1000.0;
   +  endfunction
   +
      // Give the edge at which a lane finishes, from its load beats and store transfers
      // The lane retires merged positions at up to MERGE_WIDTH an edge, and only
      // those that the elements it holds settle. It makes no step while two record
   @@ -2583,8 +2614,8 @@ module vix_unit_tb;
        $display("FIGURE positions_per_cycle %0.2f", positions_per_cycle);
        $display("FIGURE merge_width %0d", MERGE_WIDTH);
        $display("FIGURE match_latency_cycles %0d", worst_latency);
   -    $display("FIGURE sustained_start_ns %0.3f", (real'(window_first_edge) - 0.5) * clk_period_ns);
   -    $display("FIGURE sustained_end_ns %0.3f", (real'(window_last_edge) - 0.5) * clk_period_ns);
   +    $display("FIGURE sustained_start_ns %0.3f", clk_edge_ns(window_first_edge));
   +    $display("FIGURE sustained_end_ns %0.3f", clk_edge_ns(window_last_edge));
    
        // Give the whole job's throughput from CYCLES
        $display("FIGURE job_cycles %0d", job_cycles);
   @@ -2640,8 +2671,8 @@ module vix_unit_tb;
          if (source_last_edge[p] < end_edge) end_edge = source_last_edge[p];
        end
        window = end_edge - start_edge;
   -    start_ns = (real'(start_edge) - 0.5) * clk_period_ns;
   -    end_ns = (real'(end_edge) - 0.5) * clk_period_ns;
   +    start_ns = clk_edge_ns(start_edge);
   +    end_ns = clk_edge_ns(end_edge);
        if (window < 1000) begin
          fault($sformatf("virus window of %0d cycles is below 1000", window));
        end
   @@ -2706,7 +2737,9 @@ module vix_unit_tb;
        real period;
        string file;
        if ($value$plusargs("period_ns=%f", period)) begin
   -      clk_period_ns = period;
   +      set_clk_period(period);
   +    end else begin
   +      set_clk_period(clk_period_ns);
        end
        if (!$value$plusargs("test=%s", test_name)) begin
          test_name = "random";
   @@ -2720,6 +2753,7 @@ module vix_unit_tb;
        test_rng = new(seed, 1000);
        list_rng = new(seed, 2000);
        reg_phase_ns = reg_period_ns * (0.1 + 0.8 * real'(test_rng.below(1000)) / 1000.0);
   +    clocks_set = 1'b1;
        for (int p = 0; p < PORTS; p++) begin
          ready_seen[p] = 1'b1;
        end

The count reads that ``mutants-900-1`` added:

.. code-block:: diff

   diff --git a/tb/vix_unit_tb.sv b/tb/vix_unit_tb.sv
   index f230d6c..7b0d9b0 100644
   --- a/tb/vix_unit_tb.sv
   +++ b/tb/vix_unit_tb.sv
   @@ -2176,6 +2176,18 @@ module vix_unit_tb;
        if (data !== '0) begin
          fault($sformatf("CYCLES reads %0d %s", data, when_text));
        end
   +    expect_counts_clear(when_text);
   +  endtask
   +
   +  // Read every lane count, which must be 0 while DONE is 0
   +  task automatic expect_counts_clear(input string when_text);
   +    logic [31:0] data;
   +    for (int k = 0; k < LANES; k++) begin
   +      csr_read_register(ADDR_LANE_COUNT + 8'(4 * k), data);
   +      if (data !== '0) begin
   +        fault($sformatf("LANE_COUNT %0d reads %0d %s", k, data, when_text));
   +      end
   +    end
      endtask
    
      task automatic wait_probe_outstanding();
   @@ -2252,6 +2264,9 @@ module vix_unit_tb;
        end
        wait_core_reset_over();
        expect_register(ADDR_CYCLES, 32'h0, "CYCLES in the first access after the mid-stream core reset");
   +    expect_register(ADDR_STATUS, 32'h0, "STATUS after the mid-stream core reset");
   +    expect_register(ADDR_TOTAL, 32'h0, "TOTAL after the mid-stream core reset");
   +    expect_counts_clear("after the mid-stream core reset ended");
        wait_clk(20);
        job_extra_beats = 1'b0;
        for (int k = 0; k < LANES; k++) source_enable[k] = 1'b0;
