hold-classes-1: the top's hold slack by path class, from global route to sign-off
===================================================================================

Release 3.0 gives the top's hold repair one margin for each path class
instead of one for all. A class's margin is its floor in the view that judges
it plus the change of its worst hold slack at FF from the repair stage
(global route) to that view. This run measured that change for 18 classes on
two layouts and derived the margins in ``flow/unit/hold_margins.tsv``.

The floors are +10 ps in flat timing and +5 ps in the top's own view. Port
classes are judged in both views, and the internal classes (registers to
registers, scan hops, tiles to and from the top) in the top's own view only.
The scan ports take the flat floor of the functional ports, since flat timing
judges them in the same way (it missed on ``scan_in[32]`` in
``unit-spares-2``).

Classes and views
-----------------

``flow/unit/hold_classes.tsv`` lists the classes by the kind of their start
and end, as ``scripts/hold_buffers.tcl`` names them. It holds the ten classes
of ``unit-hold-margin-1`` and eight more that the top also has: ``store_ready``
inputs, ``scan_in`` to the tiles, register port outputs, ``scan_out`` from
registers and from tiles, load ready outputs, registers to tiles and tiles to
tiles. In the stage and own views, the worst path of every hold end falls in
one of them (14,326 ends in the stage view, 11,047 and 11,041 in the own
view's two modes), and the script stops where one does not.

``make hold-classes-unit`` writes the worst slack of each class in three
views of one layout:

=====  ==========================  =====================  =========================================  ============
View   Layout                      Wires                  Constraints                                Modes
=====  ==========================  =====================  =========================================  ============
stage  ``8_global_route.odb``      estimated from the     the repair's (``CLASSES_STAGE_SDC``),      func
                                   routes kept in the     ``scan_en`` free, both corners, read
                                   checkpoint             before the wires as the stage reads them
own    ``final.odb``               sign-off run's         the unit's, as sign-off reads them         func, shift
                                   ``FF.spef``            (``SDC_SCAN_FREE=0 SDC_PORT_DRIVERS=1``)
flat   ``final.v`` and the tile's  ``final.spef`` of      the unit's                                 func, shift
       routed netlist              both levels
=====  ==========================  =====================  =========================================  ============

The flat view is written by ``scripts/flat_timing.tcl`` when
``FLAT_CLASSES_OUT`` is set, so it reads the same session as ``make
flat-unit``, whose outputs do not change. There the tiles' own registers
stand for the tiles, and the tiles-to-tiles class is left out because a
tile's own paths would fall in it. Every class that the list names for a view
must match a timed path, and ``make hold-classes-unit-selftest`` shows the
table stopping on a port pattern that matches nothing and on a class of
register port inputs to the tiles, which no path joins.

Layouts
-------

=============  ==================================================================
Layout         Repaired against
=============  ==================================================================
release 2.1    ``constraints/vix_unit.func.sdc`` at 30 ps (28 ps after the tree)
trial          ``vix_unit.func.unit_mean.sdc`` of ``unit-hold-margin-1`` at 20 ps
               (18 ps), whose ``clk`` ports count from the unit's mean arrival
=============  ==================================================================

The release's build folder was rebuilt while this run went on, so its
checkpoints were taken from elsewhere. The global route checkpoint is that of
the 30 ps rebuild of ``unit-hold-margin-1``, whose global route and final DEFs
equal the release's. ``final.odb`` is the release's own, copied with that
rebuild, and ``final.v`` and ``final.spef`` were written from it again as
``flow/unit/final.tcl`` writes them. The sign-off run's parasitics were copied
before the rebuild reached them. The trial's files come from its own folder,
and both layouts use release 2.1's tile. The commands were:

.. code-block:: text

   make hold-classes-unit CLASSES_UNIT_BUILD=build/release_2.1 CLASSES_SIGNOFF_RUN=build/release_2.1/signoff \
     CLASSES_TILE_BUILD=$F6/vix_tile CLASSES_OUT=build/hold_classes/release_2.1
   make hold-classes-unit CLASSES_UNIT_BUILD=$TRIAL CLASSES_SIGNOFF_RUN=$TRIAL/signoff \
     CLASSES_STAGE_SDC=$TRIAL/vix_unit.func.unit_mean.sdc CLASSES_TILE_BUILD=$F6/vix_tile CLASSES_OUT=build/hold_classes/trial
   make hold-margins-unit HOLD_MARGIN_LAYOUTS="release_2.1=build/hold_classes/release_2.1/classes.tsv=build/release_2.1/signoff \
     trial=build/hold_classes/trial/classes.tsv=$TRIAL/signoff"

Each layout took about 19 s with 4 threads. The flat view gives the figures of
``unit-hold-margin-1`` on both layouts (release 2.1: probe inputs +3.6 ps,
``scan_in`` +9.1 ps, load inputs +22.0 ps, store outputs +54.7 ps).

How far the views can be trusted
--------------------------------

The stage view reads a little below the stage's own report. Release 2.1's
global route ended at +30.0 ps, and its checkpoint read back gives +28.9 ps
(``u_tile_3/store_data[155]`` to ``store_data[923]``). The trial's ended at
+20.0 ps and reads +18.1 ps. The session estimates the wires from the routes
that the checkpoint keeps, not from those in memory at the end of the stage.
Every change below can therefore read up to 1.9 ps low.

The own view agrees with sign-off's own slacks (its ``sta.tsv``, one path for
each end) within 0.3 ps on every input and internal class. On the output
classes it reads 8.8 to 23.4 ps lower than sign-off:

