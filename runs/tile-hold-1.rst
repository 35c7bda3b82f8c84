tile-hold-1: the tile's hold by path class at 1.0 ns, and threshold swaps that keep hold
=========================================================================================

The head of ``grade-1000-tile-1`` (commit 650d710) took the tile to 62.95%
of its core at global route, 1.7 um2 under the spare check's 63.0%, and 489
of its cells were hold buffers. This run measured the tile's hold by path
class, as ``hold-classes-1`` did for the top, set the tile's repair margins
from the classes, and held the setup repair's threshold swaps to hold.

Every layout was built from the same synthesis and placement with 3
threads, through the final layout, the top on that tile, a sign-off run of
the tile's slack alone and ``make hold-classes-tile``. The build folders are
``build/hold_classes_tile/A`` to ``H``, each with its stage logs, class
tables and sign-off run.

Layouts
-------

Hold buffers are counted after each step of the repair stages, which print
them on their ``cts:`` and ``global_route:`` lines. Utilization is the spare
check's, at the legalized end of each stage. Setup and hold are the sign-off
run's worst at SS and FF.

.. list-table::
   :header-rows: 1

   * - Layout
     - Settings
     - Hold buffers after the tree (setup step, in all)
     - Hold buffers at global route (setup step, in all)
     - Utilization, tree and global route
     - Setup, hold (ps)
     - Class floors
   * - A
     - the head: 8 and 6 ps, every end padded
     - 9, 283
     - 48, 489
     - 62.41%, 62.95%
     - +41.6, +5.5
     - kept
   * - B
     - 6.8 and 6.8 ps, only ends under the margin padded, extras from A
     - 19, 197
     - 46, 264
     - 61.98%, 62.18%
     - +42.4, +5.2
     - kept
   * - C
     - B with 4.8 ps after the tree, output extras added
     - 19, 149
     - 44, 304
     - 61.87%, 62.43%
     - +30.2, +4.6
     - load data inputs 4.6 ps
   * - D
     - C with 6.8 ps after the tree
     - 19, 197
     - 46, 263
     - 61.98%, 62.19%
     - +50.3, +4.8
     - load data inputs 4.8 ps
   * - E
     - D with extras from A to D
     - 27, 213
     - 70, 318
     - 62.04%, 62.42%
     - +34.8, +3.9
     - load data inputs 3.8 ps
   * - F
     - E with extras from A to E and the 0.6 ps read-back loss (commit 40c9e9d)
     - 10, 233
     - 0, 320
     - 62.10%, 62.29%
     - +32.3, +6.2
     - kept
   * - G
     - F with the threshold check
     - 10, 233
     - 0, 310
     - 62.10%, 62.26%
     - +40.4, +3.7
     - load data inputs 3.7 ps
   * - H
     - G with extras from A to G (commit ab268f5)
     - 7, 300
     - 22, 341
     - 62.24%, 62.51%
     - +32.6, +6.6
     - kept

A 7.8 ps margin after the tree, with 6.8 ps at global route and E's
extras, took 242 and 354 hold buffers and 62.56% at global route, so the
tree takes global route's margin. The spare check passes at every stage of
H without ``make -o``.

Classes
-------

Worst hold slack at FF in ps, the worse of the two modes in the own view
and of the eight tile instances in the flat view. The sign-off column is
the sign-off run's own figure for the class.

========================  =====  =====  =====  ========  =====  =====  =====  ========
Class                     A      A      A      A         H      H      H      H
                          stage  own    flat   sign-off  stage  own    flat   sign-off
========================  =====  =====  =====  ========  =====  =====  =====  ========
load valid inputs         23.1   25.1   33.1   25.0      27.1   28.6   31.2   28.6
load data inputs          8.3    5.6    15.3   5.5       11.2   8.9    20.3   8.9
``store_ready`` inputs    15.7   17.0   28.4   16.9      11.2   13.1   21.7   13.2
segment inputs            15.8   12.8   57.8   12.8      10.5   13.2   58.6   13.2
``scan_in`` to SI         15.7   10.4   42.0   10.4      17.5   17.2   40.6   17.2
``scan_en`` to SE         22.0   --     --     --        27.2   --     --     --
load ready outputs        67.8   68.0   61.6   77.3      78.7   75.0   72.7   87.1
store outputs             31.8   30.6   26.9   43.3      36.1   32.8   34.2   44.8
lane outputs              60.7   60.7   25.4   70.1      59.1   56.2   19.2   68.3
``scan_out``              46.0   46.6   67.2   55.9      47.1   43.9   69.3   56.0
clock gate enables        109.9  106.6  107.5  107.2     110.2  107.1  108.5  107.1
registers to registers    23.3   24.3   24.4   24.2      25.3   27.7   24.4   27.7
scan hops                 9.5    7.7    7.7    7.7       6.8    6.6    6.8    6.6
========================  =====  =====  =====  ========  =====  =====  =====  ========

