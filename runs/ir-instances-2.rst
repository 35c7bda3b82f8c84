ir-instances-2: static drop of each tile instance on the final layouts
=======================================================================

``make ir-maps`` in the clean checkout of ``release-1`` read that run's whole
sign-off of both levels, by the method of ``ir-instances-1``: each instance's
bound is the tile's worst drop plus the top's worst drop at that instance's
feed points, at 1.25 times virus power (list pattern 2) against the 3% limit.
The maps are ``build/ir/u_tile_K_RAIL.png``, and the worst one is committed as
``doc/images/ir_worst_instance.png``. Every instance passes, and no strap or
via was added. That picture was later redrawn with a title and a colour scale
from the same figures (``ir-images-1``).


========  ====  =========  ======  =======================  ================  ===============================
Instance  Rail  Map worst  Bound   Place in the tile (um)   Unit (um)         Busiest cell nearby
========  ====  =========  ======  =======================  ================  ===============================
u_tile_0  VDD   0.642%     0.765%  43.47, 42.39             48.51, 126.09     ``_15229_``
u_tile_1  VDD   0.458%     0.577%  42.96, 2.97              132.96, 86.67     ``u_store.port_data_q[178]$_DFF_P_``
u_tile_2  VDD   0.452%     0.583%  28.78, 5.67              203.60, 89.37     ``clkbuf_0__02308_``
u_tile_3  VDD   0.617%     0.712%  31.86, 30.51             291.64, 114.21    ``rebuffer617``
u_tile_4  VDD   0.704%     0.821%  36.45, 23.49             41.49, 25.65      ``_15599_``
u_tile_5  VDD   0.482%     0.601%  42.96, 2.97              132.96, 46.17     ``u_store.port_data_q[178]$_DFF_P_``
u_tile_6  VDD   0.480%     0.602%  28.78, 5.67              203.60, 43.47     ``clkbuf_0__02308_``
u_tile_7  VDD   0.672%     0.762%  36.45, 23.49             296.23, 25.65     ``_15599_``
u_tile_0  VSS   0.887%     1.341%  1.32, 1.62               6.36, 85.32       ``hold2282``
u_tile_1  VSS   0.905%     1.328%  1.32, 1.62               91.32, 85.32      ``hold2282``
u_tile_2  VSS   0.905%     1.337%  1.32, 1.62               176.14, 85.32     ``hold2282``
u_tile_3  VSS   0.874%     1.271%  1.32, 1.62               261.10, 85.32     ``hold2282``
u_tile_4  VSS   0.970%     1.432%  1.32, 1.62               6.36, 47.52       ``hold2282``
u_tile_5  VSS   0.944%     1.416%  1.32, 1.62               91.32, 47.52      ``hold2282``
u_tile_6  VSS   0.949%     1.422%  1.32, 1.62               176.14, 47.52     ``hold2282``
u_tile_7  VSS   0.924%     1.344%  1.32, 1.62               261.10, 47.52     ``hold2282``
========  ====  =========  ======  =======================  ================  ===============================

Hot spots and their causes:

* VSS, every instance (worst ``u_tile_4``, 1.432%): the first rows at the
  tile's left end, among input, slew and hold buffers (``hold2282``). The spot
  lies 3.2 um outside the last VSS M5 strap, fed only along the M1 and M2
  rails, and 3.8 um below the lowest VSS M6 strap. The top adds 2.1 to 2.8 mV
  at the instance's feeds.
* VDD, ``u_tile_0``, ``u_tile_3``, ``u_tile_4`` and ``u_tile_7``: mostly the
  top's drop at feeds 17 to 24 um from the nearest VDD bump, at logic in the
  staging and frontier areas and at small clock buffer clusters.
* VDD, ``u_tile_1``, ``u_tile_2``, ``u_tile_5`` and ``u_tile_6``: the store
  port's registers and a cluster of five clock buffers of the store port's
  gated tree (``clkbuf_0__02308_``).

The earlier virus pattern, which toggles the load ports more, gave 1.598% at
the worst instance by the old per-tile sum (``signoff-clean-1``), and 1.57% by
this bound (``ir-instances-1``).