.. code-block:: text

   release 2.1, store_data[686]:     own +43.0 ps, sign-off output hold +66.4 ps
   release 2.1, probe_req_index[22]: own +55.9 ps, sign-off output hold +64.7 ps
   trial, store_data[1850]:          own +13.0 ps, sign-off output hold +36.3 ps

The router's timer counts an output's hold check from the reference
register's late arrival (250.0 ps at FF in the stage view, against 218.4 ps
early at the same register). The gap matches the late derate on that
arrival. The margins therefore follow the own view as specified, and
``build/hold_classes/margins.tsv`` also gives each margin with sign-off's
slacks in its place.

Slack by class
--------------

Worst hold slack at FF in ps, the worse of the two modes in the own and flat
views. The sign-off column is the sign-off run's own figure for the class.

========================  =====  ====  ====  ========  =====  =====  =====  ========
Class                     2.1    2.1   2.1   2.1       trial  trial  trial  trial
                          stage  own   flat  sign-off  stage  own    flat   sign-off
========================  =====  ====  ====  ========  =====  =====  =====  ========
probe inputs              31.8   15.5  3.6   15.2      19.1   35.6   26.0   35.6
register port inputs      30.7   29.8  32.0  29.9      20.6   21.0   21.8   20.8
load inputs               51.6   31.1  22.0  30.9      18.1   27.9   19.2   27.9
``store_ready`` inputs    58.9   37.5  29.0  37.2      20.1   37.1   27.4   37.0
``scan_in`` to registers  35.3   17.9  9.1   17.6      21.6   25.3   25.4   25.1
``scan_in`` to tiles      70.6   44.9  38.7  44.6      28.8   37.7   31.2   37.7
``scan_en`` to enables    49.1   --    --    --        24.5   --     --     --
probe outputs             30.2   55.9  55.5  64.7      43.1   36.2   35.2   45.0
register port outputs     74.1   69.3  70.4  76.7      63.1   58.0   58.2   65.6
``scan_out`` from regs    62.3   67.3  73.7  84.5      87.5   62.8   68.8   79.9
store outputs             28.9   43.0  54.7  66.4      35.6   13.0   33.8   36.3
load ready outputs        41.1   64.1  84.9  87.4      84.6   62.2   82.9   85.4
``scan_out`` from tiles   34.2   60.0  61.9  74.3      69.0   57.0   59.8   71.2
registers to registers    30.4   24.9  27.9  24.9      20.6   20.4   21.4   20.4
scan hops                 29.8   26.3  27.0  26.3      19.0   16.0   17.5   16.0
tiles to registers        30.0   30.7  30.6  30.6      20.1   21.7   21.6   21.8
registers to tiles        64.2   61.6  62.9  61.6      64.7   61.5   62.8   61.5
tiles to tiles            75.2   73.4  --    73.4      74.9   73.3   --     73.3
========================  =====  ====  ====  ========  =====  =====  =====  ========

Margins
-------

A change is the stage slack less the judged slack. The margin is the floor
plus the larger change of the two layouts, and a port class takes the larger
of its two views. ``flow/unit/hold_margins.tsv`` holds the result and is
written by ``make hold-margins-unit``.

========================  ===========  ===========  ============  ============  =========  ======  ======================
Class                     Own change,  Own change,  Flat change,  Flat change,  Floors,    Margin  Margin with
                          2.1          trial        2.1           trial         own, flat  (ps)    sign-off's slacks (ps)
