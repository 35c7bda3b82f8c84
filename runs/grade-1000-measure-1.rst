grade-1000-measure-1: release 3.0 at 1.0 ns, and a plain 1.0 ns build of its RTL
================================================================================

Before any RTL change for the 1 GHz grade, two things were timed at 1.0 ns
at SS with sign-off's constraints (``SDC_SCAN_FREE=0 SDC_PORT_DRIVERS=1``,
``VIX_GRADE=1000``), the tile's inputs charged as sign-off charges them, and
the layout tool's timer set as sign-off's (``set_joint_inputs 0``): release
3.0's routed layouts as they stand, and both levels of release 3.0's RTL
laid out anew by the head's flow at 1.0 ns. Each level was timed alone
(the top with the tile's SS view) and the unit flat, in both modes. In
``shift`` no path failed on release 3.0's layouts, and none was under +40 ps
on the plain build.

Release 3.0's layouts at 1.0 ns
-------------------------------

The tile's port budgets were still the 900 MHz grade's; the tile's charges
were release 3.0's measured ones (``build/slews/tile_slew_charges_900.tcl``
of ``release3-signoff-1``). Worst slack by class, ``func``:

==============================================================  ==========  ==========
Class (start to end)                                            Tile alone  Flat, each
                                                                (ps)        tile (ps)
==============================================================  ==========  ==========
``u_store.lane_count_q`` to ``lane_count`` (budget 840 ps)      -68.3       --
``load_a_valid`` to ``u_staging_a.ready_q`` (credit loop)       -65.3       --
``u_staging_*.read_q`` to ``u_staging_*.read_q`` (step loop)    -54.8       -54.8
scan ports in ``func`` (budgets 830 ps)                         -49.0       --
``load_b_valid`` to ``u_staging_b.ready_q``                     -38.9       --
``u_control.done_q`` to ``lane_done``                           -37.6       --
``u_staging_*.read_q`` to ``u_frontier.step_count_*``           -36.8       -36.8
``u_reset_sync.stage_q`` to ``load_a_ready``                    -35.5       -5.7 (top)
``u_frontier.step_hit`` to ``u_store.port_data_q``              -35.2       -35.2
``u_staging_b.remaining_q`` loop                                -23.0       -23.0
``load_*_valid`` to the staging clock gates                     -17.5       --
``u_count_collector.pair_sum_q`` to ``quad_sum_q`` (top)        --          -8.4
==============================================================  ==========  ==========

The top alone had three ends under 0: the count collector's sum at -8.4
ps, ``u_tile_1/load_a_ready`` to its port at -4.1 ps and ``load_a_valid[6]``
into ``u_tile_6`` at -0.6 ps. On the top, the lane status reached the lane
port registers with 729 ps to spare behind the tile's 160 ps, and the
scan ports with 174 to 231 ps, so those budgets were split again
(``tile-budgets-1000-1``).

Release 3.0's RTL laid out at 1.0 ns
------------------------------------

The head's flow at 1.0 ns with the grade's budgets (``tile-budgets-1000-1``
and 280 ps a side for the scan hops) and the grade's slew allowance, on
release 3.0's RTL unchanged:

=========================================  ==============================
Figure                                     Result
=========================================  ==============================
Tile synthesis                             11,236 cells, 1,737.6 um2, SLVT 8.2%
Sized scan netlist, check                  1,905.8 um2, 1.12 times within
                                           63% of the core: 8.3 um2 left
Tile area by stage                         placed 2,063, after the tree
                                           2,132, global route 2,144 um2
Tile's spare check at global route         FAIL: 63.03% with spares (limit 63.0%)
Tile repair after the tree                 setup: 25 ends, 822 cells up,
                                           947 to another Vt, +0.9% area;
                                           hold: 318 buffers, +1.1% area
Tile alone, worst by class (SS, ``func``)  ``load_b_data`` to the staging
                                           entries +19.4, ``u_store``
                                           to ``scan_out`` +22.0,
                                           ``load_a_data`` +28.3, step
                                           loop +36.7; ``shift``: none
                                           under +40
Top alone, global route and final          +43.7 ps setup, +10.5 ps hold
                                           (layout's view); no end under
                                           +40 ps in sign-off's setup
Flat                                       +36.7 ps (step loop, each tile)
Top's cells                                23,110 at the final layout
=========================================  ==============================

At 900 MHz the same stages took 2,059, 2,105 and 2,118 um2: the tree's
repair spends 23 um2 more at 1.0 ns, and hold buffers after the tree rose
from 234 to 318. The grade's timing therefore comes within reach of the
layout on release 3.0's RTL, and the tile's area is what misses. The tile
was built with the spare checks passed over (``make -o``) so that the top
could be timed; no layout of this run is a candidate.

What it decided
---------------

* The classes to shorten in RTL are those that cost the tile's repair area
  at 1.0 ns, hardest first: the staging credit loop and the step loop
  through the read pointer, the step results into the store buffer, and
  the remaining count.
* The tile's hold margins are derived by path class before any other
  change of its repair (finding 37).
* The top closes on the layout alone here; its count collector is changed
  only if a top built with the new tile shows it short.
