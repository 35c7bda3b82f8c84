synth-tile-1: first synthesis of the tile and the choice of MERGE_WIDTH
=======================================================================

The tile was synthesized at the SS corner at each accepted merge width, with
full scan in view (every flop has a scan twin), registers kept and clock gates
through their wrapper, with ``make synth-tile`` and ``MERGE_WIDTH`` changed in
``rtl/common/vix_pkg.sv`` for each run.

==============  ========  ======  ===========  ==========
MERGE_WIDTH     Cells     Flops   Area (um2)   SLVT
==============  ========  ======  ===========  ==========
6               9,951     --      --           --
7               10,650    --      --           --
8               11,394    2,307   1,725        4.8%
==============  ========  ======  ===========  ==========

The plan's estimate is 26,000 cells per tile. Every width is far below it, so
width 8 is the nearest and is kept, which also keeps the unit's throughput at
64 positions per cycle. The estimate assumed separate load registers, window
registers and staging FIFOs. The tile instead writes each beat straight into
its staging buffer and rotates the window out of it, which has the same
function with fewer registers. The tile was not padded.

The top level synthesized to 13,305 cells (eight of them the tiles), 3,083
flops and 8.2% SLVT, against the plan's 18,000 (``unit-place-1``).

The widths 6 and 7 were synthesized once to compare, and their flop and area
figures were not kept.
