eco2-handoff-1: release 2.2's hand-off, built from the trial change
===================================================================

The design review's finding 32 found that the metal stages write the changed
top's layout while the hand-off views came from release 2.1's top. Release
2.1's netlist would fail LVS against the changed stream, and its Liberty views
would hide the new paths. ``eco/eco2_handoff.mk`` now builds the changed top's
own views and checks, compares its stream with release 2.1's layer by layer,
and writes release 2.2's spare and layer tables and the spare pictures.

ECO 2's own layout did not exist yet, so the changed top was the trial change
of release 2.1 from ``metal-trial-2`` (``spare_c00_buf_0`` in series on
``net2263``), copied into ``build/eco2/metal/vix_unit``. Release 2.1's layouts
and views were copied from the integration build, and both levels' final
layouts and the changed top match the committed base digests
(``scripts/base_digest.py compare``). No layout was rebuilt. Before the first
run, the 27 stage stamps that make would check were written again beside the
old ones and all matched, and a dry run with them held listed only the hand-
off steps. Make wrote ``build/vix_unit/bumps.tsv`` and release 2.1's hand-off
netlists again, since their inputs were newer in this build and checkout, and
both came out byte for byte as before. The last run, from empty hand-off
folders at four threads, took 69 s:

.. code-block:: text

   make THREADS=4 eco2-handoff check-spares-selftest
   make THREADS=4 eco2-tables eco2-image

Views and their checks
----------------------

The read-back of the changed top's views passed, and its figures equal
release 2.1's except for one driver fewer without parasitics, the spare
buffer's output that now drives a net:

.. code-block:: text

   check views: layout has 4491 signal ports, 417067 cells, 390543 of them fill and taps
   check views: func mode, 2 clocks, 774 drivers without parasitics, setup 41.9 ps, hold 28.6 ps worst at the libraries' corner
   PASS views of vix_unit
   netlist_changes: 26524 instances in the base, 26524 in the changed netlist, 3 nets differ
   netlist_changes: the nets that differ are exactly the change's 3
   PASS vix_unit: 4505 items, outline and every pin the same

The nets that differ from release 2.1's netlists (``metal_trial_0``,
``net2263``, ``spare_c00_tie``) are the change's list, in the logic netlist
and in the physical one. Given release 2.1's own netlists as the changed ones,
the comparison failed as it should, on the 3 nets that kept their
connections. The abstract's pins equal release 1.0's.

Layers
------

Seven layers differ, all of them metal or via, so the trial change would
need the M1 to M4 and V1 to V3 masks. The counts are shapes and via
instances found in one stream only:

=========  ======  =========
Layer      Shapes  Instances
=========  ======  =========
M1         0       15
V1         0       15
M2         23      25
V2         0       10
M3         7       12
V3         0       2
M4         1       2
=========  ======  =========

With ``spare_c00_nand2_0`` moved by one site in a copy of the changed stream,
the comparison failed on 13 base layers, each for that instance alone:

.. code-block:: text

   FAIL base layer Gate drawing (7/0): 0 shapes and 2 instances differ, such as NAND2x1_ASAP7_75t_R at (0.108, 52.380) r0 in vix_unit only in release 2.1; ...
   compare_gds_layers: FAIL, 13 base layers differ (Active BOUNDARY GCut Gate LIG LISD Nselect P_SUB Pselect SDT V0 fin well), 22 layers in all

Spares
------

The spare check of the changed top passed every check of release 2.1's final
layout, the comparison with release 2.1's spare table included, and counted 1
spare used (``spare_c00_buf_0`` by ``A`` and ``Y``) and 927 free. The reach of
the whole clusters stays 9.10 um over the control region and 17.74 um over
the spine. What the free spares leave over the control region (x 0 to 165
um), from ``build/eco2/handoff/free_reach.tsv``, against the same measurement
on release 2.1's top:

==================================  ===========  =============
Spares                              Release 2.1  Trial change
==================================  ===========  =============
Clusters without a used spare       9.10 um      13.15 um (c04)
Free buffer                         9.10 um      13.15 um (c04)
Free gates of every other kind      9.10 um      9.10 um
Free ``clk`` flop                   27.14 um     27.14 um
Free ``reg_clk`` flop               48.95 um     48.95 um
==================================  ===========  =============

The flops' reach was already past the 10 um bound at release 2.1, because only
12 of the 42 clusters over the control region hold ``reg_clk`` flops. The spare
check's self-test passed with its two new cases: a spare moved onto
``scan_en`` failed ``clusters whole`` without ``--changed``, and the same spare
moved by one site failed the rows and the reference with it.

Not checked
-----------

The tables, the layer list and the pictures describe the trial change, not
ECO 2, and must be made again from ECO 2's layout. The changed top's views
were not run through LVS or timed against the new paths here, and the tile's
views are release 2.1's, as the plan keeps them. The layer comparison is exact
per cell, so a stream that draws the same geometry with other shapes would
count as differing, and the netlist comparison goes by net name, so a renamed
net would too. Both err towards a failure.
