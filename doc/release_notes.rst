fumarole-vix release notes
==========================

Release 1.0
-----------

Release 1.0 holds the sparse index intersection unit ``vix_unit`` at
``MERGE_WIDTH`` 8: eight placed copies of the hardened lane tile
``vix_tile`` under the top level, in ASAP7 at 800 MHz. It contains the RTL,
the testbench and reference model, the constraints of the ``func`` and
``shift`` modes, the flow of both levels from synthesis to GDS, the sign-off
configurations, and the documents listed in the README. Layouts and views are
not committed. You rebuild them from the release commit as described below.

The release commit and the runs that signed it off are named in the README's
table of targets and results.

Rebuilding the views
--------------------

Run every command from the top of a clean checkout. ``build/`` may be a link
to a folder of your own. Each stage reruns only when the content of its
inputs changes.

============================================  ===================================================
Command                                       Result
============================================  ===================================================
``make tile``                                 The routed tile in ``build/vix_tile/``, with its
                                              GDS, its views for the top, equivalence with the
                                              RTL and its floorplan and clock checks
``make unit``                                 The routed top in ``build/vix_unit/``, with its
                                              GDS, flat timing and its floorplan and clock checks
``make views``                                The hand-off views of both levels in
                                              ``build/views/``: GDS, LEF, Liberty at SS, TT and
                                              FF, the netlist with and without physical cells,
                                              SPEF and the SDC of each mode
``make check-views``                          Reads every view back and compares it with the
                                              routed layout
``make timing-reports``                       Setup, hold and limit reports of both levels and
                                              flat, in each mode at SS and FF, in
                                              ``build/reports/``
``make workload-power``                       Power and activity of the virus and sustained
                                              workloads at both levels, in ``build/power/``
``make ir-maps``                              IR maps of the top and of each tile instance at
                                              1.25 times virus power, in ``build/ir/``, from the
                                              last whole sign-off runs
``make signoff``                              All of the above, the scan flush, the four-state
                                              and reset spread runs, and the whole sign-off of
                                              both levels
``make signoff SIGNOFF_FLAGS=--release``      The same with the release bars, which allow
                                              nothing open
============================================  ===================================================

The flow needs the tools and versions listed in ``tools/README.rst``, the
installed ``signoff`` command and the ASAP7 platform of OpenROAD's flow
scripts.

Known limitations
-----------------

* The unit holds about 126,000 placed cells without fill, against the first
  estimate of 226,000. The tile synthesizes to about 11,500 cells at
  ``MERGE_WIDTH`` 8, the nearest of the allowed widths to the estimate, and
  is neither padded nor cut.
* The kit has one set of extraction rules, so one SPEF serves every corner,
  and setup at SS and hold at FF use the same parasitics.
* Static IR drop only. No dynamic drop, electromigration, crosstalk or noise
  analysis was run.
* The virus pattern is the one with the highest tile power. The earlier
  pattern, which toggles the load ports more, gives a higher local drop in the
  tile's pin-edge rows. Both patterns are within the limit (see
  ``runs/virus-patterns-1.rst``).
* Timing reports and sign-off time SS and FF. TT is used for power and IR
  drop only.
* The top's power counts every tile at the power of ``u_tile_0`` under the
  same workload.
* The hold margins are thin at FF: a few picoseconds at the top and in flat
  timing (see the README).
* Four mutants of the control-logic draw survive the mutant check (96, 103,
  107 and 109), each listed with its reason in ``runs/bench-2.rst``: the
  interface leaves the behaviour free, or the mutant is equivalent.
* No run captures test patterns in test mode. The bench checks only the
  reset bypass with ``test_mode`` at 1, and the scan flush checks shifting.
* The GDS view is not read back by ``make check-views``. Sign-off's ``drc``
  and ``lvs`` checks read it.
