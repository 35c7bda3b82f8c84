unit-hold-margin-1: what the top's 30 ps of hold margin bought
==============================================================

Release 2.1 raised the top's hold margin from 20 to 30 ps at global route and
from 18 to 28 ps after the tree, after flat timing missed hold at FF by 1.9 ps
on the top's ``scan_in`` and probe inputs (``unit-spares-2``). The top's
placed cells went from 23,408 (``unit-spares-1``, release 2.0's tile) to
26,516 (``grade-signoff-3``), and the unit's sustained power rose by 0.65 mW.
This run measured what the margin bought, traced why the top's own timing of
those inputs is kinder than flat timing, and tried a fix at the cause.

Three builds of the top started from the placed top and clock tree of release
2.1 (``7_1_clock_tree.odb``, copied with the tile from the release's build)
and ran the repair after the tree, global route, detailed route, the final
layout and flat timing, with 4 threads:

=========  ==================================================================
Build      Settings
=========  ==================================================================
20 ps      ``UNIT_CTS_HOLD_MARGIN=18 UNIT_GRT_HOLD_MARGIN=20``, the margins
           before commit 1d6e06d
30 ps      release 2.1's settings, rebuilt: its global route and final DEFs
           equal the release's
trial      20 ps, and ``UNIT_REPAIR_SDC`` naming the constraints made by
           ``make unit-mean-sdc``, read by both repair stages
=========  ==================================================================

Hold buffers were counted with ``make hold-buffers-unit`` on each build's
global route checkpoint. The script classes every buffer by the worst hold
path through it at FF, with ``scan_en`` free as in the layout flow, and
measures its power at TT under the sustained workload's activity of release
2.1 (``make workload-power``). Buffers take the activity of the net they
delay. On release 2.1's final layout the estimate gave 0.2733 mW for its
4,488 hold buffers, against 0.2737 mW in sign-off's power table of the same
cells, and within 0.001 mW in every class.

What the margin bought
----------------------

=================================  ==========  ==========  ==========
Hold buffers at global route       20 ps       30 ps       trial
=================================  ==========  ==========  ==========
probe inputs to registers          66          100         143
``scan_in`` to scan inputs         4           6           7
register port inputs               20          30          15
load inputs to tiles               0           0           37
``scan_en`` to scan enables        0           0           8
registers to probe outputs         1           10          0
registers to registers             8           36          6
registers to scan inputs (shift)   756         2,178       890
tiles to store outputs             971         1,787       0
tiles to registers                 258         341         250
All, cells                         2,084       4,488       1,356
All, area (um2)                    166.2       360.6       106.6
All, sustained power (mW)          0.145       0.273       0.081
=================================  ==========  ==========  ==========

The 10 ps bought 2,404 hold buffers, 194.4 um2 and about 0.13 mW of the
unit's sustained power. Only 36 of them sit on the probe and ``scan_in``
inputs that the margin was raised for. Most sit on the top's scan shift paths
(1,422), which the margin pads on every hop, and on the store outputs (816),
whose flat hold at FF was already +48.9 ps with 20 ps. The rest of the rise
from ``unit-spares-1`` comes with release 2.1's other changes, its tile views
among them, since the top at 20 ps on them places 24,048 cells against 23,408
on release 2.0's.

Why the top's own timing is kinder
----------------------------------

The port budgets count from ``at_mean_arrival clk``, the register whose clock
arrives nearest the mean over the registers that the session sees. The top's
own timing sees the tiles as blocks, so it takes the mean of the top's 3,093
registers. Flat timing sees all 21,685, of which the tiles hold 18,592, and
the tiles' clock arrives earlier. At FF on release 2.1's layouts:

.. code-block:: text

   flat timing: clk reaches 21685 registers at 176.0 to 214.8 ps, mean 190.2 ps, skew 38.8 ps
   flat timing: clk in top, 3093 registers at 176.0 to 214.8 ps, mean 201.5 ps, skew 38.8 ps
   flat timing: clk in u_tile_2, 2324 registers at 177.9 to 187.0 ps, mean 181.8 ps, skew 9.1 ps

An input's hold path starts at its reference register's clock, so the earlier
reference leaves the same path about 11 ps less. The same routed layout, timed
by the same script with the tile's Liberty view in place of its netlist,
keeps +13.4 ps on ``probe_req_ready`` with its reference at 187.9 ps, and
flat timing keeps +3.6 ps with its reference at 178.1 ps:

.. code-block:: text

   liberty view:  g_search[7].u_search.b_low_q[18]$_DFF_P_/CLK at 187.9, slack 13.4
   flat view:     g_lane[6].u_lane_port.count_q[28]$_DFF_P_/CLK at 178.1, slack 3.6

Sign-off times the top alone and reads +15.2 ps (its reference at 191.8 ps).
The same shift makes output hold about 11 ps harder in the top's own timing
than flat, which is why repair pads the store outputs.

Trial: budgets from the unit's mean arrival
-------------------------------------------

``constraints/unit_mean_arrival.tcl`` picks the register nearest the mean
arrival of the whole unit at every corner of the session. Each tile instance
stands for its 2,324 registers at the arrival at its clock pin plus the
tile's own mean insertion from its clock check (164.5 ps at SS, 92.3 ps at
FF). ``make unit-mean-sdc`` writes a copy of the unit's constraints in
which ``clk``'s ports count from that register. Both repair stages of the
trial read it at the old margins. In a layout stage the procedure times the
clocks on wires that it estimates from placement, since the stages read
their constraints before the wires. Given the routed wires of release 2.1's
final layout instead, it puts the unit's mean at 192.3 ps at FF, against flat
timing's 190.2 ps.

=================================  ===============  =================  ==============
Figure                             20 ps            30 ps              trial
                                   (unit-spares-2)  (grade-signoff-3)
=================================  ===============  =================  ==============
Cells, global route (buffers)      24,048 (7,684)   26,516 (10,121)    23,331 (7,214)
Cell area, global route (um2)      3,240.8          3,440.2            3,235.6
SLVT, global route                 7.7%             6.1%               8.1%
Setup, hold at global route (ps)   +34.4, +20.0     +31.1, +30.0       +41.9, +20.0
Sign-off setup, hold (ps)          +89.3, +7.4      +53.1, +15.2       +64.0, +16.0
Flat SS setup, worst (top paths)   +55.3 (+74.5)    +41.9 (+41.9)      +55.3 (+70.3)
Flat FF hold, worst (top paths)    -1.9 (-1.9)      +3.6 (+3.6)        +7.5 (+17.5)
Flat FF hold, probe inputs         +0.6             +3.6               +26.0
Flat FF hold, ``scan_in``          -1.9             +9.1               +30.9
Flat FF hold, store outputs        +48.9            +54.7              +33.8
Flat FF hold, load inputs          +23.0            +22.0              +19.2
=================================  ===============  =================  ==============

Slacks are in ps, and a figure in brackets is the worst over the paths that
start and end in the top. Sign-off ran ``--only slack`` on each layout. The
trial's global route figures are timed against its own constraints, and
sign-off's against the unit's. The figures of the 30 ps column come from the
rebuild, whose layout is the release's, and its sign-off figures from
``grade-signoff-3``. Every flat view, mode and corner of the trial passed, and
its worst flat hold is the tiles' own +7.5 ps.

Against release 2.1 the trial places 3,185 fewer cells and 204.6 um2 less
cell area, holds 3,132 fewer hold buffers (about 0.19 mW less sustained
power), and keeps 17.5 ps of flat hold on the top's paths instead of 3.6 ps.
The store outputs need no hold buffer, and the scan shift paths are padded to
20 ps as with the old margins. The trial's reference overshoots: it was chosen on wires estimated from
placement, and on the routed layout its clock arrives 5.3 ps ahead of that of
flat timing's own reference at FF, so the probe and ``scan_in`` inputs keep
about 5 ps more than the margin asks. The earlier reference also takes about
11 ps of setup from the outputs, and the trial's SLVT share is 2 points
higher.

For the next base the figures are those of the trial column. The trial reads
the new budgets in repair only, and the unit's constraints still count from
the top's own registers in every other stage and in sign-off, where the trial
passed. Taking the unit's mean in the unit's constraints themselves, chosen on
routed wires, would make the top's own timing and flat timing count from the
same register, so that the margins could stay at 20 and 18 ps.

Not checked: a whole sign-off, power measured by sign-off, the scan flush and
the four-state runs on the 20 ps and trial layouts, and the constraints of
``make unit-mean-sdc`` in sign-off or flat timing, which read only the unit's
own. The tile's own insertion puts each tile's registers about 2.4 ps later
than flat timing finds them at FF. Release 2.1's base did not change: the
rebuild's final DEF equals the release's and matches
``doc/handoff/vix_unit_base.tsv`` in every row.
