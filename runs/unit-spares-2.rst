unit-spares-2: the top at 20 ps of hold margin on release 2.1's tile
====================================================================

This run laid out the top of ``unit-spares-1`` again against the tile of
release 2.1, with its spare clusters, and still with 20 ps of hold margin at
global route and 18 ps after the tree. Flat timing then missed hold at FF by
1.9 ps on the top's ``scan_in`` and probe input paths, and commit 1d6e06d
raised the margins to 30 and 28 ps. The run kept no log and had no record, so
this record was written afterwards from that commit's message and from a rerun
of the same settings on release 2.1's placed top and clock tree, made for
``unit-hold-margin-1``:

.. code-block:: text

   make THREADS=4 UNIT_CTS_HOLD_MARGIN=18 UNIT_GRT_HOLD_MARGIN=20 final-unit flat-unit

Every figure below is the rerun's. It gave the same miss as the commit
message, on the same paths.

.. code-block:: text

   global_route: 24048 cells, 7684 of them buffers, 3240.8 um2, SLVT 7.7%
   global_route: setup 34.4 ps worst, 0.0 ps total, hold 20.0 ps worst, 0.0 ps total
   final: 24048 cells, 7684 of them buffers, 3240.8 um2, SLVT 7.7%
   final: setup 74.5 ps worst, 0.0 ps total, hold 13.3 ps worst, 0.0 ps total
   FAIL hold: -1.9 ps worst in func mode at FF
   FAIL hold: -1.9 ps worst in shift mode at FF

The flat miss is ``scan_in[32]`` into ``g_lane[4].u_lane_port.seg_data_q[7]``
(-1.9 ps), and the probe inputs keep +0.6 ps
(``probe_rsp_data[20]`` into ``u_probe_arbiter.response_data_q[20]``). Every
other flat view, mode and corner passed, with +55.3 ps of setup at SS and
+7.5 ps of hold at FF inside each tile. The same layout timed with the tile's
Liberty view in place of its netlist keeps +8.0 ps at FF, and sign-off's
timing of the top alone (``signoff run signoff/vix_unit_900.toml --only
slack``) passed with +89.3 ps of setup and +7.4 ps of hold on the same
``scan_in[32]`` path. ``unit-hold-margin-1`` traces the 9 ps between the
top's own timing and flat timing to the register that the port budgets count
from.

Not checked here: the rest of sign-off, the scan flush and the four-state runs
on this layout. Whether the lost run used exactly the tile of
``grade-signoff-3`` cannot be shown, since its tile was not kept.
