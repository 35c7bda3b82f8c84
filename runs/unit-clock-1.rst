unit-clock-1: clock slew of the top's trees and the top's hold buffers
======================================================================

The tile's SDC holds ``clk`` to 60 ps of clock slew at every corner, and the
top's SDCs set no limit. Flat timing of ``unit-route-2`` read 69.6 ps at SS on
``clk`` and 80.2 ps on ``reg_clk``. Both unit SDCs now set the same 60 ps on
both clocks in both modes. ``reg_clk`` gets it too, because its tree has the
same kinds of pins and held the worst edge of the unit.

Clock slew
----------

The measurements on the routed top named three causes:

.. code-block:: text

   reg_clk worst slew 80.2 ps at u_register_block.u_length_b_gate.u_icg/CLK
   clk worst slew 69.6 ps at clkbuf_0__03388_/A
   60.2 clk_branch_0/A BUFx12_ASAP7_75t_L

Without a limit, the tree builder gave ``reg_clk`` a BUFx4 that drove two
clock gates and three buffers. The placer had left the searchers' and the job
controller's clock gates by the logic of their enables, 55 to 70 um from their
registers, so each gate drove a long wire into the root of its gated tree.
The trunk's wire from the root to the far branch was 102 um long.

The fixes are in ``flow/unit/cts.tcl``. The tree builder reads the SDC's limit
and aims at it at SS. Each clock gate is moved to the middle of its registers
before the gated trees are built, so its output wire is short and the long
wire moves to its input, which the register tree buffers. A repeater halfway
between the root and each branch splits the long trunk wires, one on each
side, so both sides stay balanced. The root moved from the spine's middle to
its top row, which shortens the wire that the port's own driver sees.

Two other tries failed. ``repair_clock_nets`` after the gated trees put 94 to
103 buffers on them and left 67 to 80 ps of skew in the register trees. A
port buffer for ``clk`` in the top strip had no room there and was legalized
46 um down into the spine.

Hold and buffers
----------------

Sign-off's worst hold of ``unit-signoff-2`` at FF was +5.2 ps, from
``csr_wdata[3]`` to ``u_register_block.length_a_q[3]/D`` on ``reg_clk``. The
register lies behind ``u_length_a_gate``, 20 ps after the mean arrival that
the port budget counts from, so the path needs about 30 ps of hold buffers,
and the repair stops at its margin of 6 ps, less about 1 ps that extraction
takes back. The worst ``clk`` paths (+9.0 ps) were scan hops between the
searchers and the probe arbiter. The tile views' clock-to-output at FF, the
repair corner and the port budgets were not at fault: the store outputs had
21 ps of hold at FF before routing repair.

The top's buffers were counted by name in each stage's database
(``2_pdn`` has 3 from synthesis). In ``unit-route-2`` global routing added
1,225 hold buffers. The global route's hold repair found 45 ends under the
6 ps margin and inserted 1,190 buffers, 767 of them on store outputs, because
the router's hold repair also pads ends that meet the margin narrowly. On the
global routes of the new tree it added 1,261 buffers as before, 9 with that
padding off (``UNIT_HOLD_REPAIR_OPTIONS`` in ``tools/unit.mk``), and 54 with
the padding off and a 10 ps margin. Both repairs now run without padding, and global
route keeps 10 ps of hold, because flat timing counts the port budgets from
the mean arrival of all registers, the tiles' included, which lies about
7 ps earlier at FF than the top's own. With 6 ps, flat hold was -0.9 ps at FF
on ``scan_in[32]`` to ``u_segment_writer.seg_field_q[1]/SI``.

=========================  ==============  ==============
Buffers of the final top   unit-route-2    unit-clock-1
=========================  ==============  ==============
Port inputs                2,182           2,166
Port outputs               2,299           2,299
Hold, after the tree       246             202
Hold, global route         1,225           76
repair_design              874             633
repair_timing              25              101
Clock trees                403             369
Scan outputs, synthesis    6               6
Total                      7,260           5,852
=========================  ==============  ==============

``repair_design`` also buffers the long wires, since no wire length limit is
set.

Flat timing also picked the reference pin of the port budgets before it read
the wires, which moved flat hold by 10 ps. It now reads the parasitics before
the constraints and again after them, as sign-off does.

Results
-------

Clock figures are from ``make check-clock-unit`` (the top's trees through the
tile's view) and ``make flat-unit`` (flat), the same in both modes:

===================================  ===========  =========  =========  =========
Figure                               unit-route-2 SS         TT         FF
===================================  ===========  =========  =========  =========
Worst clk slew, top (ps)             69.6 (SS)    51.0       45.1       43.6
Worst reg_clk slew, top (ps)         80.2 (SS)    50.6       38.8       33.4
Worst clk slew, flat (ps)            69.6 (SS)    51.0       45.1       43.6
Worst reg_clk slew, flat (ps)        80.2 (SS)    50.6       38.8       33.4
Skew across the unit, flat (ps)      46.0 (SS)    42.2       34.8       32.1
Worst tile skew, flat (ps)           13.9 (SS)    13.9       11.3       9.7
===================================  ===========  =========  =========  =========

The worst pins are ``clkbuf_leaf_0__03389_/A`` and
``clkbuf_2_0__f_reg_clk/A``. ``make check-clock-unit-selftest`` showed both
checks failing on each clock with the limits set to 1 ps.

========================================  ==============  ==============
Timing                                    unit-route-2    unit-clock-1
========================================  ==============  ==============
Flow, final, setup / hold (ps)            +80.9 / +7.0    +71.0 / +7.1
Flat, func SS setup / FF hold (ps)        +38.6 / +4.8    +38.6 / +2.3
Flat, shift SS setup / FF hold (ps)       +6171 / +4.8    +6193 / +2.3
Cells, final                              21,086          19,973
Cell area (um2), SLVT                     2,977, 10.8%    2,835, 8.7%
========================================  ==============  ==============

Flat setup at SS is bound inside a tile, as in ``flat-1``. ``signoff run
signoff/vix_unit.toml --only timing --out build/so-timing`` on this layout
gave SIGNOFF PARTIAL with all 8 checks of the group passed (parasitics,
slack, electrical, corners, clocks, constrained, exceptions, sdc):

==========================  ==============  ==============
Sign-off slack (ps)         unit-signoff-2  unit-clock-1
==========================  ==============  ==============
Setup, func SS              +87.7           +83.7
Setup, shift SS             +6315           +6215
Hold, func and shift, SS    +18.8           +27.1
Hold, func and shift, FF    +5.2            +5.3
==========================  ==============  ==============

The worst hold is again ``csr_wdata[3]`` to ``u_register_block.length_a_q[3]``
at FF, 5 ps under the flow's global-route figure.

Not run: a whole sign-off of either level. Setup at the top's own registers
varies by 30 to 40 ps from run to run with the placement, on the count
collector's adder chain.
