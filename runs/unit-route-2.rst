unit-route-2: rows in the side margins and a buffer on every input
==================================================================

The first whole sign-off of the top (``unit-signoff-1``) failed its placement
check, because OpenROAD's ``check_placement`` stops on rows that do not cover
every row height, and its port buffer check on ``reg_rst_n``.

The floorplan now adds a row at every row height that the tapcell halo left
empty, in both side margins, from the die edge to one site short of the tiles,
each with a tap at the die edge and a hard placement blockage over the rest,
which the fill step removes so that fill covers every row. A new M5 VDD and
VSS pair in the left margin runs the full height and joins the spine's and the
strips' M6. The floorplan stops if any row height has no row. After
``buffer_ports``, every input but the clocks that still meets logic gets its
own buffer. That was ``reg_rst_n``, which meets the bypass gate, and
``test_mode``, which is under case analysis. Global placement stops if any
port is still bare. Both new checks were seen to fail on a copy without the
change.

===================================  ===============  ===============
Figure                               unit-route-1     unit-route-2
===================================  ===============  ===============
Flow setup / hold (ps)               +71.0 / +4.8     +80.9 / +7.0
Sign-off setup, func SS (ps)         +79.3            +87.7
Sign-off hold, FF (ps)               +7.6             +5.2
Cells, final (buffers)               20,715 (6,461)   21,086 (7,260)
Cell area (um2), SLVT                2,888, 8.8%      2,977, 10.8%
Rows                                 148              836
Taps                                 1,297            1,985
===================================  ===============  ===============

``--only placement,grid,electrical,routing,slack`` then passed every item. The
hold margin fell by 2.4 ps with about 800 more buffers from the routing
repair, which was not looked into further.
