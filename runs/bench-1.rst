bench-1: first full bench, coverage, mutants and the four-state check
=====================================================================

``make bench`` ran the eleven runs of ``design.json`` in Verilator and in the
simulator, and ``signoff run signoff/vix_unit.toml --only
lock,design,bench,coverage,mutants`` judged them.

=====================  ======================================================
Item                   Result
=====================  ======================================================
Runs                   11 of 11 pass in both simulators, and the faulty case
                       file is rejected in both (24 passed, 0 failed)
Time                   3.3 s for all runs in Verilator, after a 65 s build
Throughput             ``positions_per_cycle`` 64.00 at ``merge_width`` 8
Latency                ``match_latency_cycles`` 3 in the virus run, 5 worst
                       over all runs
Power virus window     1,038.1 to 2,633.1 ns (1,276 cycles), load and store
                       ports 100% busy, 72 load data bits toggle per beat
Line coverage          99.6% (469 of 471)
Branch coverage        99.1% (209 of 211)
Mutants, all           27 of 30 caught (at least 85% needed)
Mutants, control       16 of 20 caught (at least 70% needed)
=====================  ======================================================

The lines not covered are the default arm of the job controller's state case
and the ``test_mode`` arm of ``vix_reset_sync``, which only the scan
simulation reaches.

The survivors were ``u_segment_writer.last_field`` (a constant bit of
``SEG_START``), bit 29 of a lane count read (a count of 2 to the 29th is out of
reach of a short run), bit 19 of a searcher's ``length_a`` (needs a list of
524,288 elements), the probe arbiter's ``first_issue``, a lane port's reset of
``collecting_q``, a searcher's ``repeat_q`` enable and the reset term of a
tile's store port clock gate. Each gets a better test.

``make xcheck`` runs three bench runs in four states from X and fails where a
control output is unknown after a reset. It passed on the design, and failed,
as it should, on a copy whose staging ``complete_q`` had lost its reset
("a clk control output is unknown after the core reset").
