mend-hold-1: the mended tile misses a hold floor, and its load data margin
==========================================================================

The head's RTL (commit f78a57c, the frontier step with chained compares and
the job cycle count without a reset) was laid out at both levels with
release 5.0's flow and settings (layout A), and the tile's sign-off slack,
class table and floors were run on it. Release 5.0's layouts were built
again from the commit before (61a7092) in a second build folder; both
levels matched the committed base digests (59,825 and 398,089 instances),
so that rebuild is release 5.0's layout, and its class table was taken too.

The tile missed one class floor
-------------------------------

Layout A's tile passed sign-off's slack group at +35.1 ps of setup, but its
own hold was +3.3 ps, and ``make check-hold-floors-tile`` failed 2 of 36
class floors:

.. code-block:: text

   FAIL hold floors: load_data_inputs  own      3.3 ps, floor 5.0 ps (func, load_b_data[54] to u_staging_b.g_group[1].g_entry[1].value_q[22]$_DFF_P_/D)
   FAIL hold floors: load_data_inputs  signoff  3.3 ps, floor 5.0 ps (both modes of build/signoff/tile-slack)

The path is one input buffer (an HB1xp67 that the hold repair chose) into
the four staging entries of one bit. At global route it read 10.5 ps, so it
lost 7.2 ps on the way to sign-off's extraction:

=========================  ===============  ===================
Item on the path           Global route     Sign-off extraction
=========================  ===============  ===================
Load on the input buffer   6.8 fF           5.3 fF
Buffer delay               31.3 ps          26.6 ps
Wire to the flop           4.9 ps           4.1 ps
Slew at D, hold time       59.4 ps, -1.2    47.2 ps, +0.1
Hold slack at FF           10.5 ps          3.3 ps
=========================  ===============  ===================

Global route overestimated the wire that the buffer drives, and with a weak
driver and the slew-dependent hold time the error became 7 ps. The class's
change from the stage view to the own view was -0.7 ps on the layout from
which the narrow margins were derived, and +0.7 ps on release 5.0's layout,
so its margin had been left at its 5 ps floor.

The margins over two layouts
----------------------------

``make hold-margins-tile TILE_HOLD_MARGIN_NAMES="release_5.0 head_1"`` took
each class's largest change over release 5.0's layout and layout A. Only the
load data inputs now need more than their repair's target of 11.2 ps
(6.8 ps plus the extra of 4.4 ps):

=====================  ==============  ==============
Class                  Margin before   Margin after
=====================  ==============  ==============
load_valid_inputs      5.0 ps          7.4 ps
load_data_inputs       5.0 ps          11.3 ps
store_ready_inputs     5.0 ps          6.4 ps
segment_inputs         5.0 ps          7.6 ps
scan_in_to_registers   5.0 ps          6.4 ps
=====================  ==============  ==============

Layout A's global route checkpoint read the load data inputs 1.6 ps under
the repair's target, so the extra for ``in:*load_*`` went from 4.4 to
6.1 ps (11.3 ps plus 1.6 ps, less the repair's 6.8 ps) in
``flow/outline/narrow.mk``. The output classes' margins fell where the
first narrow layout no longer counts, and their extras stay as they were.

The second layout
-----------------

Layout B is the same RTL with the new extra, from the clock tree on:

=================================  ================  ================
Figure                             Layout A          Layout B
=================================  ================  ================
Hold buffers at global route       289               321
Utilization at global route        62.34%            62.63%
Tile own setup, sign-off           +35.1 ps          +33.4 ps
Tile own hold, sign-off            +3.3 ps (load     +5.8 ps (scan
                                   data)             hops)
Load data inputs, own view         3.3 ps            6.1 ps
Class floors kept                  34 of 36          36 of 36
Flat setup, SS, in every tile      +27.8 ps          +34.8 ps
Flat hold, FF, in every tile       +7.7 ps           +6.6 ps
=================================  ================  ================

The flat setup inside the tiles, +54.2 ps on release 5.0, is now set by the
step register into the store port's data (``u_frontier.step_hit[0]`` to
``u_store.port_data_q[20]``), a path that the mend does not touch; the
chained compares lie on the frontier loop, which keeps more. The top's
class table on layout B's sign-off slack run kept all 33 of its floors at
+70.9 ps of own setup and +10.5 ps of own hold. Layout B went on to the
whole sign-off (``mend-signoff-1``).
