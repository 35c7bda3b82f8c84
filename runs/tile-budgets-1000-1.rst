tile-budgets-1000-1: the tile's port budgets and slew allowance at 1.0 ns
===========================================================================

The tile's port budgets count from its mean clock arrival and are absolute,
so they are derived again from the top that the tile will sit in. Release
3.0's routed top (``release3-signoff-1``, layout I of ``unit-repair-1``) was
measured at SS on its own extraction (``build/slews/vix_unit_SS.spef``)
with ``scripts/tile_pin_arrivals.tcl``:

.. code-block:: text

   make check-tile-pin-arrivals -o build/slews/vix_unit_SS.spef

For each group it takes the latest arrival at a tile pin less the earliest
arrival at the unit's pins of the group (inputs), or the latest arrival at
a unit pin less the arrival at the tile pin that drives it (outputs). The
derate term is 5% early and late on the latest rising clock edge at a
tile's clock pin, 197.3 ps, so 19.7 ps.

=======================  ===========  ===========  ==========  ===========  ==========
Group                    Unit budget  Top's delay  Needed      Tile budget  900 MHz
                                                               (rounded)    budget
=======================  ===========  ===========  ==========  ===========  ==========
``load_*_valid`` in      500          61.7         581.5       585          630
``load_*_data*`` in      500          155.9        675.7       680          630
``store_ready`` in       500          71.8         591.5       595          585
``load_*_ready`` out     500          55.5         575.2       580          580
``store_*`` out          450          112.3        582.0       585          570
=======================  ===========  ===========  ==========  ===========  ==========

The data inputs carry the top's hold buffers, which the valid inputs do
not, so the two take budgets of their own: the credit loop gains 45 ps,
and the data inputs, which go straight into the staging entries, give up
50. The check fails on the load valid budget lowered to 500 ps (``make
check-tile-pin-arrivals-selftest``: "FAIL tile pin arrivals: load_valid
top 61.7 ps, needs 581.5 of the tile's 500 ps").

Split budgets
-------------

* Lane status: on release 3.0's top at 1.0 ns the lane status reached the
  lane port registers with 729 ps of slack behind the tile's 160 ps, so the
  tile gets 400 ps and the top 600 (``grade_tile_lane_output`` 600).
* Scan ports in ``func``: 280 ps a side, as at 900 MHz, and 440 ps for the
  hop (720 ps budgets). With 250 ps a side the plain 1.0 ns tile kept 8.6
  ps on ``scan_out`` (``grade-1000-measure-1``).
* ``rst_n``: the top's buffers and wires take 398 ps to the farthest tile
  pin, so the tile bounds it to 600 ps in ``func``; ``shift`` keeps 9,600.
* The segment bus keeps 300 ps (the top's registers reach the pins 220 ps
  after the mean arrival).

Slew allowance
--------------

Release 3.0's tile paid these charges for release 3.0's routed slews
(``build/slews/tile_slew_charges_900.tcl`` of ``release3-signoff-1``); the
allowance is each plus 2 ps, rounded up to 5 ps
(``constraints/tile_slew_allowance_1000.tcl``):

================  =======  ==========  =========================
Group             Charge   Allowance   Slew assumed, rise, fall
================  =======  ==========  =========================
``load_a_valid``  25       30          165, 130 (``load_a_*``)
``load_a_data*``  40       45          165, 130 (``load_a_*``)
``load_b_valid``  26       30          180, 145 (``load_b_*``)
``load_b_data*``  52       55          180, 145 (``load_b_*``)
``store_ready``   10       15          40, 40
``seg_*``         22       25          80, 65
``rst_n``         14       20          80, 60
``scan_in*``      21       25          120, 95
================  =======  ==========  =========================

The slews assumed are release 3.0's extracted figures rounded up to 5 ps
(``constraints/tile_input_slews_1000.tsv``), and the same top's figures on
global route's estimate (``constraints/tile_input_slews_1000_grt.tsv``:
load groups 160/120 and 160/125 ps, ``store_ready`` 40/30, ``seg_*`` 85/75,
``rst_n`` 85/65, ``scan_en`` 115/100, ``scan_in*`` 120/95, ``test_mode``
95/75). The new top's repair limits the nets into tile pins to the global
route figures less 5 ps, and ``check-tile-pin-slews-grt`` and
``check-tile-pin-slews-routed`` hold the top to each table, where release
3.0 held it to release 2.1's looser figures (195.5, 199.6 and 116.6 ps on
the load and ``scan_en`` groups).
