tile-place-1: tile floorplan and placement
==========================================

``make place-tile`` sized the core from the area after the scan swap
(1,897 um2), times an allowance of 1.12 for taps, the clock tree, the
``scan_en`` buffers and repair, over 62%. With the plan's aspect ratio of 0.56
and sizes snapped to the row, track and strap grids, the die is 79.92 by
45.90 um. All 627 pins are on the bottom edge, on M3 and M5, in the order load
A, segment bus, reset, clock, store, lane status, scan, load B.

================================  =============
Figure                            Value
================================  =============
Utilization, as sized             62.4%
Utilization, placed with taps     58.1%
Worst setup slack (SS, func)      +47.7 ps
Total negative slack              0
Worst hold slack (ideal clock)    -8.95 ps
SLVT share                        4.8%
Scan chains                       8, of 288 and 289 flops
Equivalence with the RTL          proved
================================  =============

The two worst paths are the segment length subtraction,
``u_control.g_bound[*].value_q`` to ``u_control.length_a_q[31]`` (1,132 ps, a
ripple of full adders), and the frontier loop, ``u_staging_a.read_q`` to
``u_staging_b.read_q`` (1,135 ps, with fanouts of 49 and 39 on the window
select). The loop is one cycle by architecture. The hold miss is left to the
repair after the clock tree, where the clock is no longer ideal.

Each check of the flow was seen to fail once on a bad input: a missing output
delay (``check_setup``), a constraint that names nothing, a cell with its VDD
pin cut, an overlapping cell (``check_placement``), ten faults in the
floorplan check's bad case, and a netlist with one gate changed (equivalence
not proved).