========================  ===========  ===========  ============  ============  =========  ======  ======================
probe inputs              +16.3        -16.5        +28.2         -6.9          5, 10      38.2    38.2
register port inputs      +0.9         -0.4         -1.3          -1.2          5, 10      8.8     8.8
load inputs               +20.5        -9.8         +29.6         -1.1          5, 10      39.6    39.6
``store_ready`` inputs    +21.4        -17.0        +29.9         -7.3          5, 10      39.9    39.9
``scan_in`` to registers  +17.4        -3.7         +26.2         -3.8          5, 10      36.2    36.2
``scan_in`` to tiles      +25.7        -8.9         +31.9         -2.4          5, 10      41.9    41.9
``scan_en`` to enables    --           --           --            --            5, --      5.0     5.0
probe outputs             -25.7        +6.9         -25.3         +7.9          5, 10      17.9    17.9
register port outputs     +4.8         +5.1         +3.7          +4.9          5, 10      14.9    14.9
``scan_out`` from regs    -5.0         +24.7        -11.4         +18.7         5, 10      29.7    28.7
store outputs             -14.1        +22.6        -25.8         +1.8          5, 10      27.6    11.8
load ready outputs        -23.0        +22.4        -43.8         +1.7          5, 10      27.4    11.7
``scan_out`` from tiles   -25.8        +12.0        -27.7         +9.2          5, 10      19.2    19.2
registers to registers    +5.5         +0.2         --            --            5, --      10.5    10.5
scan hops                 +3.5         +3.0         --            --            5, --      8.5     8.5
tiles to registers        -0.7         -1.6         --            --            5, --      4.3     4.4
registers to tiles        +2.6         +3.2         --            --            5, --      8.2     8.2
tiles to tiles            +1.8         +1.6         --            --            5, --      6.8     6.8
========================  ===========  ===========  ============  ============  =========  ======  ======================

The trial's stage view uses its repair copy's reference, as its repair did,
while the own and flat views use the unit's. Its input classes therefore lose
no slack on the way to sign-off: the copy counts from the unit's mean
arrival, which lies ahead of the top's own, and every change of its input
classes is negative. Its output classes lose the same shift instead (+22.6 ps
on the store outputs to the own view).

On release 2.1 the input classes lose 16 to 26 ps to the own view and 26 to
32 ps to flat timing, and most of it is not wire. The stage reads its
constraints before it estimates any wire, so its reference register is
chosen on a clock tree without wires. It counts ``clk`` ports from
``g_search[4].u_search.a_high_q[0]``, whose clock arrives at 218.4 ps at FF on
the stage's wires, while sign-off counts from
``g_search[6].u_search.b_high_q[16]`` at 191.8 ps (the own view picks
``g_search[2].u_search.a_value_q[24]`` at 192.1 ps). The stage's reference
for ``reg_clk`` is the spare flop ``spare_c27_flop_0``. A repair that chose
its reference on estimated wires, as the trial's copy does, can be expected
to remove most of the input classes' change, and the margins above would then
overstate them.

Classes far above their margin still give their change. The store outputs
keep +43.0 ps in the own view and +54.7 ps flat on release 2.1, and the
trial's +22.6 ps change to the own view sets their margin at 27.6 ps. With
sign-off's own slack in place of the own view their margin is 11.8 ps, set
by flat timing.

Not measured
------------

* ``scan_en`` to the scan enables is never judged, since sign-off and flat
  timing hold ``scan_en`` in both modes. Its margin is its own floor alone.
* The stage after the tree (``7_cts``) was not measured, and neither were
  hold at SS and TT or a third layout.
* The stage view reads a checkpoint back and lies up to 1.9 ps below the
  stage's own report.
* The own view times with the kit's libraries, while sign-off reads copies
  of the sequential libraries without the ``when`` conditions of the clock
  gates' checks. Its figures agree with sign-off's on the inputs and internal
  classes, and read 8.8 to 23.4 ps lower on the outputs.
* Release 2.1's ``final.spef`` was written again from its ``final.odb`` and
  not compared with the original, which the rebuild had replaced. Flat timing
  on it gives the release's figures.
* Flat timing leaves out the tiles-to-tiles class, and the trial's tile is
  release 2.1's.

Margins of the release
----------------------

The first margins above took the larger change of both layouts for every
class, and release 2.1 set the input classes' at 36 to 42 ps. That change
is its stage's reference and not the wires: release 2.1's global route
read its constraints before any wire was estimated and counted its port
budgets from a register 26 ps later than sign-off's. The release's repair
copy chooses both its references on estimated wires, so the margins were
derived again with a third layout, the first new top at a 10 ps margin
(``new_top_1``, layout B of ``unit-repair-1``), and with each layout counted
only for the classes that its stage timed against the copy's reference:

.. code-block:: text

   make hold-margins-unit   (HOLD_MARGIN_SKIPS: release_2.1 for every port
                             class, the trial for the core output classes)

The functional classes inside the top were given the flat floor of +10 ps
too, and scan hops +5 ps flat, since the release's target counts every
functional path that starts or ends in the top. That set the margins of
``flow/unit/hold_margins.tsv``: 21.0 ps for the probe inputs, 15.6 and
28.5 ps for the scan inputs, 12.5 ps for registers to registers, 8.5 ps for
scan hops, and the floor alone for the store outputs, whose stage reads
them harder than sign-off and flat timing. ``doc/plan.rst`` gives the table,
and ``unit-repair-1`` the layouts built with them.
