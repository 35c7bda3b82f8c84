scan-order-1: the top's chains ordered by clock tree leaf
=========================================================

The top's three chains are stitched by place before the clock tree exists,
so consecutive flops often hang on different leaves of the tree. Release 2.1
put 2,178 of its 4,488 hold buffers on those shift hops
(``unit-hold-margin-1``). The scan order stage (``flow/unit/scan_order.tcl``)
now runs between the tree and the repair after it. It walks each chain leaf
by leaf and writes ``scan_chains_ordered.tsv``. This run measured the stage on
release 2.1's top.

What was run
------------

Release 2.1's ``7_1_clock_tree.odb`` and ``.def``, ``spares.tsv``,
``scan_chains.tsv`` and ``floorplan.figures`` were copied from the release's
build folder with its whole ``vix_tile`` folder and the sustained workload's
activity of ``make workload-power``. Two builds then ran the same stages
with 4 threads:

============  =================================================================
Build         Stages
============  =================================================================
stitched      ``7_1_clock_tree.odb`` copied as ``7_2_scan_order.odb``, then
              the repair after the tree, global route, detailed route and the
              final layout, with ``UNIT_BUILD`` set to a folder of its own
ordered       the scan order stage, then the same stages
============  =================================================================

Every make call named the earlier checkpoints with ``-o``, so that no earlier
stage of the top ran again. The stitched build equals release 2.1 in its
figures at every stage (26,516 cells at global route, setup +31.1 ps and hold
+30.0 ps, 4,488 hold buffers, 2,178 of them on shift hops). Its numbers
below are the ones used for "before". The release folder's own global route
log and DEF come from another run (22,126 cells), so they were not used.

.. code-block:: text

   make THREADS=4 -o build/vix_unit/7_1_clock_tree.odb build/vix_unit/7_2_scan_order.odb
   make THREADS=4 -o build/vix_unit/7_1_clock_tree.odb -o build/vix_unit/7_2_scan_order.odb build/vix_unit/final.odb
   make THREADS=4 -o ... hold-buffers-unit check-final-unit scan-sim-unit flat-unit scan-order-selftest

The chains
----------

The stage keeps each chain's flops, ports and last flop, which keeps the
scan output buffer beside it and the end rule met. Leaves are visited by
nearest centre from the scan input, with the last flop's leaf visited last,
and the leaf walk is shortened by reversing stretches of it. Within a leaf
the flops follow by nearest place. The 12 spare pairs on ``reg_clk`` move
as units and stay at least 8 flops from either end. Four hops whose scan
input hung alone behind a slew repair buffer stayed as stitched, because
moving them would have left the buffer with no load. The stage rewired 2,893
scan inputs and moved no cell.

.. code-block:: text

   scan order: 4 hops behind repair buffers kept as stitched
   scan order: 12 spare pairs kept together, each at least 8 flops from the ends of its chain
   scan order: 2893 scan inputs rewired
   scan order: 928 spare cells as placed

===============  ======  ======  ===============  ===============  ==================
Chain            Flops   Leaves  Hops in a leaf   Hops between     Scan wire (um)
                                 (before, after)  (before, after)  (before, after)
===============  ======  ======  ===============  ===============  ==================
``scan_in[32]``  1,546   141     599, 1,405       946, 140         5,795.2, 4,988.4
``scan_in[33]``  1,547   138     630, 1,403       916, 143         7,980.8, 6,421.3
``scan_in[34]``  138     16      35, 122          102, 15          1,574.6, 909.3
===============  ======  ======  ===============  ===============  ==================

The scan wire is the sum of Manhattan distances between cell centres, from
the scan input pin through every flop to the scan output pin. A chain that
visits each leaf once has one hop between leaves fewer than it has leaves,
which chains 32 and 34 reach. Chain 33 has six hops between leaves more.

Hold buffers
------------

Hold buffers were counted with ``make hold-buffers-unit`` on both global
route checkpoints.

