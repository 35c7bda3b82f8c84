eco-signoff-1: whole sign-off of ECO 1
======================================

``signoff run signoff/vix_unit_eco1.toml --record`` ran on the layout of
``eco-layout-1`` with the RTL and testbench patches of commit 3f13aee, after
``make eco-src``, and gave SIGNOFF PASS. The tile's and the release top's own
whole runs (``tile-context-1``) passed before it, and the ECO's ``levels``
check read the tile's.

Report
------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 106 s
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed, 115 s
   PASS  crossings    8 of 8 items passed
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  gatesim      22 of 22 items passed, 177 s
   PASS  power        4 of 4 items passed, 250 s
   PASS  ir           2 of 2 items passed, 390 s
   PASS  drc          3 of 3 items passed, 538 s
   PASS  mutants      2 of 2 items passed, 556 s
   PASS  clocks       16 of 16 items passed, 578 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_job_cycles=2195 bench_job_positions_per_cycle=44.79 synth_cells=14065
     power_mw=34.504 setup_slack_ns=0.067626 hold_slack_ns=0.007885
   SIGNOFF PASS vix_unit_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

``equiv`` compares the routed netlist, register by register, with the
resynthesized patched RTL, and ``rtl`` with the patched RTL itself. Both
passed with the old read multiplexer and the OR terms in place. ``crossings``
takes the counter as held data of the qualified read crossing with ``TOTAL``
and the counts. ``frozen`` gave 221 cells added, 0 removed, 0 resized, 0 moved
and 636 nets rerouted, against the goals of at most 311 added and none moved.

Mutants were drawn from the patched RTL: 30 of 30 caught, and 16 of 20 in
control logic. The four survivors are mutants 96, 103, 107 and 109 of release
1.0, whose reasons are in ``bench-2``. None of the draw falls in the new count
logic. Line coverage is 99.6% and branch coverage 99.5%.

Timing by mode and corner
-------------------------

=======  ======  ============  ============
Mode     Corner  Setup (ps)    Hold (ps)
=======  ======  ============  ============
func     SS      +67.6         +18.7
func     TT      +319.3        +11.9
func     FF      +422.0        +7.9
shift    SS      +6,202.0      +18.7
shift    TT      +6,562.5      +11.9
shift    FF      +6,667.3      +7.9
=======  ======  ============  ============

Static drop
-----------

The top's static drop at virus power is 0.806%, within its 1.6%.
``make ir-maps IR_UNIT_RUN=build/signoff/vix_unit_eco1 IR_OUT=build/eco/ir``
added each tile instance's worst, from the tile's whole run and this one, at
1.25 times virus power. Every instance passes. The worst is ``u_tile_4`` on
VSS at 1.454%, against 1.453% for release 1.0 in the same context
(``tile-context-1``) and the 3% limit.

=========  =====  ======  ============
Instance   Rail   Worst   Bound at 1.25
=========  =====  ======  ============
u_tile_4   VSS    0.979%  1.454%
u_tile_6   VSS    0.958%  1.442%
u_tile_5   VSS    0.953%  1.437%
u_tile_0   VSS    0.915%  1.363%
u_tile_4   VDD    0.719%  0.836%
=========  =====  ======  ============

Four-state runs
---------------

``make eco-xcheck`` ran ``core_reset``, ``reg_reset`` and ``registers`` with the
patched bench on the ECO's routed netlist, in four states from X: 3 passed,
0 failed. ``make eco-xcheck-selftest`` failed all three, each first on
``csr_ack is unknown after the register reset``, on a copy with that
register's input held at X.

Not part of this run: the ECO's timing reports, views and workload power,
which ``make eco-signoff`` makes after it, and the run with the release bars.