In the stage and own views the worst path of every hold end falls in a
class (7,302 ends in the stage view, 4,962 in each mode of the own view).
Of H's 341 hold buffers, classed by the worst path through each at FF on
the global route checkpoint, 240 sit on the load data inputs, 53 on the
segment inputs, 29 on scan hops, 18 on the scan inputs and one on
``store_ready``.

The own view reads up to 0.5 ps above the sign-off run on the load data
inputs (D: +5.3 against +4.8 ps at ``load_b_data[61]``), so the floor check
and the margins take the lower of the two. The global route checkpoint
read back times the load data inputs up to 0.6 ps under the repair's
target (E: 7.5 ps at a target of 8.1 ps), and the extras carry that too.

The load data inputs' change from the stage to the own view ran from 2.1
to 5.6 ps over the seven layouts, and set the floor check's failures on C,
D, E and G. On E the changes of single ends within 5 ps of the class's
worst at the stage reached 4.3 ps. A class's worst slack moves between
ends from layout to layout, so each new layout can raise the margin, and
the floor check on the final layout is what holds it.

Threshold swaps
---------------

The layout tool's setup repair swaps thresholds both ways. After the tree
in F it resized 6,305 cells, 4,431 of them by threshold, and 377 of those
went faster; the rest went slower, which lengthens hold paths. Its only
controls are for every cell at once: ``-skip_vt_swap`` and ``set_opt_config
-keep_sizing_vt``. A cell can be held out with ``set_dont_touch``, which
also stops its sizing.

All runs below take F's settings and stop at global route
(``build/hold_classes_tile/alt_*`` and ``G``).

.. list-table::
   :header-rows: 1

   * - Threshold swaps
     - Hold buffers after the tree (setup step, in all)
     - Hold buffers at global route (setup step, in all)
     - Utilization, tree and global route
     - Setup at global route (ps, layout's view)
   * - the repair's own (F)
     - 10, 233
     - 0, 320
     - 62.10%, 62.29%
     - +9.2
   * - setup repaired with ``-skip_vt_swap``, then swaps of our own on
       the paths under the setup margin where hold covers them
     - 11, 276
     - 0, 382
     - 63.19%, 63.42%
     - +0.1
   * - the same, with our swaps ahead of the repair as well
     - 11, 276
     - 0, 382
     - 63.19%, 63.42%
     - +0.1
   * - the repair's own, with every cell whose hold cannot cover a swap
       to its fastest threshold under ``set_dont_touch`` (1,418 and 1,341
       cells)
     - 12, 273
     - 81, 404
     - 62.03%, 62.32%
     - +10.4
   * - the repair's own, each faster threshold checked and taken back
       where hold does not cover it (G)
     - 10, 233
     - 0, 310
     - 62.10%, 62.26%
     - +9.6

Our own swaps found nothing to do. Before the repair after the tree the 88
ends under the setup margin are input ports whose paths hold only the port
buffers, and after a repair without threshold swaps no end is under the
margin. That repair sized cells instead, for 1.0% of the core, and lost the
swaps to slower thresholds. The flow keeps the repair's own swaps and
checks each faster one (``flow/common/thresholds.tcl``): the cell's hold
slack at FF before the repair, through all of its outputs and so through a
flop's scan hop, less the delay that the swap removed, measured at its new
size with its former threshold, must keep the hold margin. In G 14 of 377
swaps after the tree went back, 51.3 ps of delay in all, and setup stayed at
+34.1 ps. In H 35 of 517 went back after the tree and 4 of 339 at global
route. ``make thresholds-selftest`` swaps the RVT flop with the least hold
through its scan hop and the one with the most to SLVT on H's global route
checkpoint; the check takes back the first (6.8 ps of hold, 12.6 ps
removed) and keeps the second.

What was not checked
--------------------

* Hold at SS and TT was not measured by class, and the tile's sign-off ran
  its slack group alone.
* H's flat view gives the lane outputs a change of 39.9 ps and a margin of
  44.9 ps, over the 40.9 ps that H's extras give them. Their stage slack is
  59 ps, so no buffer is at stake; ``flow/tile/hold_margins.tsv`` takes
  layouts A to G.
* The tops of these runs were built with a change to the top's scan order
  stage of this run's own, since the stage stopped on the tile of layout A.
  Commits 3b15d83 and eed170c make the same change and give H's top the
  same ``final.def``, which passes ``make check-final-unit``. The other tops
  were not checked so.
* The top's own hold classes and margins were not derived again.
