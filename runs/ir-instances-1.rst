ir-instances-1: static drop of each tile instance
=================================================

``make ir-maps`` read the whole sign-off runs of both levels in the working
tree, whose ``ir`` files are identical to those of ``signoff-clean-1``. Each
instance's figure is the tile's own drop, placed at the instance's origin and
orientation, plus the top's drop at that instance's feed points, where the
top's M7 straps meet the tile's M6 straps. Figures are at 1.25 times virus
power against the 3% limit.

The top's voltage file gives one voltage for each instance, at the node where
the top's run draws the whole tile, the middle of each M6 strap. The feed
voltages are derived from it with the top's own currents along those straps.
268 M7 wires between feeds agree with the derived voltages to within 1.6 uV.
The drop at that middle node counts the tile's M6 straps in both levels, so
the figure from it (1.60% worst, ``signoff-clean-1``) was replaced.

========  ====  ==========  ==========  =======================  ================
Instance  Rail  Map worst   Bound       Place in the tile (um)   Unit (um)
========  ====  ==========  ==========  =======================  ================
u_tile_0  VDD   0.594%      0.813%      41.36, 42.39             46.40, 126.09
u_tile_1  VDD   0.487%      0.634%      7.70, 1.35               97.70, 85.05
u_tile_2  VDD   0.466%      0.641%      70.01, 1.35              244.83, 85.05
u_tile_3  VDD   0.555%      0.761%      36.99, 42.39             296.77, 126.09
u_tile_4  VDD   0.654%      0.867%      47.12, 14.31             52.16, 34.83
u_tile_5  VDD   0.523%      0.659%      7.70, 1.35               97.70, 47.79
u_tile_6  VDD   0.508%      0.658%      11.42, 1.35              186.24, 47.79
u_tile_7  VDD   0.614%      0.808%      34.83, 22.41             294.61, 26.73
u_tile_0  VSS   1.054%      1.478%      1.81, 1.62               6.85, 85.32
u_tile_1  VSS   1.070%      1.464%      1.81, 1.62               91.81, 85.32
u_tile_2  VSS   1.075%      1.474%      1.81, 1.62               176.62, 85.32
u_tile_3  VSS   1.041%      1.411%      1.81, 1.62               261.59, 85.32
u_tile_4  VSS   1.134%      1.566%      1.81, 1.62               6.85, 47.52
u_tile_5  VSS   1.105%      1.551%      1.81, 1.62               91.81, 47.52
u_tile_6  VSS   1.115%      1.556%      1.81, 1.62               176.62, 47.52
u_tile_7  VSS   1.090%      1.482%      1.81, 1.62               261.59, 47.52
========  ====  ==========  ==========  =======================  ================

Every instance passes on the bound, which is judged. The bound is the tile's
worst drop plus the instance's worst feed, and the map blends the four feeds
around each pin. The worst is ``u_tile_4`` on VSS, 1.57%.

The VSS hot spot is the same in every instance: hold buffer ``hold1997`` in
the first rows at the tile's left end, among input and slew buffers at twice
the tile's mean power density. It lies 2.7 um outside the last VSS M5 strap and
3.8 um below the lowest VSS M6 strap, and 5.26 of its 7.94 mV (at 1.25 times
virus power) are the tile's own. On VDD the top's drop dominates in four instances, at the edge of a tile
away from the spine (``u_tile_0``, ``u_tile_3``) or near the clock buffers
``clkbuf_leaf_17_clk`` (``u_tile_4``) and ``clkbuf_0_clk`` (``u_tile_7``). In
the other four the spot is the first row at the pin edge, among the load
port's input and slew buffers at 2 to 3.3 times the mean density, 1.4 um below
the lowest VDD M6 strap.

The bound is pessimistic. The top's run draws each tile's current at the
middle of its straps, so the feeds beside the middle carry most of it and read
the highest drop, up to 4.6 mV at virus power. On one strap (``u_tile_2``,
VDD, at 118.80 um in the unit) the currents do not give the direction beyond
one feed, and the worse one was taken. The grid was not changed.
