unit-route-1: top clock tree, routing and the spine height
==========================================================

``make unit`` took the top from placement through its clock tree, repair,
global and detailed routing, fill and the GDS merge with the routed tile.
These runs decided the floorplan and the settings.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS placed (ps)
     - WNS / hold after the tree (ps)
     - Global route
     - WNS / hold at global route (ps)
     - Buffers
   * - Spine 25.4 um, control density 0.55
     - --
     - +64.5 / +8.1
     - overflow on 235 edges, stopped
     - --
     - --
   * - Control density 0.38
     - +33.5
     - +38.7 / +8.0
     - overflow on 49 edges, stopped
     - --
     - --
   * - Control density 0.30
     - +52.2
     - +52.5 / +8.3
     - overflow on 118 edges, stopped
     - --
     - --
   * - One fence for each searcher
     - -143
     - --
     - overflow on 52,576 edges, stopped
     - --
     - --
   * - Density 0.38, placement density 0.45
     - +63.5
     - +51.5 / +8.1
     - routed
     - -81.7 / -25.1
     - 19,008
   * - Crosstalk repair off
     - +35.2
     - +42.4 / +8.1
     - routed, 12% of the die over capacity
     - -119.8 / +10.5
     - 7,815
   * - Spine 34.56 um
     - +82.0
     - +71.3 / +8.0
     - routed, 3% over
     - +42.1 / +11.1
     - 7,116

The congestion was a horizontal band across the spine, where the placer had
spread the seven searchers bit by bit over the whole left end. Lower density
at the control end helped only partly, and a fence for each searcher was far
worse. The layout tool's repair against crosstalk, which no limit asks for,
buffered every net that crosses a tile, and turning it off took the buffers at
global route from 19,008 to 7,815. The remaining setup miss came from
detoured compare nets in the searchers, and a taller spine gave them the
horizontal tracks they needed.

The clk trunk is laid by the flow: the root sits in the spine's middle row
under the ``clk`` pin, and one branch for each pair of columns feeds four taps
at the tiles' clock pin x. Each tap drives its two tile pins and a register
root for the top's registers in that column, balanced to the middle of the
tiles' register window (pin arrival plus the tile view's tree delay). All four
columns end within 12 ps of their tiles. The top's 48 clock gates are ICGx3,
since ICGx1 made column 0 about 60 ps late.

After the resets' bypass terms were tied off (see ``tile-signoff-1``), the
final layout has 20,715 cells, 6,461 of them buffers, 2,888 um2 of cell area,
8.8% SLVT, +71.0 ps of setup and +4.8 ps of hold in the flow's timing, and no
router violations. No ECO was needed.

Not run at this stage: DRC and LVS of the top, and its IR drop. The M9 straps
stand 9 nm past the die's top and bottom edges, which only the whole sign-off
run judges.
