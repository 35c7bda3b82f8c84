eco-signoff-1: whole sign-off of ECO 1
======================================

``signoff run signoff/vix_unit_eco1.toml --record`` ran twice with the RTL
and testbench patches of commit 3f13aee, after ``make eco-src``, and gave
SIGNOFF PASS both times. The first run was on the layout of commit 1357c47.
The flow's timing report then showed one pin 1.3 ps over its slew limit, which
sign-off's own extraction had read within, and the ECO's repair now keeps 10%
of the limits in hand (``eco-layout-1``). The second run, on the layout of
commit baab72e, gave the figures below, and ``runs/signoff.csv`` holds them.
The tile's and the release top's own whole runs (``tile-context-1``) passed
before both, and the ECO's ``levels`` check read the tile's.

Report
------

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 145 s
   PASS  gatesim      22 of 22 items passed, 181 s
   PASS  routing      6 of 6 items passed, 241 s
   PASS  power        4 of 4 items passed, 255 s
   PASS  lvs          7 of 7 items passed, 287 s
   PASS  ir           2 of 2 items passed, 388 s
   PASS  mutants      2 of 2 items passed, 557 s
   PASS  drc          3 of 3 items passed, 566 s
   PASS  sdc          21 of 21 items passed, 617 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_job_cycles=2195 bench_job_positions_per_cycle=44.79 synth_cells=14065
     power_mw=34.505 setup_slack_ns=0.067598 hold_slack_ns=0.007949
   SIGNOFF PASS vix_unit_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

``equiv`` compares the routed netlist, register by register, with the
resynthesized patched RTL, and ``rtl`` with the patched RTL itself. Both
passed with the old read multiplexer and the OR terms in place. ``crossings``
takes the counter as held data of the qualified read crossing with ``TOTAL``
and the counts. ``frozen`` gave 226 cells added, 0 removed, 0 resized, 0 moved
and 684 nets rerouted, against the goals of at most 311 added and none moved.

Correction: the configuration that this run read,
``signoff/vix_unit_eco1.toml``, bounds ``cells_added`` at 299, not 311. The
plan then gave 311, from the growth to the routed top, and this record took
that figure. The 226 cells added meet either bound.

Mutants were drawn from the patched RTL: 30 of 30 caught, and 16 of 20 in
control logic. The four survivors are mutants 96, 103, 107 and 109 of release
1.0, whose reasons are in ``bench-2``. None of the draw falls in the new count
logic. Line coverage is 99.6% and branch coverage 99.5%.

Timing by mode and corner
-------------------------

=======  ======  ============  ============
Mode     Corner  Setup (ps)    Hold (ps)
=======  ======  ============  ============
func     SS      +67.6         +18.9
func     TT      +319.3        +12.0
func     FF      +422.0        +7.9
shift    SS      +6,202.8      +18.9
shift    TT      +6,562.6      +12.0
shift    FF      +6,667.3      +7.9
=======  ======  ============  ============

Static drop
-----------

The top's static drop at virus power is 0.806% on VDD, within its 1.6%.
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

After the run, the ECO's hand-off views were built and read back
(``make eco-views``: every check passed, and the LEF abstract is byte for
byte release 1.0's), and the timing reports of both levels and flat, both
modes at SS and FF, show no setup, hold, slew, capacitance or fanout
violation (``build/eco/reports/summary.tsv``). The run with the release bars
is ``release-2``.
