eco2-checks-1: release 2.1's checks on ECO 2's changed top
==========================================================

ECO 2's changed top was measured again against the targets of release 2.1
that the metal stages and the sign-off run do not report themselves. These
are the scan flush and chain checks, the four-state reset runs, the clock
trees, the base digest, sustained power and the static drop in each tile
instance. ``eco/eco2_checks.mk`` runs them with the project's own rules and
scripts, pointed at ``build/eco2/metal/vix_unit``. Every check passed, and no
figure moved from release 2.1's (``grade-signoff-3``) by more than 0.1 ps,
0.001 mW or 0.001%.

Setup
-----

The build held copies of the integration build's release 2.1 levels, ECO 2's
folder and the whole sign-off runs ``vix_tile_900``, ``vix_unit_900`` and
``vix_unit_900_eco2``. The changed top's ``final.def`` has the SHA-256 sum
``b065a8ff...`` that the run ``vix_unit_900_eco2`` records as its input, so
the checks and that run read the same layout. The patched copy in
``build/eco2/src`` held ``eco/eco2_rtl.patch`` and ``eco/eco2_bench.patch``.
Before the first run, all 32 stage stamps of release 2.1's levels were
written again beside the old ones and matched, so no layout was rebuilt.
Make did rerun the tile's spare checks, ``build/vix_unit/bumps.tsv`` and
release 2.1's own clock checks, whose scripts were newer in this checkout,
and all of them came out as before.

Everything ran on commit ``d94802b`` at four threads:

.. code-block:: text

   make -k THREADS=4 eco2-checks ECO2_SIGNOFF_RUN=build/signoff/vix_unit_900
   make THREADS=4 eco2-ir

The first line took 288 s, of which the power run took about 165 s. It
read release 2.1's own sign-off run for the static drop, to try the rule. The
second line read the ECO's run in ``build/signoff/vix_unit_900_eco2``.

Results
-------

=====================================  ======================  ======================
Target                                 Release 2.1             Changed top
=====================================  ======================  ======================
Scan flush, 35 chains                  pass                    pass
Flops on a chain (top's own)           3,231                   3,231
Routed chains wired from scan_in       35 of 35                35 of 35
to scan_out
Four-state runs after each reset       3 of 3                  3 of 3
Skew, tile and unit (flat, SS)         12.6 ps, 53.8 ps        12.6 ps, 53.9 ps
Skew of clk, top's clock check, SS     53.8 ps                 53.8 ps
Worst clock slew (flat, SS)            51.9 ps                 51.9 ps
Base layers against the digest         836 rows match          836 rows match
Sustained power                        26.704 mW               26.704 mW
Virus power (sign-off run)             38.932 mW               38.933 mW
Static drop, top (sign-off run)        0.899% (VDD)            0.899% (VDD)
Worst tile instance, 1.25 times        1.422% (``u_tile_4``,   1.422% (``u_tile_4``,
virus power                            VSS)                    VSS)
=====================================  ======================  ======================

The release 2.1 column repeats ``grade-signoff-3``. Its chain, four-state and
digest rows come from the release's own checks, and its sustained power from
``build/power/workload_power.tsv``.

Scan
~~~~

``make eco2-scan`` flushed all 35 chains of the changed netlist with release
2.1's chain lists, the 32 chains through the tiles (580 and 582 flops) and
the top's own three (1,546, 1,547 and 138 flops), which hold both clocks.
The chain count, lengths, ends and wiring of the routed check passed on the
changed ``final.def``, so the flag's flop, ``spare_c11_flop_0``, kept its
place and its scan hop in the ``reg_clk`` chain.

Four-state runs
~~~~~~~~~~~~~~~

With the patched testbench, the three reset runs passed from X and checked
the flag on every ``STATUS`` read:

.. code-block:: text

   core_reset   PASS    2.9 s  build/eco2/checks/xcheck/core_reset.log
   reg_reset    PASS    1.8 s  build/eco2/checks/xcheck/reg_reset.log
   registers    PASS    1.2 s  build/eco2/checks/xcheck/registers.log
   run registers: IGNORED checked in 303 STATUS reads, 7 starts acknowledged: 4 accepted, 3 ignored, 0 open

``make eco2-xcheck-selftest`` failed every run first on ``csr_ack is unknown
after the register reset`` as it must. An earlier run, before the bench patch
was in the copy and on the previous layout of the change, failed
``registers`` with the locked testbench (25 faults), as the design review's
finding 28 foresaw:

.. code-block:: text

   [4403.761 ns] ERROR job 2 status after start: STATUS 00000009 has bits above DONE while polling

Clock trees
~~~~~~~~~~~

The top's clock check passed in both modes at SS, TT and FF, and so did
flat timing of the clock trees. ``scripts/clock_compare.py`` paired 54
figures of 12 runs with release 2.1's. Ten moved, each by 0.1 ps, and none
rose by more than the 1 ps limit. The largest rises were the skew of ``clk``
in flat timing at SS (53.8 to 53.9 ps) and in both views at TT (43.2 to
43.3 ps). Skew within a tile instance and every worst clock slew are
unchanged. ``make eco2-clock-selftest`` failed on the one skew that it raised
by 2 ps:

.. code-block:: text

   FAIL check func_SS clk skew from 53.8 to 55.8 ps (+2.0 ps)

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

The sustained run of ``signoff/vix_unit_900_eco2.toml`` gave 26.704 mW with
100% of 93,400 pins annotated, 10 more pins than release 2.1's top, namely
the spare pins that the change connected. Each tile counts with release 2.1's
2.820 mW. The ECO's whole run gave a virus power of 38.933 mW and the same
static drop as release 2.1 to the last digit except one map figure
(``u_tile_5`` VDD, 0.595% to 0.596%). Against release 2.1's own run, the
same rule gave 1.422% and 38.932 mW, as ``grade-signoff-3`` has them.

Not checked
-----------

* Shift-mode timing of the changed netlist is not part of these targets.
  The endpoint comparison of the metal stages covers it.
* The flush and the four-state runs use the kit's models without delays,
  so they check connection, order and reset values, not timing. Only the
  three reset runs are simulated from X.
* ``eco2-ir`` does not check that the run it reads signed the present
  changed top. Here the run's recorded input sum was compared by hand.
* ``eco2-power`` takes the tile's sustained power from
  ``build/power/vix_tile.sustained`` without checking that it is current.
* The run ``vix_unit_900_eco2`` ended ``FAIL`` on its ``record`` check alone
  (error), with ``power`` and ``ir`` passed. That verdict is not this
  record's to settle.
* ``make eco2`` does not yet run ``eco2-checks`` after its sign-off.
