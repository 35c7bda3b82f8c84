Integration notes
=================

The unit is handed to chip integration as one hardened block, ``vix_unit``,
which holds the eight lane tiles as placed copies of one hardened
``vix_tile``. You get the views of both levels from their final layouts with
``make views``, and you check them against those layouts with
``make check-views``. The timing reports of the final layouts come from
``make timing-reports``.

Hand-off views
--------------

``make views`` writes each level's views into ``build/views/vix_tile/`` and
``build/views/vix_unit/``. They are built, never committed, and they follow
the final database of their level, so a new layout rebuilds them.

=========================  ====================================================
File                       Contents
=========================  ====================================================
``LEVEL.gds``              The routed layout. The top's stream holds the tile's
                           layout in each tile instance.
``LEVEL.lef``              Abstract with the signal pins as routed, the VDD and
                           VSS pins on the top straps (M6 in the tile, M9 in
                           the top) and obstructions over the whole outline on
                           every layer in use.
``LEVEL_CORNER.lib``       Timing model at SS, TT and FF, from the functional
                           constraints and the extracted wires.
``LEVEL.v``                Netlist without fill and taps.
``LEVEL_physical.v``       Netlist with fill, taps and their supply connections.
``LEVEL.spef``             Parasitics of the routed wires.
``LEVEL.MODE.sdc``         Constraints of ``func`` and ``shift`` as sign-off
                           reads them.
=========================  ====================================================

The tile's abstract and timing models are copies of those that the top was
built and signed off against (``make views-tile``). The top's are written by
``flow/unit/views.tcl`` in the same way.

Pins
~~~~

The tile's signal pins lie on M3 and M5 along its bottom edge, which faces the
spine. The top's lane ports lie on M7 and its other ports on M4 (see the
plan). Neither level has a decap cell, so its physical netlist adds fill and
tap cells only.

Timing models
~~~~~~~~~~~~~

Each model is written in a session with one corner loaded, because with
several corners loaded the fast model takes the slow clock-to-output and hides
hold misses in the parent. The models are written from the functional
constraints without port drivers, since the parent times its own drivers into
these pins. The top's SDC sets its drivers in every case, so ``views.tcl``
ignores ``set_driving_cell`` while it reads it.

With ``test_mode`` held at 0 the reset pins reach only their synchronizers,
but the model follows every arc of the netlist. The arcs from ``rst_n`` and
``reg_rst_n`` into the gates where ``test_mode`` joins them are therefore
disabled before each model is written. Scan shift has no model of its own.

Parasitics
~~~~~~~~~~

The ASAP7 platform has one set of extraction rules
(``rcx_patterns.rules``), so there is one RC corner. The wires are extracted
once, and the same SPEF serves SS, TT and FF. Setup at SS and hold at FF
therefore use the same parasitics, with no maximum or minimum RC.

Constraints
~~~~~~~~~~~

The SDC files are written by the timer after it has read the committed
constraints with ``SDC_SCAN_FREE=0`` and ``SDC_PORT_DRIVERS=1``, with the
routed wires and both the SS and FF libraries loaded. Each port budget counts
from the mean clock arrival, so in the written file it names as its
``-reference_pin`` the register clock pin nearest that mean at both corners.
The file therefore holds for this layout only. Sign-off reads the committed
constraints one corner at a time and can pick a neighboring register.

Read-back
~~~~~~~~~

``make check-views`` reads each level's views back into the router's database
and the timer, and compares them with the routed layout:

- The abstract's size, signal pins (direction, layer and every rectangle) and
  supply pins against the layout's die, ports and supply straps.
- The cell count of the physical netlist against all cells of the layout, and
  that of the netlist against the cells besides fill and taps.
- The netlist's ports against the layout's, and each corner's Liberty pins
  and directions against the netlist's ports.
- The SPEF and each mode's SDC, which must load onto the linked netlist and
  give a worst slack.

A difference fails the target with a ``FAIL`` line each. The top's netlist is
linked with the tile's hand-off model at SS. ``make check-views-selftest``
moves the ``clk`` pin of a copy of the tile's abstract by 0.1 um and drops
``lane_done`` from a copy of its TT model, and passes only when the check
reports exactly those two faults. The GDS is not read back.

Timing reports
--------------

``make timing-reports`` times the final layouts after the last grid or clock
change. Each of the tile, the top (with the tile's models) and the flat unit
(both routed netlists, with the tile's parasitics in every tile instance) is
timed in ``func`` and ``shift`` mode at SS and FF, one corner in a session,
with the sign-off constraints. Uncertainty and the 5% derates come from the
SDC. The reports depend on the final databases, so they run again when a
layout changes.

Each run writes the following files to ``build/reports/`` under the name
``LEVEL_MODE_CORNER``:

=====================  =========================================================
File                   Contents
=====================  =========================================================
``.summary.tsv``       Worst and total slack and the count of failing endpoints,
                       for setup and hold, in total and for each path group
                       (each clock, ``asynchronous``, ``path_delay`` and
                       ``gated_clock``), and the counts of slew, capacitance and
                       fanout violations
``.setup.rpt``         The five worst setup paths of each path group, with the
                       clock paths expanded
``.hold.rpt``          The same for hold
``.limits.rpt``        Every slew, capacitance and fanout violation
=====================  =========================================================

The target then writes ``build/reports/summary.tsv`` with one row for each run
and prints it. It fails when a report is missing, when a line of a summary
cannot be read, or when a path report's worst slack differs from its summary.
``make timing-reports-selftest`` shows it failing on a missing report and an
unreadable line. ``make timing-excerpt`` writes the table and each level's
worst setup and hold path, trimmed, to ``build/reports/excerpt.txt`` for a run
record.