==================================  ==========  ==========
Hold buffers at global route        stitched    ordered
==================================  ==========  ==========
registers to scan inputs (shift)    2,178       1,638
``scan_in`` to scan inputs          6           11
probe inputs to registers           100         100
register port inputs                30          28
registers to probe outputs          10          7
registers to registers              36          40
tiles to store outputs              1,787       1,689
tiles to registers                  341         346
All, cells                          4,488       3,859
All, area (um2)                     360.6       299.8
All, sustained power (mW)           0.273       0.270
==================================  ==========  ==========

The order takes 540 buffers (25%) off the shift hops, and the top holds 629
fewer hold buffers and 60.8 um2 less of them. The power hardly moves, since
shift hops do not toggle in the workload. Counting the hold buffers behind
each hop's scan input shows where the rest of them sit:

=====================  ======================  ======================
Hops                   stitched                ordered
=====================  ======================  ======================
within one leaf        1,264, 624 padded       2,930, 1,412 padded
between leaves         1,964, 1,260 padded     298, 187 padded
hold buffers on them   634 and 1,554           1,426 and 220
=====================  ======================  ======================

About half of the hops within one leaf still need a buffer. Their skew is
small, but a short hop's clock to output and wire delay at FF stays under
the 30 ps of hold margin at global route. The margin sets the rest of the
shift buffers now, not the tree.

The layout
----------

=================================  ================  ================
Figure                             stitched          ordered
=================================  ================  ================
Cells after the tree (buffers)     24,183 (7,819)    23,531 (7,436)
SLVT after the tree                5.2%              10.4%
Cells at global route (buffers)    26,516 (10,121)   25,900 (9,756)
Cell area at global route (um2)    3,440.2           3,459.4
SLVT at global route               6.1%              7.0%
Setup, hold at global route (ps)   +31.1, +30.0      +36.2, +30.0
Routed wire (um)                   478,240           478,508
Setup, hold, final (ps)            +41.9, +21.9      +78.0, +25.8
Detailed route violations          0                 0
=================================  ================  ================

The ordered top places 616 fewer cells but 19.2 um2 more cell area, because
the repair after the tree chose more SLVT cells (10.4% against 5.2%, within
the 25% limit) and global route kept part of them. The routed wire is the
same within 0.1%. The shorter scan wires are offset elsewhere.

Checks
------

On the ordered build, ``make check-final-unit`` passed every item with
the ordered list (35 of 35 chains wired), ``make scan-sim-unit`` flushed all
35 chains, and the spare check passed on ``7_2_scan_order`` and ``final``.
``make scan-order-selftest`` passed. The stage refused a list with two flops
swapped and an end gap of 60 flops, and the chain check failed the ordered
layout with the stitched list on the chain wiring alone:

.. code-block:: text

   scan order: g_lane[4].u_lane_port.seg_data_q[3]$_DFF_P_ does not follow g_lane[4].u_lane_port.seg_data_q[2]$_DFF_P_ in the layout
   scan order: the spare pair spare_c07_flop_0 spare_c07_flop_1 stands within 60 flops of an end of scan_in[34]
   FAIL chain wiring: 32 of 35 chains wired from scan_in to scan_out; faults ['chain 32 at g_lane[4].u_lane_port.seg_data_q[7]$_DFF_P_', ...]

The chains now start on other flops, and the ``scan_in`` hold paths were
the ones that flat timing missed at 20 ps of margin (``unit-spares-2``).
``make flat-unit`` on the ordered top passed every view, mode and corner.
Its worst flat hold at FF is +7.1 ps on ``probe_req_ready``, against +3.6 ps
on release 2.1 (``unit-hold-margin-1``), and no ``scan_in`` path is among
the 20 worst hold paths, which end at +7.5 ps:

.. code-block:: text

   flat timing: setup 336.1 ps worst, 0.0 ps total, hold 7.1 ps worst, 0.0 ps total
   PASS flat timing: flat view, func mode at FF
   PASS flat timing: flat view, shift mode at FF

Not checked
-----------

The clock checks, the four-state runs and sign-off were not run on the
ordered top, and flat timing was not run again on the stitched build. The
leaf walk uses distance alone
and does not look at clock arrival. Orders that go from a later leaf to an
earlier one, or a smaller shift margin, were not tried. A rebuilt top now
differs from release 2.1's base, so ECO 2 in metal and the committed base
digests would not apply to it unchanged.
