workload-power-2: virus and sustained power by the sign-off power check
=======================================================================

``make workload-power`` now measures each workload with the sign-off power
check itself. For each level and workload it writes a configuration into
``build/power`` that is the level's own (``signoff/vix_tile.toml`` or
``signoff/vix_unit.toml``) with ``signoff/LEVEL.workload.toml`` in place of the
locked limits and a ``[power]`` table naming the run and its window. It then
runs ``signoff run CONFIG --only power`` with its own ``--out`` folder. The
sustained run prints its throughput window as ``sustained_start_ns`` and
``sustained_end_ns`` (1,024 cycles, starting 256 cycles after the first load
beat), and the virus run prints ``virus_start_ns`` and ``virus_end_ns``. The top
counts each tile with the tile's own power under the same workload
(``macro_mw.vix_tile``), and the tile's run measures ``u_tile_0``. Each run keeps
its activity in ``build/power/LEVEL.WORKLOAD/activity/activity.tcl``, and
``build/power/workload_power.tsv`` holds the table below. The target fails on a
missing figure, a power check that did not pass or an annotated share below
95%, and ``make workload-power-selftest`` shows it failing on a missing figure
and on 94% of pins annotated.

This replaces the script of ``workload-power-1``, whose own netlist
simulation failed the bench on the register port. That failure was not
diagnosed further, since the sign-off check runs the same bench on the same
netlists and passes.

The figures come from ``make workload-power THREADS=4`` on commit 7025fe8
(virus list pattern 2, see ``virus-patterns-1``), with the routed tile of
``tile-signoff-2`` and the routed top of ``unit-signoff-2``, at TT in mode
``func``. Powers are in mW.

=====  =========  ====================  ======  =====  ==========  =============  =======  ========  =========  ======  ==============
Level  Workload   Window (ns)           Total   Clock  Sequential  Combinational  Leakage  Internal  Switching  Tiles   Annotated pins
=====  =========  ====================  ======  =====  ==========  =============  =======  ========  =========  ======  ==============
tile   virus      1,038.12 to 2,633.12  3.562   0.406  1.251       1.905          0.008    1.929     1.625      --      100% of 56,763
tile   sustained  1,356.88 to 2,636.88  2.294   0.406  0.998       0.890          0.008    1.375     0.910      --      100% of 56,763
top    virus      1,038.12 to 2,633.12  33.277  1.069  1.202       2.506          0.059    2.259     2.460      28.499  100% of 79,557
top    sustained  1,356.88 to 2,636.88  21.867  1.069  1.213       1.232          0.059    2.043     1.413      18.352  100% of 79,557
=====  =========  ====================  ======  =====  ==========  =============  =======  ========  =========  ======  ==============

At the top, the split covers the top's own cells, and the tiles column is
eight times the tile's total. The sustained workload draws 66% of the virus's
power across the unit and 64% in a tile, where the combinational share falls
most (0.890 against 1.905 mW), because the sustained lists step by two to
four and flip few index bits from beat to beat. Clock power is the same
under both workloads.

The annotated share is taken from ``power/unannotated.txt`` of each run
against the pin count of the check's ``annotated`` item in ``report.json``
(for the tile: "100 % (at least 95), of 56763 pins").

Not done: glitch power is left out, as the check runs without cell delays.
The top's figures count all eight tiles at the power of ``u_tile_0``, and the
other tiles' activity was not measured.
