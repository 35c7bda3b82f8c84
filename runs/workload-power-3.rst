workload-power-3: virus and sustained power of the final layouts
================================================================

``make workload-power`` ran by the method of ``workload-power-2`` on the
layouts of commit cb8e660, the ones signed off in ``signoff-closure-1``, after
the whole sign-off in the same ``make signoff``. Each run measures with the
sign-off power check at TT in mode ``func``, and keeps its activity in
``build/power/LEVEL.WORKLOAD/activity/``. The virus figures equal the
sign-off run's own. Powers are in mW.

=====  =========  ====================  ======  =====  ==========  =============  =======  ========  =========  ======  ==============
Level  Workload   Window (ns)           Total   Clock  Sequential  Combinational  Leakage  Internal  Switching  Tiles   Annotated pins
=====  =========  ====================  ======  =====  ==========  =============  =======  ========  =========  ======  ==============
tile   virus      1,038.12 to 2,633.12  3.629   0.432  1.250       1.947          0.006    1.936     1.687      --      100% of 56,675
tile   sustained  1,356.88 to 2,636.88  2.347   0.432  0.997       0.919          0.006    1.392     0.949      --      100% of 56,675
top    virus      1,038.12 to 2,633.12  33.727  1.002  1.211       2.485          0.057    2.188     2.453      29.030  100% of 77,750
top    sustained  1,356.88 to 2,636.88  22.161  1.002  1.221       1.160          0.057    1.957     1.369      18.779  100% of 77,750
=====  =========  ====================  ======  =====  ==========  =============  =======  ========  =========  ======  ==============

At the top, the split covers the top's own cells, and the tiles column is
eight times the tile's total. The sustained workload draws 66% of the virus's
power across the unit and 65% in a tile. At 0.70 V the unit takes 48.2 mA
under the virus and 31.7 mA under the sustained workload.

``make workload-power-selftest`` failed on a missing figure and on 94% of pins
annotated, as it should. Glitch power is left out, and the top counts every
tile at the power of ``u_tile_0``.
