crossing-drivers-1: the load data crossings driven by their port buffers alone
==============================================================================

The head's unit (``mend-signoff-2``) drew 45.821 mW under the virus, 0.228
mW over release 5.0's 45.593 mW. Its tiles are unchanged here (4.7268 mW
each); this run lays out the top again with the load data crossings driven
by their port buffers alone (``flow/unit/drivers.tcl``, commit 066fd2c) and
measures it with sign-off's power check alone, in a clone of the head with
a build folder of its own:

.. code-block:: text

   make unit
   signoff run signoff/vix_unit_narrow_1000.toml --only power -j 4 --out build/so-power-unit-x1

The split by crossing group and kind of cell is ``scripts/power_account.py
unit`` on that run and on the head's sign-off run, with the crossings read
at TT by ``scripts/power_crossings.tcl`` (``make power-account``).

The cause
---------

On the head's top the repair had put a BUFx12f (RVT or SLVT) in the strip
beside the port buffer on 251 of the 2,048 load data crossings (95 of load
A, 156 of load B), to meet the tile pin slew tables. The port buffer, a
BUFx4f, then drove a short wire into the BUFx12f's 2.4 fF input, and the
BUFx12f drove the 63 um crossing. Under the virus those 251 buffers drew
0.260 mW of internal power, 1.04 uW each against 0.45 uW for a port buffer.

The change
----------

Each load data crossing stays one net from its port buffer to the tile pin.
At global placement, before the first repair, the net is held
(``dbNet`` do-not-touch), and the port buffer takes the smallest cell of
the LVT ladder BUFx4f, BUFx6f, BUFx8, BUFx10, BUFx12f, BUFx16f whose rise
and fall slews at the tile pin stay within the global route table
(``constraints/tile_input_slews_narrow_1000_grt.tsv``) less 15 ps, the
estimate's spread between layouts (finding 47). On the global routes the
sizes are checked again and only grow, since hold was repaired at the
placed sizes. The wide outline leaves ``UNIT_LOAD_DRIVERS`` empty and runs
none of it.

========================  ================================  ======================================
Stage                     Sizes                             Over the table less 15 ps
========================  ================================  ======================================
Global placement          2,048 BUFx4f                      none, on placement's estimate
Global route              2,022 BUFx4f, 18 BUFx6f, 1        ``load_b_data[10]`` by 7.9 ps and
                          BUFx8, 2 BUFx10, 2 BUFx12f, 3     ``load_b_data[132]`` by 1.4 ps at
                          BUFx16f                           BUFx16f, within the table itself
========================  ================================  ======================================

The two crossings over the margin are set by their wire: the largest
driver does not bring them lower. The 26 larger port buffers, three of load
A and 23 of load B, by pin: BUFx6f on ``load_a_data[232]``, ``[487]``,
``[762]`` and ``load_b_data[51]``, ``[53]``, ``[54]``, ``[267]``, ``[278]``,
``[292]``, ``[400]``, ``[422]``, ``[536]``, ``[543]``, ``[552]``, ``[653]``,
``[801]``, ``[913]``, ``[922]``; BUFx8 on ``load_b_data[908]``; BUFx10 on
``load_b_data[23]`` and ``[269]``; BUFx12f on ``load_b_data[13]`` and
``[56]``; BUFx16f on ``load_b_data[10]``, ``[132]`` and ``[154]``.

The figures
-----------

The top's own virus power, by sign-off's power check at TT:

=====================================  ===========  ===========
Figure                                 Head         This run
=====================================  ===========  ===========
Load A data crossings                  2.143 mW     2.043 mW
Load B data crossings                  2.285 mW     2.090 mW
Repair buffers on them                 251          0
Their repair buffers' internal power   0.260 mW     --
Port buffers' internal power           0.919 mW     0.933 mW
Crossing cells, all groups             5.078 mW     4.778 mW
Top's own cells                        8.007 mW     7.707 mW
Unit (top's own plus 8 tiles of        45.821 mW    45.521 mW
4.7268 mW)
=====================================  ===========  ===========

The wires of the load data crossings hold 14,048 and 14,244 fF (13,985 and
14,399 fF on the head), so the saving is the repair buffers' internal power
and their input pins, less what the 26 larger port buffers draw.

The project's checks of the new top, run in that clone:

.. code-block:: text

   PASS tile pin slews: every group within constraints/tile_input_slews_narrow_1000_grt.tsv
   tile pin slews: load_a_*     worst  140.0 ps (rise), reference 160 ps, -20.0 ps; rise 140.0 (160), fall 128.8 (145)
   tile pin slews: load_b_*     worst  111.8 ps (rise), reference 130 ps, -18.2 ps; rise 111.8 (130), fall 104.7 (120)
   PASS tile pin slews: every group within constraints/tile_input_slews_narrow_1000.tsv
   tile pin slews: load_a_*     worst  130.7 ps (rise), reference 150 ps, -19.3 ps; rise 130.7 (150), fall 117.1 (130)
   tile pin slews: load_b_*     worst  130.1 ps (rise), reference 140 ps, -9.9 ps; rise 130.1 (140), fall 118.1 (120)
   PASS tile pin arrivals: load_data  top 75.4 ps, needs 595.1 of the tile's 670 ps (u_tile_1/load_a_data[111])
   PASS tile pin arrivals: store_in   top 76.7 ps, needs 596.5 of the tile's 615 ps (u_tile_7/store_ready)
   PASS tile pin arrivals: store_out  top 114.5 ps, needs 584.3 of the tile's 600 ps (u_tile_1/store_data[83] to store_data[339])

The load data arrive 39.1 ps earlier at the tile pins than on the head's top
(114.5 ps). The extracted load B fall slew keeps 1.9 ps under its table
(110.1 ps on the head): the global route estimate read 104.7 ps there, 13.4
ps under the extraction, inside the 15 ps margin. Flat timing after the
final stage: setup +37.4 ps at SS, hold +5.9 ps at FF (the tiles' scan
hops, as on the head).

Not run in this clone: the whole sign-off, the hold class floors and the
checks after sign-off; ``drivers-signoff-1`` runs them on the same layout
in the head's build folder.
