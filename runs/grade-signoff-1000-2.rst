grade-signoff-1000-2: the tile's hold repair by class, and the ready outputs' budget
====================================================================================

With the tile's hold repair by class (``tile-hold-1``) merged, both levels
were laid out again at commit e663580 and both base digests renewed
(6d56c55). ``make signoff SIGNOFF_FLAGS=--record`` stopped before the
sign-off runs, on the new top's delays into and out of the tile pins:

.. code-block:: text

   PASS tile pin arrivals: load_valid top 44.7 ps, needs 564.1 of the tile's 585 ps (u_tile_5/load_b_valid)
   PASS tile pin arrivals: load_data  top 118.0 ps, needs 637.4 of the tile's 680 ps (u_tile_0/load_a_data[115])
   PASS tile pin arrivals: store_in   top 45.7 ps, needs 565.1 of the tile's 595 ps (u_tile_4/store_ready)
   FAIL tile pin arrivals: load_out   top 60.7 ps, needs 580.2 of the tile's 580 ps (u_tile_5/load_b_ready to load_b_ready[5])
   PASS tile pin arrivals: store_out  top 105.5 ps, needs 574.9 of the tile's 585 ps (u_tile_1/store_data[59] to store_data[315])

The ready outputs took 60.7 ps of the top, 5.2 ps more than on release
3.0's top, from which the 580 ps budget was derived. The tile kept +153.8
ps of setup on them in ``grade-signoff-1000-1``, so the budget moved, not
the top. At 590 ps synthesis took its effort 2 build, 1,761.7 um2 against
1,739.1 (SLVT 16.9%), and the tile failed the spare check after the tree at
63.45%; at 585 ps it took the effort 3 build at 1,741.2 um2. With 585 ps
(commit 54ea3f7) the routed top passes every group: load valid 583.6 of
585 ps, load data 671.8 of 680, ``store_ready`` 567.4 of 595, ready outputs
580.7 of 585 and store outputs 575.0 of 585.
