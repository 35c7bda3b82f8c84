fumarole-vix plan
=================

fumarole-vix is the sparse index intersection unit of a long-vector
processor. It intersects two strictly increasing lists of 32-bit column
indices. The top level, ``vix_unit``, splits the merged order of the two lists
into eight equal segments by co-rank binary search, and eight identical lane
tiles, ``vix_tile`` instances ``u_tile_0`` to ``u_tile_7``, each advance
through one segment ``MERGE_WIDTH`` merged positions per cycle and write a
64-bit record for every equal pair. The unit is built in ASAP7 at 1 GHz with
no macros (releases 4.0 and 5.0; releases 2.0 to 3.0 ran at 900 MHz and
releases 1.0 and 1.1 at 800 MHz), and is signed off for static IR drop under
a power-virus load.

This page is the specification of the implementation: its structure,
pipelines, floorplan, clocking, power and test. What you see at the ports and
registers is in the interface specification (``doc/interface.rst``), and the
review of this plan is in ``doc/design_review.rst``.

Levels and parameters
---------------------

===============  ==================================================================
Item             Value
===============  ==================================================================
Top level        ``vix_unit``, hardened as one block with the eight tiles as
                 placed copies of one abstract
Partition        ``vix_tile``, hardened once, placed as ``u_tile_0`` to
                 ``u_tile_7``
``MERGE_WIDTH``  8, in ``rtl/common/vix_pkg.sv``. The unit retires
                 ``8 * MERGE_WIDTH`` = 64 positions per cycle.
Kit              ASAP7, 7.5-track cells, LVT and RVT unrestricted, SLVT at most
                 25% of the cells at each level
Corners          SS (0.63 V, 100 C) for setup, FF for hold, TT for power and IR
                 drop. The platform has one set of extraction rules, so every
                 corner takes the same parasitics.
===============  ==================================================================

``MERGE_WIDTH`` was set after the first synthesis of the tile, which gave
about 11,400 cells at width 8, 10,300 at width 7 and 9,600 at width 6 (see
``runs/``). Every width is far below the estimate of 26,000 cells, so width 8
is the nearest and is kept. The estimate assumed separate load, window and
staging registers, which this tile merges (see below).

The planned size is therefore about 11,500 cells for the tile at width 8
(11,443 in the present synthesis, 13,257 placed) and about 20,400 placed
cells in the top without the tiles. The unit holds about 126,000 placed cells
without fill, not the 226,000 of the first estimate. The tile is neither
padded to reach the estimate nor cut below its function.

Clocks, modes and resets
------------------------

=============  ===============  ============  ====================================
Clock          ``func``         ``shift``     Domain
=============  ===============  ============  ====================================
``clk``        1.000 ns         10 ns         Tiles, partitioner, job controller
``reg_clk``    5 ns, async      10 ns         Register block
=============  ===============  ============  ====================================

Setup uncertainty is 30 ps and hold uncertainty 10 ps in both modes, and OCV is
5% early and late on cells and nets. In ``shift`` the SDC holds ``scan_en``
and ``test_mode`` at 1 by case analysis.

Each reset is synchronized on its own clock by ``vix_reset_sync``, two plain
flops that synchronize assertion as well as release. The ASAP7 scan flops have
no asynchronous reset, and an asynchronously asserted reset would change port
ready and valid signals between clock edges, where a running neighbor samples
them. Every register has a synchronous reset or none. While ``test_mode`` is 1
the reset pin bypasses the synchronizer, so the tester controls reset during
capture. The bypass is an and-or cell and an inverter of the kit, placed in
the wrapper, because synthesis otherwise adds a term that passes the raw pin
to the reset net in functional mode. The raw ``rst_n`` goes to every tile, and
each tile synchronizes it itself, without a spine register stage. The
synchronizers resolve independently, and tiles about 250 um apart can take the
pin's fall one edge apart, so the tiles stop and restart within one cycle of
each other. The interface allows that spread, and ``make reset-spread`` runs
the reset tests with each synchronizer a cycle late in turn.

Tile
----

Pipeline
~~~~~~~~

The tile has no separate load register and no separate window register. A
load beat is written straight into the list's staging buffer, and the window is
the first ``MERGE_WIDTH`` valid entries of that buffer, rotated to its read
pointer. A shift of the window is a pointer advance, so an empty buffer is
bypassed without extra logic.

===================  ===============================================================
Stage                Contents
===================  ===============================================================
Staging              One 16-entry buffer per list. A beat writes four aligned
                     entries behind one clock gate. ``load_*_ready`` is a register,
                     set from a space count that admits no beat unless its four
                     entries are free when it lands.
Frontier step        The one-cycle loop. The window of each list is rotated out of
                     staging, the cross-diagonal comparisons give the split, and
                     the read pointers advance by their share.
Match                In the same cycle, equality on every window pair that can be
                     adjacent in the merge (``k + m < MERGE_WIDTH``), kept where the
                     A element retires in this step. The record leaves with its A
                     element, so a pair split across two steps never waits.
Compaction           Up to four matches become records, packed from the low end,
                     with their ``store_mask``.
Store port           A two-entry store buffer, passed straight through when empty,
                     and the port register. Its registered almost-full stalls the
                     frontier step, so ``store_ready`` never reaches the window
                     logic in the same cycle.
===================  ===============================================================

A step retires every position that the entries present already settle. Slots
past the segment's end count as +infinity. Slots that have not arrived yet
repeat the newest element received, or count as -infinity when the list has
none, so an A element retires once a present B element is at least as large,
and a B element once a present A element is larger. The same cross-diagonal
comparisons then give the split, and a list with a gap never blocks the other.

Each cross-diagonal comparison is ANDed with those of the slots before it.
In sorted windows this changes nothing, because the comparisons already form
a thermometer. In a window out of order it keeps each list's retired slots a
prefix of its present entries, so the read pointers never pass the write
pointers, and a step still retires a position whenever both lists hold one
or one list is drained. ``make frontier-proof`` proves both on windows in
any order, and the bench runs jobs on lists out of order to DONE.

Latency count
~~~~~~~~~~~~~

The bound is 8 cycles from the later of the two beats holding a pair to the
cycle in which the record is on the store port with ``store_ready`` high.

======  ================================================================
Edge    Event
======  ================================================================
t       The later beat is written into staging
t + 1   The frontier step and its match result are registered
t + 2   Compaction, which has no register, forms the beat from the step
        register, and the store port register takes it (the store buffer
        does when the port is held)
======  ================================================================

The record is on the port in the cycle after edge ``t + 2``, the third cycle
as the interface counts it. The minimum is 3 cycles, which the power virus
shows, and each step of backlog ahead of the pair adds one. Only one list can
hold entries that are not yet settled, and a list holds at most 16, so at most
20 positions are ahead of a pair when its later beat lands. That is three
steps at width 8, so the latency is at most 5. The edge record needs one more cycle to see both lists drained,
so it is at most 6. Both bounds are asserted by the testbench in every run that
keeps ``store_ready`` high.

The store buffer's depth of 2 and its almost-full threshold rest on exactly
one beat between the step register and the buffer. The flag rises once the
buffer holds a beat, and the beat that compaction forms in that cycle still
fits. A register stage after compaction would put two beats in flight: after
a stall from cycle ``m`` the beats of cycles ``m - 1`` and ``m`` would arrive
at ``m + 1`` and ``m + 2``, the fill would reach 3, and the write pointer
would overwrite a beat not yet sent. An assertion in the store buffer fails
every run in which a beat reaches a full buffer, and ``make
store-overflow-selftest`` shows it firing on a copy with that register.

The credit limit of 16 entries is what full throughput needs. A limit of 12
dropped a lane to 6.7 positions per cycle in the tile's own trial.

Top
---

===================  ===============================================================
Unit                 Function
===================  ===============================================================
Register block       The registers of the interface on ``reg_clk``, the start
                     request and the synchronized status view.
Job controller       Idle, partition, configure, run and done states on ``clk``.
Co-rank searchers    Seven binary searches, one per edge, each followed by its
                     edge check. Each step reads ``A[mid - 1]`` and ``B[d - mid]``
                     back to back.
Probe arbiter        Shares the probe port, keeps the owners of up to 8
                     outstanding requests in order and routes each response.
Segment writer       Writes each lane's bounds and edge flag over the segment bus,
                     with one registered ``seg_valid`` per tile.
Count collector      Registers ``lane_done`` and ``lane_count`` of each tile and
                     sums the counts.
===================  ===============================================================

The start request crosses from ``reg_clk`` to ``clk`` by a four-phase
handshake through ``vix_sync``. Each half is cleared by its own reset and by
the other domain's reset brought over through a ``vix_sync``. The core always
acknowledges a request and starts a job only when idle. The register side
forces BUSY and clears PARTITIONED and DONE from the acknowledge of the start
write until the core's acknowledge has come back and the status synchronizers
can only show the new job. The bounds, counts and job cycle count have no
reset, and are held stable in the core while the register side's flag for
them is up, so the read multiplexer is a qualified crossing. A core reset
leaves them as they are until that flag has dropped.

The probe arbiter serves its seven searchers in read pairs: the list A read
and then the list B read of one searcher, granted with the second. A pair goes
to the first requesting searcher after the one last served, in index order
with wrap-around, and the arbiter's pointer (``last_q``) moves to that searcher
when its second read is issued. A searcher whose request stays high is
therefore served before any other searcher is served twice, that is within
``SEARCHERS - 1`` pairs granted to others (6 at ``SEARCHERS`` 7). A core reset
sets the pointer back to searcher 0 while a request may stay high, so the wait
is counted from the later of the request's rise and the end of reset. The
interface leaves the order of service free, so the locked bench cannot hold a
search to it. ``make arbiter-proof`` proves the rule on the arbiter alone, with
its requests, ``rst_n``, ``probe_req_ready`` and the responses left free:

=====================  ==========================================================
Run                    What it shows
=====================  ==========================================================
Proof                  While a searcher waits (its request high since it rose
                       or since reset ended, with ``rst_n`` high and without its
                       grant), at most 6 pairs go to others. A cycle with
                       ``rst_n`` low ends the wait, and a grant in it is not
                       counted. Probe stalls have no bound, so the induction
                       carries an invariant: the pairs counted plus the pairs
                       still ahead are at most 6, where the pairs ahead are the
                       searchers strictly between the pointer and the waiting
                       searcher, plus one for the owner of a pair in progress
                       counted from the owner, and the pointer and owner name
                       searchers 0 to 6.
Cover                  From reset, each searcher waits behind 6 pairs to others
                       (depth 16).
Tightness              The bound of 5 fails from reset with a trace (a bounded
                       run of depth 16), so 6 is the least bound.
Self-test              The proof fails, and the rule alone fails from reset at
                       a depth of 20 with a trace, on copies of the arbiter with
                       the pointer's update held by the first read's issue
                       (sign-off's mutant 96), with the update's condition
                       inverted (mutant 109) and with the pick taking the
                       searcher last served (``>=`` for ``>``). The cover fails
                       for 7 pairs, and the tightness run passes on 6.
=====================  ==========================================================

A pointer set from the first read's pick is not a fault: the pointer is read
only through the pick while no pair is in progress, and the owner holds that
pick until the second grant, so that copy is equivalent to the design from
reset.

Timing budgets
--------------

The unit is built in speed grades. The head builds the 1 GHz grade at
1.000 ns, and the sections on releases 4.0 and 5.0 derive its budgets. This
section gives the 900 MHz grade's. That grade runs ``clk`` at 1.111 ns, and
``constraints/grade_900.tcl`` holds its period, every bound that stands for
one core period, and the tile's port budgets. Release 1.0 and 1.1 were the
800 MHz grade, at 1.25 ns.

At the SS corner a 1.111 ns stage loses about 60 ps to the launching flop, 30
ps to uncertainty, about 25 ps to setup and 5% of the rest to derate, which
leaves about 0.95 ns for logic and wire. Synthesis aims at 80% of the period,
and the tile keeps at least 25 ps of setup slack in its own timing, because
flat timing reads some of its gates up to 20 ps slower inside the unit than
alone.

The tile's port budgets are the unit's, plus the top's buffer and wire between
the unit's pin and the tile's pin, plus the derate on the deeper clock that the
tile's registers have inside the unit. The delays were measured at SS on the
routed top of release 1.0, as the arrival at the worst tile pin less the
arrival at the unit's pin, or the reverse for outputs. The tile's registers
are clocked 152 ps later inside the unit (335 ps) than alone (183 ps), and 5%
early and late derate on that difference costs about 15 ps. Each budget is
rounded up to 5 ps.

==========================  ===========  ===========  ============  ===========
Port group                  Unit budget  Top's delay  Tile budget   Left in the
                                                                    tile
==========================  ===========  ===========  ============  ===========
``load_*`` in               500 ps       115 ps       630 ps        450 ps
``load_*_ready`` out        500 ps       63 ps        580 ps        500 ps
``store_ready`` in          500 ps       69 ps        585 ps        495 ps
``store_*`` out             450 ps       104 ps       570 ps        510 ps
``seg_*`` in                --           220 ps       300 ps        780 ps
``lane_*`` out              --           --           840 ps        240 ps
``scan_in``, ``scan_out``   250 ps       --           830 ps        250 ps
(func)
``scan_in``, ``scan_out``   3.0 ns       --           3.0 ns        7 ns
(shift)
==========================  ===========  ===========  ============  ===========

The segment bus comes from the top's registers next to each tile and reaches
the farthest tile pin 220 ps after the mean clock arrival, so the tile gets
300 ps and keeps far more than its paths need. The lane status goes to the
top's count collector, the top's longest path, so the tile must deliver it
within 240 ps. Every budget counts from the mean clock arrival at the
registers, so the tree's insertion delay is not lost, only its spread and the
derate on it. In ``func`` the scan ports carry no function, but the layout
flow leaves ``scan_en`` free so that hold repair covers the shift paths.

The reset pin follows the same split. The unit bounds ``rst_n`` from its pin to
one core period in ``func`` and one shift period in ``shift``. The top's
buffers and wires take 398 ps to the farthest tile's pin, so the tile bounds
the pin to 710 ps in ``func`` and 9,600 ps in ``shift``. The crossings between
``clk`` and ``reg_clk`` are bounded to one core period, 1,111 ps.

The flat paths across the tiles' pins are the check of this split: flat
timing times both levels as one design and reports setup and hold for every
tile instance.

Floorplan
---------

The unit is two rows of four tiles along a horizontal spine. Tiles 0 to 3 sit
above the spine in orientation R0 and tiles 4 to 7 below it in MX, so every
tile's pin edge faces the spine, and tile ``k`` and tile ``k + 4`` share a
column. Plain channels between tiles are at most 10 um. The spine holds the
job controller, register block and searchers at its left end and each tile's
segment registers next to that tile. A strip of about 3 um along the top and
bottom edges holds the port buffers.

The tile's outline is a rectangle at 62% utilization, with every pin on the
edge that faces the spine. Load A pins are on the left part of that edge, load
B on the right and the store port in the middle, with ``clk``, ``seg_``,
``lane_`` and scan pins between them, on M3 and M5. Staging A is placed on the
left, staging B on the right, the frontier and match logic between them, and
compaction and the store buffer over the store pins.

The tile has 627 signal pins. M3 tracks are 36 nm apart and M5 tracks 48 nm,
so an edge of length ``w`` offers ``w / 0.036 + w / 0.048`` pin tracks. The
pins need one track each with a free track beside it, so the edge must be at
least ``2 * 627 / (1 / 0.036 + 1 / 0.048)`` = 26 um, which every outline here
exceeds by far. The load and store nets of a tile, 534 of them, cross over the
tile on M7 at a 64 nm pitch. The tile is 79.92 um wide, which offers 1,248
M7 tracks. The top's M7 straps over it, 14 of 0.544 um, take about 120 of
them, so the 534 nets use 47% of the rest.

At RTL freeze the tile's cells took 1,897 um2 after the scan swap. With an
allowance of 12% for taps, the clock tree, the ``scan_en`` tree and repair,
62% gave a core of 3,401 um2, and with an aspect ratio of 0.56 and the row,
track and strap grids the tile is 79.92 by 45.90 um. That outline is now fixed
for every grade (``TILE_DIE_WIDTH`` and ``TILE_DIE_HEIGHT``), and the
floorplan check holds the scan netlist times the allowance within one point
of 62%, and the placed cells at most one point above it. The tile can
therefore grow only about 2% from release 1.0 by sizing and hold buffers. The unit is then
four tiles, three channels of about 5 um and two side margins along the spine,
and two rows of tiles, the spine and the two port strips across it.

The spine was first planned at about 25 um. At 25.4 um the searchers' compare
nets detoured around a horizontal band of congestion across the spine, and
global routing overflowed or left setup misses. The spine is 34.56 um, which
gives those nets their tracks. The port strips are 3.24 um. The side margins
hold a row at every row height, each with a tap and fill, and a VDD and VSS
M5 pair in the left margin joins their rails to the mesh.

==========  ======================  ================  =========================
Level       Die (um)                Die area (um2)    Channels (um)
==========  ======================  ================  =========================
Tile        79.92 x 45.90           3,668             --
Unit        344.682 x 132.840       45,787            5.040 and 4.896
==========  ======================  ================  =========================

RTL freeze
~~~~~~~~~~

The RTL is frozen with the outlines above, derived from the routed tile at 62%
utilization and the routed top with its 5 um channels. From here an RTL change
needs a reason from a report, a review finding or a failing test, named in its
commit.

Spare cells and reach
~~~~~~~~~~~~~~~~~~~~~

A change in metal connects spare cells where they already stand. It can add
no buffer and swap no threshold, so the spare's delay and the wire to it and
back come out of the slack of the path that it changes. The reach of a path
class is the largest distance from a fault to its spare at which one added
gate leaves the class at its floor, 25 ps in the tile and 0 in the top. The
spare clusters must lie within that reach of the logic that a late fix is
likely to touch.

``make spare-reach`` measures both sides on the routed layouts.
``scripts/spare_reach_slack.tcl`` times each class at SS in ``func`` on
sign-off's extraction, ``scripts/spare_reach_trial.tcl`` adds a gate or
moves one to a spare of its kind at 2 to 20 um on the worst paths in a
scratch session, routes the changed nets and times them again, and
``scripts/spare_reach.py`` fits the cost and derives each class's reach.
The figures below are from release 2.0's layouts (``runs/spare-reach-1.rst``).

A gate at distance ``d`` costs ``g + w d`` on the fit over the trials:

==============================  ======  =========  =====  =====
Spare gate                      g (ps)  w (ps/um)  10 um  20 um
==============================  ======  =========  =====  =====
Tile, added, SLVT               12.4    1.62       28.6   44.8
Tile, added, RVT                26.4    2.04       46.8   67.2
Tile, gate moved to SLVT spare  -9.7    1.76       7.9    25.5
Top, added, RVT                 34.0    2.54       59.4   84.8
Top, added, SLVT                17.2    1.95       36.7   56.2
==============================  ======  =========  =====  =====

The wire runs there and back, about 2 um for each um of distance, and a gate
18 um away costs 63 ps in the tile, 37 ps of it wire, and 80 ps in the top.
Single nets cost up to 23 ps more than the fit in the tile and 27 ps more in
the top. A moved gate also gains or loses the difference between its own
threshold and the spare's, which is why moving an LVT or RVT gate to an SLVT
spare nearby costs little or nothing.

================================  =====  ======  ========  =====  ===========  ===========
Class                             Ends   Worst   Median    Spare  Reach from   Reach from
                                         (ps)    (ps)             worst (um)   median (um)
================================  =====  ======  ========  =====  ===========  ===========
Tile frontier step                19     +49.8   +74.6     SLVT   7.6          22.9
Tile window compare               25     +113.8  +189.1    SLVT   47.0         93.4
Tile compaction                   821    +208.8  +335.4    SLVT   105.5        183.5
Tile record position adder        832    +234.6  +533.8    SLVT   121.4        305.6
Tile staging                      1,108  +33.5   +200.1    RVT    none         73.0
Tile control                      234    +102.5  +867.5    RVT    25.1         400.4
Top searchers                     1,841  +94.7   +203.2    RVT    23.9         66.7
Top job controller                139    +129.3  +750.9    RVT    37.6         282.7
Top probe arbiter                 178    +166.6  +242.6    RVT    52.3         82.3
Top register block                112    +958.2  +2,237.7  RVT    364.5        869.1
Top crossings into ``reg_clk``    37     +314.1  +456.7    RVT    110.5        166.7
Top crossings into ``clk``        65     +808.1  +929.9    RVT    305.3        353.3
Top count collector               231    +59.7   +350.9    RVT    10.1         125.0
Top segment writer                51     +190.2  +307.7    RVT    61.6         107.9
Top lane ports                    552    +256.8  +838.6    RVT    87.9         317.4
================================  =====  ======  ========  =====  ===========  ===========

In the tile the frontier step sets the density. An SLVT gate 10 um away costs
28.6 ps, which 18 of the 19 frontier endpoints can pay above the floor, and
13 of them on the costliest net measured. The median endpoint reaches 22.9
um, and 14.8 um on the costliest net. SLVT clusters within 10 um of the
frontier and match logic therefore serve it with room for a costlier net. The window
compare, which shares that logic, reaches 47 um from its worst endpoint.

The worst frontier endpoint, ``u_staging_b.read_q[1]`` at +49.8 ps, keeps
24.8 ps over the floor and reaches only 7.6 um, and 3.0 um on the costliest
net. No spacing within the spare cells' bound of 0.6% of the core comes that
close. A change on the worst frontier paths must therefore replace a gate
rather than add one. Moving a gate of a spare kind to an SLVT spare 10 um
away costs 7.9 ps on the fit and at most 23.1 ps in the trials, which that
endpoint can pay.

Compaction and the record position adder keep 184 and 210 ps over the floor.
Even RVT gates reach 77 and 90 um from their worst endpoints. They need
neither the dense spacing nor SLVT gates. Their logic lies along the pin edge
(x 7 to 44 um, y 5 to 17 um), while the frontier and match logic spans x 28
to 63 um and y 16 to 42 um, the 5th to 95th percentile of the cells on the
classes' worst paths. The tile's dense region is therefore x 28 to 63 um and y 16 to 42 um, not
the first draft's x 20 to 56 um and y 8 to 30 um, which left the upper part
of the frontier logic at the 20 um reach. Its nine clusters hold it within
9.83 um (below).

Elsewhere in the tile an RVT gate 20 um away costs 67.2 ps. Every staging
endpoint but two keeps at least 74.2 ps over the floor and the control logic
77.5 ps, and a 20 um reach serves them all on the fit (1,096 of the 1,108
staging endpoints and 233 of the 234 control endpoints on the costliest
net). The two exceptions are the staging
ready registers, timed from ``load_a_valid`` and ``load_b_valid`` with 8.5
and 11.6 ps over the floor. No added gate fits on those paths. A fault there
can be fixed in metal only by moving a gate to an SLVT spare within about 4
um, and otherwise needs new base layers.

In the top an RVT gate 20 um away costs 84.8 ps. Along the spine the segment
writer and the lane ports keep at least 190 ps, and the count collector
pays it at 227 of its 231 endpoints. The 20 um spacing holds there. The
count collector's four worst endpoints (+59.7 to +83.0 ps, ``quad_sum_q``
and ``total_q``) lie at x 182 to 184 um, just beyond the control region's end
at 180.7 um, and the worst reaches 10.1 um with RVT gates. An SLVT
gate reaches 21.8 um there, so the three spine clusters nearest those
registers, ``c42`` to ``c44``, have SLVT gates, and the collector's
``quad_sum_q`` and ``total_q`` registers right of the control region lie 4 to
17 um from them.

Over the control region the searchers are the tightest class, at +94.7 ps,
and reach 23.9 um, and 16.5 um on the costliest net. The job controller, the
probe arbiter and the register block in both clocks reach 37 um or more. On
slack alone a 20 um spacing would serve the control region, but for 28
searcher endpoints on the costliest net. The 10 um spacing there is kept
because the register-level fixes land there, not because its paths need it.

Spare cells of the tile
~~~~~~~~~~~~~~~~~~~~~~~

The tile holds 17 clusters, each one row of nine cells, 4.266 um long and
1.152 um2, placed left to right as ``flow/tile/spare_plan.tsv`` lists them:
NAND2x1, NOR2x1, INVx1, BUFx2, a TIELOx1, AOI22x1, OAI22x1, an XOR2x2 in
even clusters or an XNOR2x2 in odd ones, and one SDFHx1 flop on ``clk``. The
tie cell holds every gate input and the flop's D low. The gates of the nine
clusters over the frontier and match logic are SLVT, and the rest RVT. The
stage ``4_1_spares`` places each cluster on the free row span nearest its
planned point after global placement and fixes it. The gates and the tie
cell are kept from repair. The flops are not, because the tree builder stops
on a flop that it may not touch, so every later stage of the tile starts only
once the spare check has passed on the checkpoint that it reads.

The spares take 19.6 um2, 0.58% of the 3,401.2 um2 core against a bound of
0.6%. The floorplan check counts them as a term of their own, so the 12%
growth allowance over the scan netlist stays for taps, trees and repair, and
the placed utilization counts them against the check's 62% plus one point.
A change in a tile is made once and appears in all eight instances.

======  ===========================  =====  ========  ==============
Region  Box (x0 y0 x1 y1, um)        Reach  Clusters  Reached
======  ===========================  =====  ========  ==============
Dense   28 16 63 42                  10 um  9         9.83 um
Sparse  the rest of the core         20 um  8         17.12 um
======  ===========================  =====  ========  ==============

The points were found by moving nine points within the dense region, and
then eight more within the rest of the core, until the farthest row site from
its nearest point was least. The eight stand at least 6 um above the pin edge,
out of the port buffers' rows. The reached figures are those of the final
layout's spare check.

The tile's layout also charges each input group an allowance for the slews
that the unit's wires give its pins, ``constraints/tile_slew_allowance_900.tcl``,
and repairs against it. The spares moved the tree and the repair enough that
the charged ``load_a_valid`` path fell to +12.1 ps in sign-off's timing
without it (``runs/tile-spares-1.rst``).

Spare cells of the top
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 adds spare cells to the top, so that a later fix can be made in
metal alone. The top holds 58 clusters, each one row of 16 cells, 8.208 um
long and 2.216 um2, placed left to right as ``flow/unit/spare_plan.tsv`` lists
them: two each of NAND2x1, NOR2x1, INVx1, XOR2x2 and XNOR2x2, a TIELOx1, one
each of BUFx2, AOI22x1 and OAI22x1, and two SDFHx1 flops. The tie cell stands
in the middle of the row and holds every gate input and each flop's D low, and
the gate outputs are open. The stage ``4_1_spares`` (``make spares-unit``)
places the clusters after global placement, fixes them and lists every spare
cell with its place and clock in ``build/vix_unit/spares.tsv``. Every later
stage stops if a spare cell has moved, changed its cell or lost its
protection, and from the clock tree on, if a spare flop does not hang on its
clock's tree.

The reach of a region is the largest Manhattan distance from the centre of one
of its row sites to the centre of the nearest cluster. The stage fails if a
site lies beyond it. The settings ``UNIT_SPARE_CONTROL``, ``UNIT_SPARE_SPINE``
and their reaches in ``flow/unit/unit.mk`` hold the figures below.

============  ================================  ======  ==========  ================
Region        Box (x0 y0 x1 y1, um)             Reach   Clusters    Reached
============  ================================  ======  ==========  ================
Control       0 52.11 165.24 80.73              10 um   42          9.10 um
Spine         0 49.14 344.682 83.70             20 um   58          17.74 um
============  ================================  ======  ==========  ================

The reached figures are those of the final layout's spare check. The points
were chosen as follows.

- The control region is the part of the control fence between the lane bands
  that the job controller, register block, searchers and probe arbiter fill.
  At release 2.0 their cells run from 3 to 165 um along the spine, so the
  region is half the unit long, not a short end.
- Over the control region the clusters stand in four rows, one at each of its
  edges and two between, about 9.3 um apart. With clusters ``s`` apart in a
  row and each row shifted by ``s / 2`` against its neighbours, a site between
  two rows ``d`` apart lies at most ``(s / 2 + d) / 2`` from a centre, so a
  reach of 10 um allows ``s`` up to about 21 um. The rows take 17.4 um, which
  leaves about 1 um for moving clusters off the taps, and every row has a
  cluster at each end of the region. That makes 10 or 11 clusters a row and 42
  in all, which is why the top holds more than the 45 clusters first
  estimated for it.
- The rest of the spine has two rows, at about 54.4 and 78.2 um, with clusters
  23 um apart in each row and shifted half a step between the rows. They start
  at 176 um, clear of the channel between tiles 1 and 2, where the clock drops
  into the spine and where release 2.0's global routing reported all of its
  crowded gcells (x 167 to 170 um).
- No cluster lies in a lane band or the row beside a tile, where the lane nets
  meet the tiles' load and store pins, nor in a channel or a port strip.
- Every point is a free row span. Where a tap stands in the way, the cluster
  takes the neighbouring row, whose taps lie 25 um off, so the stage finds
  each point as planned.
- A control cluster's flops hang on ``reg_clk`` where at least five of the
  register block's flops stood within 10 um of its point in release 2.0's
  placement. That gives 12 clusters, in the top two rows of the control region
  from 21 to 161 um. The flops of the other 46 clusters hang on ``clk``.
- The gates are RVT, but for the SLVT gates of ``c42`` to ``c44`` over the
  count collector (above).

The spare cells take 128.5 um2, 3.7% of the routed top's 3,440 um2 of cells
(tiles, taps and fill left out), by the final layout's spare check.

Clocks
------

The ``clk`` pin is on the top edge above the channel between tiles 1 and 2.
It drops down that channel to the root in the spine's top row. The root feeds
a repeater halfway to each of two branches along the spine's middle, and the
branches split as a balanced tree to four taps, one per tile column. Each tap
drives the pair of tile clock pins at the same x and the top's registers near
it. Each tile's tree is built
once from its ``clk`` pin, so all eight copies have the same insertion delay,
and the top's tree is balanced to the tiles' registers, not to their pins. The
targets are 80 ps of skew within a tile and 100 ps across the unit, measured
flat at each corner. ``reg_clk`` has its own small tree at the left end.

Clock gates are ICG cells behind ``vix_clock_gate``, with their test enable on
``scan_en``. During reset every gate's enable is forced on, so the registers
behind it see their synchronous reset.

Every clock tree, the tile's and both of the top's, is held to 60 ps of slew at
every corner by ``set_max_transition -clock_path`` in its SDC, and is built to
it at SS. The top places each clock gate at the middle of its registers before
its trees are built, so that no gate drives a long wire. The clock check
(``make check-clock-tile`` and ``make check-clock-unit``) reads the slew at
every pin of a level's trees in each mode at SS, TT and FF, and flat timing
does the same on the flat trees of the whole unit, so ``make signoff`` fails
where one pin is over.

Power
-----

VDD and VSS bumps form a 50 um checkerboard over the whole unit, each a 16 um
landing on M9. M9 (vertical) and M8 (horizontal) form the top's mesh. M7
straps, VDD and VSS pairs at a fixed 10.8 um pitch aligned to each tile's
origin, join the mesh to each tile's M6 straps and to the top's own M6. A
tile's grid is M1 and M2 rails with M5 and M6 straps, and M4 straps where the
drop needs them. The pitch is aligned to the tile's origin, so the M7 straps
fall at the same place in every tile, mirrored or not. VDD M7 straps lie at
2.7 um plus multiples of 10.8 um from each tile's origin and VSS straps half a
pitch later. The top lays them column by column from each tile's origin, so
the tile pitch along the spine need not be a multiple of 10.8 um.

At the first grid, with M5 and M6 pairs every 10.8 um, the tile's VSS drop was
1.83% in the rows along the pin edge, where the output buffers switch. M6 pairs
every 5.4 um and M5 pairs every 3.6 um took it to 0.60%, within the tile's
0.8%. The M5 pitch also keeps every M7 strap over an M5 strap of its own net.

The IR limit is 3% of the supply at 1.25 times power-virus power. Static drop
is linear in load current, so that is 2.4% at virus power, the figure that
sign-off measures. The drops of the two levels add, so the tile is given 0.8%
and the top 1.6%. At the typical corner's 0.7 V these are 5.6 mV in the tile
and 11.2 mV in the top. Sign-off feeds the top at the bumps and each tile only
at the points where the top's M7 straps cross its M6 straps, so the drop along
the tile's M6 straps is counted in the tile's budget.

Test
----

Full scan uses the ASAP7 scan flops (``SDFH``), which have only an inverted
output, so each chain inverts once per flop. Chains never cross a clock
domain, no chain is longer than 2,500 flops, and no chain ends on a
synchronizer's first stage.

=========================  ==========  ==================================================
Chains                     Count       Length
=========================  ==========  ==================================================
Tile                       8           288 or 289 flops (2,307 flops in the tile)
Unit, through tiles        32          Tile chain ``c`` of tile ``k`` then tile ``k + 4``,
                                       576 or 578 flops
Unit, top ``clk``          2           1,546 and 1,547 flops with 92 spare flops, stitched
                                       by the top's flow
Unit, top ``reg_clk``      1           138 flops with 12 pairs of spare flops
=========================  ==========  ==================================================

The top's chain lengths are those of ``unit-spares-1``. The two spare flops of
a ``reg_clk`` cluster are stitched next to each other, at least 8 flops
(``UNIT_SPARE_PAIR_END_GAP``) from either end of the chain, so that a pair can
serve as a new register or as a two-flop synchronizer from ``clk``.

Once the clock tree is built, the scan order stage
(``flow/unit/scan_order.tcl``) walks each of the top's chains leaf by leaf of
the tree, a leaf being the clock buffer or clock gate that drives a flop's
clock pin. The leaves are visited by nearest centre from the chain's scan
input and the flops within a leaf by nearest place. A chain keeps its flops,
ports and last flop, and its spare pairs keep the rule above. Only the scan
inputs are rewired, and a hop that sits alone behind a repair buffer stays
as it was stitched. The stage writes ``scan_chains_ordered.tsv``, which the
routed chain check and the flush read, while the check of the placed top
reads ``scan_chains.tsv`` (``scan-order-1``).

A shift simulation of the routed netlists (``make scan-sim-tile
scan-sim-unit``) shifts a pattern, its complement and each chain's number
through every chain at once and checks each arrives after exactly the
chain's length.

Verification
------------

A reference model (``model/vix_model.py``) computes a job's co-ranks, bounds,
edge pairs, records and counts, and writes the directed cases under
``tests/cases/``. The self-checking testbench drives the unit from the
interface specification only. Its runs are listed in
``doc/design_review.rst`` against the findings they cover. The run
``+test=sustained`` measures throughput and ``+test=virus`` gives the activity
for power and IR drop.

Clock period of the bench
~~~~~~~~~~~~~~~~~~~~~~~~~

Every bench run takes the ``clk`` period from ``+period_ns``. Make reads the
grade's period from the part's grade file (``constraints/grade_narrow_1000.tcl``
at the head) and hands it to ``tb/run_bench.sh`` as ``BENCH_PERIOD_NS``, so
``make bench`` runs at 1.000 ns. The bench's own default of 1.25 ns applies
only to a run that is given no period, and sign-off's runs take the first
clock of ``design.json``.
The simulator's logs begin with the period that the run was given, or say
that the default applies. The Verilator logs have no such line, because the
bench script calls the Verilator binary directly. There only the bench's own
run line names the period (``clk 1.000 ns``), to 1 ps.

Both clocks wait until the bench has read ``+period_ns`` and the seed's
``reg_clk`` phase, so their first edges follow the run's settings. The bench
holds ``clk`` in whole picoseconds. The period is rounded to 1 ps, the first
rising edge comes after the longer half of it, and the high phase takes the
shorter half, so that at 1.111 ns the clock is 555 ps high and 556 ps low and
every cycle is exactly 1,111 ps. Rising edge ``k`` (from 1) lies at the first
edge plus ``k - 1`` periods, and the bench's edge count for ``CYCLES``, its
``on_edge`` test and its window figures all use that arithmetic. In every run
the bench faults on a ``clk`` edge that is not the edge its arithmetic gives,
so a clock that drifts from the bench's expectations fails at any period.
``make bench-clock-selftest`` shows that check failing on a copy with the
clock start of release 1.1 (``bench-4``).

``make bench bench-period`` runs the bench and then reads its logs in
``build/bench``. The check first reads ``tb/vix_unit_tb.sv`` and fails where
the clock is no longer made of whole-picosecond phases or the window figures
are no longer computed from the edge arithmetic above, and where the period
is not a whole number of picoseconds. Every simulator log must then begin
with the grade's period, and the virus and sustained runs of both simulators
must give it within 0.1 ps from their window figures: ``virus_window_cycles``
for the virus, and the 1,024 cycles that the bench gives the sustained
window. A missing log, period line or figure fails.
``make bench-period-selftest`` reruns both workloads at 1.25 ns in both
simulators, takes away a log, a period line and a figure, and asks for a
period half a picosecond longer, and the check must fail on each.

Up to release 2.0's first candidate (commit 4524f6b) the clocks took their
first half period from the declared defaults before the bench read
``+period_ns``, so at 1.111 ns every ``clk`` edge lay 69 ps after the bench's
edge arithmetic. A start acknowledged in that gap was expected one edge late,
and the ``CYCLES`` check failed on correct RTL (``bench-cycles-900-1``). The
two equal half periods of 555.5 ps also ran as 556 ps, so ``clk`` ran at
1.112 ns (``bench-3``). ``bench-4`` records the change and its runs.

ECO 1: job cycle count
----------------------

Release 1.1 added ``CYCLES`` at 0x18, the ``clk`` cycles of the last job
(``doc/interface.rst``), as a functional ECO on the routed top of release 1.0.
The tiles were unchanged. The counter is now part of ``rtl/`` and ``tb/``,
and the head lays the top out anew with it, so ECO 1's patches, targets and
sign-off configuration are found only at release 1.1's commit, d24cbaf. This
section describes the ECO as that commit builds it. ``eco/README.rst`` says
how a next ECO uses the same stages, and which nets their route moves.

Logic
~~~~~

The job controller gets a 32-bit counter on ``clk``. It clears at the edge
that takes a start, counts at every later edge while the job state is not
idle, up to and including the edge that sets DONE, and then holds, so it is
still while the synchronized DONE is up. It saturates at all ones. The
register block reads it at word 6 behind that DONE, the same qualified
crossing as ``TOTAL``. At d24cbaf, ``eco/eco1_rtl.patch`` holds the change,
and ``make eco-src`` applies it, with the testbench patch, to a copy under
``build/eco/src``. ``make cycles-proof`` proves the counter at the head
(``formal/``), and ``make bench-cycles-selftest`` shows the bench's check of
it failing on counts one low and one high.

Netlist edit
~~~~~~~~~~~~

The patched RTL is synthesized as the release's top is (``make eco-synth``).
``eco/eco_cells.py`` takes from it the 32 new registers and the gates of their
fan-in cones. A cone ends at a register or a named cell that the routed top
already holds, or at a port, and the edit connects to that cell's net in the
database. Gates that synthesis names by number are copied under new names.
The read data path is not taken from the patched netlist, because every bit
of ``csr_rdata_q`` has a new next-state function there, and copying those
cones would replace the whole read multiplexer. Address word 6 already reads
0 through the old multiplexer, so one term is ORed into each ``csr_rdata_q``
input instead: an AO21 beside each register, whose AND input is a decode of a
read of word 6 while the synchronized DONE is seen, built from the register
block's own registers and the port buffers. The new registers hang from a
leaf buffer of their own, of the master of the job controller's leaf and fed
from the same net, and follow ``u_job_control.state_q[0]`` in the top's first
``clk`` chain.

=====================================  =====
Cells of the edit                      Count
=====================================  =====
Counter registers (scan flops)         32
Gates of their cones                   138
Read decode                            6
OR gates at ``csr_rdata_q``            32
Clock leaf buffer                      1
Total                                  209
=====================================  =====

The top grew from 13,697 cells after synthesis to 19,649 after detailed
placement, 1.43 times, through its port buffers and the repair of the
placement (the top's detailed placement in ``release-2``). The same growth on
the 209 cells of the edit gives 299.8, rounded down to 299, which is the
ECO's goal on ``cells_added`` in ``signoff/vix_unit_eco1.toml``. The growth to
the routed top, 20,414 cells or 1.49 times, is not used, because it counts the
clock trees and the hold padding of every start path, and the ECO adds one
leaf buffer to the tree and pads only its own ends. No start cell may move.

Layout procedure
~~~~~~~~~~~~~~~~

``make eco`` at d24cbaf runs the stages below on ``build/vix_unit/final.odb``
and never rebuilds it. Each stage is a script in ``eco/`` and saves a
database. The stages at the head are the same, with ECO 1's own edits moved
out of ``edit.tcl`` into the ECO's edit steps.

1. ``edit.tcl`` takes the fill out, adds the cells and the read term, the
   clock leaf and the chain, places each new cell at the mean place of the
   cells that it is wired to (each OR gate beside its register) and
   legalizes them with every start cell locked.
2. ``repair.tcl`` takes the fill out and repairs slew, setup and hold with
   every start cell and every start net that the edit left alone held, so
   only new cells and the nets that they touch change. New ends are padded to
   15 ps of hold, the counter is repaired to 30 ps of setup, and 10% of the
   slew and load limits is kept in hand.
3. ``route.tcl`` destroys the wires of every changed net, routes them
   incrementally, checks antennas, checks the routing and fills the rows
   again.
4. Two more rounds repeat 2 and 3, each repaired on the extracted wires of
   the round before, since a round's own repairs are timed without wire.
5. The release's own final stage writes the layout and its parasitics, and
   the release's checks run on it: flat timing of every end in both modes at
   SS, TT and FF, the clock checks at every corner, the floorplan check and
   the scan flush.

The new registers take the neighbour's output directly, and the hold buffers
of the old hop stay in front of the register that followed it, whose clock
comes through a clock gate later than the new leaf's. The first round's
estimate gave the counter's carry chain 54 ps of setup slack, and routed it
missed by 29 ps. The later rounds bring it to +40 ps. ``runs/eco-layout-1.rst``
gives the figures before and after.

Sign-off counted 684 nets rerouted for the 280 that the ECO changed. The
other 404 are start nets near the changed wires, 18 of them clock nets, which
the router moved for room (``runs/eco-route-moves-1.rst``).

ECO 2: dropped-start flag in metal
----------------------------------

ECO 2 adds ``STATUS`` bit 3, ``IGNORED``, on release 2.1's routed top with
spare cells and new metal only. The patched register block holds the flag
inverted with a synchronous clear, because the spare scan flop has no reset
pin and only an inverted output. Its next state is the inverted flag kept
while the register reset is released and the core is alive, set by an
acknowledged start write and cleared by an accepted one. ``STATUS`` reads the
flag gated by core alive, so that it reads 0 whenever the block sees the core
in reset, as bits 2:0 do.

Mapping
~~~~~~~

Every input is taken from a net that the base netlist already has, found by
``make eco2-nets``, which matches every routed net against the block's rules
over random inputs. No net carries the start write, so two NAND2 and a NOR2
build it from the CTRL word's two address decodes, ``csr_write`` and
``csr_wdata[0]``. The gates stand as follows, with the full pin table in
``eco/eco2_map.tsv``:

==================  ===============================  ============================
Cluster             Cells                            Function
==================  ===============================  ============================
``c11`` (x 35 um)   two NAND2, NOR2                  start write
``c11``             AOI22, NOR2, OAI22 as a NAND2    the flag's next state
``c11``             ``spare_c11_flop_0``             the flag, inverted
``c09`` (x 26 um)   NAND2, BUF                       the flag gated by core alive
``c25`` (x 100 um)  BUF                              a repeater along the block
``c40`` (x 160 um)  two INV, OAI22                   OR of the ``STATUS`` read
                                                     term into ``csr_rdata_q[3]``
==================  ===============================  ============================

``c11`` lies over the write decode and the acknowledge, 8 to 10 um from each
tapped net, and ``c40`` 2.5 um from ``csr_rdata_q[3]``. The flag's view runs
136 um from the control end to ``c40``. A NAND2x1 alone drove it with 595 ps
of slew at SS, so two spare BUFx2 split it into spans of about 4, 70 and
62 um.

Timing
~~~~~~

The flag's own paths are ``reg_clk`` to ``reg_clk`` at 5 ns, so setup is
never at risk. Hold is, since the register port's inputs have a minimum
delay of 0 and a change in metal cannot add a hold buffer. Each new path
from a port input passes its input buffer and at least two spare gates,
and the lowest hold at FF on a new pin is +45.4 ps. The OR term adds an inverter and an
OAI22 to every read path into ``csr_rdata_q[3]``, about 60 ps at SS, against
+522.9 ps of slack under the 1,111 ps bound.

Routing
~~~~~~~

The changed nets are routed with every other net held as special wiring
(``eco/README.rst``). A new wire still couples to its held neighbours, so
the scratch route keeps two tracks clear of every clock wire and one of
every other wire from M4 up. The tapped nets are routed again whole, and the
1 ps bound on every existing endpoint stays open
(``runs/eco2-layout-1.rst``).

Release 3.0: the top's hold repair
----------------------------------

Release 3.0 writes the ``IGNORED`` flag of ECO 2 into the register block as
base logic (``ignored_q``, held true) and lays the top out again on release
2.1's tile. Since release 3.0 the ECO 2 section above describes release 2.2
alone, which builds from commit 9731733. The floorplan, spine, channels,
grid, straps, pins and spare plan are release 2.1's. Placement, the clock
tree, repair, routing and fill are new, and the repair is planned as below.

Port references
~~~~~~~~~~~~~~~

The unit's constraints count every ``clk`` port budget from the register
nearest the mean clock arrival over the top's own registers, because sign-off
counts them so and skips the tiles in that mean. Flat timing counts them
from the mean over all 21,685 registers of the unit. On release 2.1's
routed layouts the tiles' registers were clocked about 11 ps ahead of the
top's, so flat timing read input hold about 11 ps harder than the top's own
view and output hold about 11 ps easier, and one margin paid for both on
every path.

The repair stages read a copy of the functional constraints written by
``make unit-mean-sdc`` (``scripts/repair_sdc.py``). It takes two references
at each repair stage, on that stage's own tree and on wires estimated from
placement. One is the register nearest the unit's mean, in which each tile
instance stands for its 2,324 registers at the arrival at its clock pin
plus the tile's own mean insertion (164.5, 118.5 and 92.3 ps at SS, TT and
FF, from the tile's clock check). The other is the register nearest the
top's own mean. Input hold and output setup count from the earlier of the
two and input setup and output hold from the later, with hold budgets
ordered at FF and setup budgets at SS, so that the repair closes both
references. Every other stage and sign-off read the unit's constraints.

=====================================  ===========  ===========  ===========
Mean ``clk`` arrival (ps)              SS           TT           FF
=====================================  ===========  ===========  ===========
Release 2.1, routed, whole unit        331.9        240.5        190.2
Release 2.1, routed, top's registers   344.3        252.3        201.5
Release 3.0, repair stages, unit       355.8        --           205.7
Release 3.0, repair stages, top        350.4        --           207.3
Release 3.0, routed, whole unit        327.5        239.1        189.0
Release 3.0, routed, top's registers   329.3        243.1        194.4
=====================================  ===========  ===========  ===========

The routed figures come from flat timing and the stage figures from the
global route log of the release's layout (``runs/unit-repair-1.rst``,
layout I; release 2.1's from ``unit-hold-margin-1`` and its rebuild). The
new tree puts the whole unit's mean within 6 ps of the top's own at every
corner, against 11 to 12 ps on release 2.1. The repair stages time the
clocks before any wire is routed. On the release's layout their two
references lie 0.3 ps apart at FF and 7.7 ps apart at SS, the top's own
being the earlier at both. The rest of the offset between the repair's
references and flat timing's is measured in each class's change below.

Hold margins by class
~~~~~~~~~~~~~~~~~~~~~

Repair fixes the worst hold of each end to exactly its margin, and routing
and the judging view then move it. A class's margin is therefore the floor
that it must keep in the view that judges it plus the change of its worst
slack from global route to that view. Port classes are judged flat and in
the top's own view, with floors of +10 and +5 ps. Classes inside the top are
judged in the top's own view at +5 ps, and its functional classes flat at
+10 ps too. Scan hops keep +5 ps in both. ``make hold-classes-unit`` measures
every class in the stage, own and flat views, and ``make hold-margins-unit``
writes ``flow/unit/hold_margins.tsv`` from three layouts: release 2.1, the
trial of ``unit-hold-margin-1`` and the first new top (``new_top_1``, at a
10 ps margin).

A change is counted only on a layout whose stage timed the class against
the reference that the repair copy now uses. Release 2.1's stages chose
their port references before any wire was estimated, 26 ps later than
sign-off's at FF, so its port classes are left out. The trial's copy
counted output hold from the unit's mean, so its output classes are left
out. Its inputs and every internal class count.

=========================  =========  ==========  ==========  =============
Class                      Own        Flat        Margin      Repair
                           change     change
=========================  =========  ==========  ==========  =============
Probe inputs               +10.2      +11.0       21.0        12.5 + 8.5
Register port inputs       +1.3       +0.9        10.9        12.5
Load inputs                +10.6      +11.5       21.5        12.5 + 9.0
``store_ready`` inputs     +11.3      +12.7       22.7        12.5 + 10.2
``scan_in`` to registers   +4.6       +5.6        15.6        12.5 + 16.0
``scan_in`` to tiles       +22.9      +18.5       28.5        12.5 + 16.0
Register port outputs      +5.1       +4.9        14.9        12.5 + 2.4
Registers to registers     +5.5       +2.5        12.5        12.5
Registers to tiles         +3.2       +1.9        11.9        12.5
Scan hops                  +3.5       +2.8        8.5         12.5
=========================  =========  ==========  ==========  =============

Changes are in ps, the larger over the counted layouts, and the other
classes, far above their floors, are in ``flow/unit/hold_margins.tsv``.
The repair takes one margin, the largest of the internal classes (12.5 ps
at global route and 10.5 ps after the tree). A port class above it carries
the rest as a lower minimum delay in the repair copy
(``UNIT_PORT_HOLD_EXTRAS``), and the scan inputs share one budget, so those
to registers take the tiles' margin. Scan hops are repaired to 12.5 ps where
8.5 ps would do, since the repair cannot give an internal class less than
another.

Setup is repaired to 45 ps at global route and to 10 ps after the tree.
With 5 ps at global route, one new top ended the count collector's sum at
+36.8 ps flat, under the 40 ps that the top keeps, while its own view at
global route read +39.0 ps. Repairing 45 ps after the tree as well, on
wires estimated from placement, upsized more and cost 0.02 mW of the
sustained workload's power.

The leaf clusters of the top's clock tree hold 30 registers. With 20, as in
release 2.1, the new tree took 1.290 mW of the sustained workload's power
against release 2.1's 1.230 mW, and the unit's 26.635 mW missed the 26.60
mW target. With 30 the tree takes 1.241 mW and the unit 26.585 mW
(``runs/unit-repair-1.rst``).

Scan order
~~~~~~~~~~

Scan hops join flops whose clocks come from different leaves of the tree
when the chains are stitched by place before the tree. A stage after the
tree (``flow/unit/scan_order.tcl``) walks each of the top's chains leaf by
leaf from its scan input and rewires the scan inputs alone. It keeps every
chain's flops, ports and last flop, the ``reg_clk`` spare pairs together and
at least 8 flops from the chain ends, and writes the order to
``scan_chains_ordered.tsv``, which the routed chain check and the flush read
(``runs/scan-order-1.rst``).

Tile pins
~~~~~~~~~

The tile's sign-off charges the slews that the top gives its input pins,
and the frozen tile was repaired against a fixed allowance. The repair
reads a copy of the tile's slow view in which every input pin's transition
limit is release 2.1's worst slew of its group on global route's estimate,
less 5 ps (``constraints/tile_pin_slews_release_2.1_grt.tsv``). ``make
check-tile-pin-slews-grt`` holds every group to those figures at global
route, and ``make check-tile-pin-slews-routed`` holds the routed top to
release 2.1's extracted figures (``constraints/tile_pin_slews_release_2.1.tsv``).
The estimate reads up to 39 ps off the extraction by group, so each check
compares like with like (``runs/tile-pin-slews-grt-1.rst``). Each group's
charge is the larger of what its slews cost at SS and at FF on the tile's
own extraction, since sign-off's check of the charges times both corners: on
the head's layouts ``rst_n`` cost 4.8 ps at SS and 5.1 ps at FF
(``runs/mend-signoff-2.rst``).

Release 4.0: the 1 GHz grade
----------------------------

Release 4.0 closes release 3.0's function at 1.000 ns on the same die, pins
and grid, with both levels synthesized and laid out anew. The grade's file
is ``constraints/grade_1000.tcl`` and its sign-off configurations are
``signoff/vix_tile_1000.toml`` and ``signoff/vix_unit_1000.toml``; ``make``
builds the grade at the head, and release 3.0 builds from commit 1bb8170.

Short classes at 1.0 ns
~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0's routed layouts, timed at 1.0 ns with sign-off's constraints,
missed on these classes at SS (``runs/grade-1000-measure-1.rst``); shift
mode had none:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Cause
   * - ``u_store.lane_count_q`` to ``lane_count``
     - -68.3
     - the 900 MHz split left the tile 160 ps
   * - ``load_a_valid`` to ``u_staging_a.ready_q``
     - -65.3
     - the credit loop: the beat's accept feeds an adder, a subtractor and a compare
   * - ``u_staging_*.read_q`` loop
     - -54.8
     - the step: one read pointer bit drives 55 rotation selects, then the frontier's compare and the retire select
   * - scan ports in ``func``
     - -49.0
     - the 900 MHz split left the tile 170 ps
   * - ``u_control.done_q`` to ``lane_done``
     - -37.6
     - the 900 MHz lane split
   * - ``read_q`` to ``u_frontier.step_count_*``
     - -36.8
     - the step, as above
   * - ``u_frontier.step_hit`` to ``u_store``
     - -35.2
     - the compaction's select into the store buffer
   * - ``u_staging_b.remaining_q`` loop
     - -23.0
     - the beat count's subtractor
   * - count collector, ``pair_sum_q`` to ``quad_sum_q`` (top)
     - -8.4
     - a 32-bit ripple sum

Laid out anew at 1.0 ns, release 3.0's RTL came within reach: the step
loop kept +36.7 ps flat, the top over +40 ps in its own and flat views, and
the tile's worst classes were its load data inputs and scan outputs near
+20 ps. What missed was the tile's area: its repair took the tile to
63.03% at global route against the spare check's 63.0%.

Tile budgets and slew allowance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's port budgets are derived again from release 3.0's routed top
(``scripts/tile_pin_arrivals.tcl``, ``runs/tile-budgets-1000-1.rst``): the
unit's budget, the top's buffer and wire delay at SS and 5% early and late
derate on the top's tree ahead of the tiles (197.3 ps), rounded up to 5 ps.

==========================  ===========  ===========  ============  ============
Port group                  Unit budget  Top's delay  Tile budget   900 MHz
==========================  ===========  ===========  ============  ============
``load_*_valid`` in         500 ps       61.7 ps      585 ps        630 ps
``load_*_data*`` in         500 ps       155.9 ps     680 ps        630 ps
``store_ready`` in          500 ps       71.8 ps      595 ps        585 ps
``load_*_ready`` out        500 ps       60.7 ps      585 ps        580 ps
``store_*`` out             450 ps       112.3 ps     585 ps        570 ps
``seg_*`` in                --           220 ps       300 ps        300 ps
``lane_*`` out              --           --           600 ps        840 ps
``scan_in``, ``scan_out``   250 ps       --           720 ps        830 ps
(func)
==========================  ===========  ===========  ============  ============

The data inputs carry the top's hold buffers and the valid inputs do not,
so the two take budgets of their own, and the credit loop gains 45 ps. The
ready outputs took 55.5 ps on release 3.0's top and 60.7 ps on the first top
laid out at 1.0 ns, which failed the arrival check by 0.2 ps at 580 ps;
the tile keeps over 150 ps of setup on them, so they get 585 ps (with 590
ps synthesis took a build 22.6 um2 larger, which overfilled the tile). On
release 3.0's top at 1.0 ns the lane status reached the lane ports with 729
ps to spare, so the tile now has 400 ps for it; the scan hops keep 280 ps a
side, as at 900 MHz, and 440 ps between. The tile bounds ``rst_n`` to 600
ps in ``func`` (398 ps of the top's wires before it, measured on release
1.0's top) and 9,600 ps in ``shift``. On the 1.0 ns top the wires take 448
ps, which gives 550 and 9,550 ps; two trials with those moved the tile's
synthesis and failed the store outputs' arrival check or its load data
inputs' setup, so the split stays open
(``runs/tile-reset-bound-1.rst``). The crossings between ``clk`` and ``reg_clk`` are bounded to
1,000 ps.

The slew allowance (``constraints/tile_slew_allowance_1000.tcl``) is the
charge that release 3.0's routed tile paid for release 3.0's routed slews,
plus 2 ps, rounded up to 5 ps. Those slews, rounded up to 5 ps, are the
grade's tables: ``constraints/tile_input_slews_1000.tsv`` on the
extraction and ``constraints/tile_input_slews_1000_grt.tsv`` on global
route's estimate. The new top's repair limits the nets into tile pins to
the global route figures less 5 ps, ``make check-tile-pin-slews-grt`` and
``check-tile-pin-slews-routed`` hold the top to the two tables, and ``make
check-tile-pin-arrivals`` holds the routed top's delays to the tile's
budgets. Release 3.0 held its top to release 2.1's slews, which are looser
than the allowance (195.5 ps on ``load_a_*`` against 165 ps).

RTL for timing
~~~~~~~~~~~~~~

A module changes only for a class that a report at 1.0 ns shows short, in a
form that keeps every register's cycle behaviour, and each changed module
is proved equal to release 3.0's by the equivalence tool (``make
rtl-equivalence``, ``formal/rtl_equivalence.tsv``). One module changed:

* ``vix_tile_staging``: the staging buffer's next ``ready_q`` is formed for
  both outcomes of the beat from registers alone (``ready_stay``, with the
  write group as it stands, and ``ready_advance``, with the next group), and
  ``load_valid`` with ``ready_q`` selects between them last. The credit
  limit, the count and every register are release 3.0's; the proof pairs
  563 registers one to one. On release 3.0's tile the class was -65.3 ps;
  on the routed 1.0 ns tile with the inputs charged it went from +32.4 to
  +90.8 ps (``load_a_valid``) and from +35.2 to +99.4 ps (``load_b_valid``),
  for 5.6 um2 of synthesis area.

Laid out anew at 1.0 ns, the other classes of the table above were no
longer short, and the forms tried for them were not taken:

.. list-table::
   :header-rows: 1

   * - Class and form
     - Result
     - Taken
   * - Step loop: a copy of ``read_q[3:0]`` for the rotation, 8 flops
     - the loop moved to the copy at +40.3 ps, from +46.1 ps without it
     - no
   * - Staging clock-gate enables with ``load_valid`` entering last
     - +42.0 ps against +43.8 ps; synthesis builds the same gates, and the
       tile filled 63.31%
     - no
   * - Step results into the store buffer, both sums computed ahead and the
       hits selecting late
     - +118.6 to +144.3 ps on a class already over +100 ps, for 15.7 um2;
       the sized netlist check failed at 63.2%
     - no
   * - Count collector, Brent-Kung sums with kept stage nets
     - +57.9 to +144.1 ps after the top's tree for 25.5 um2 of the top; the
       top laid out at 1.0 ns kept over +40 ps on the unchanged sum
     - no

The frontier step stays one cycle, ``MERGE_WIDTH`` stays 8 and no stage was
added anywhere, so the match latency stays 3 cycles. The broken copies that
the equivalence must fail on are a credit limit one higher and sign-off's
surviving tile mutant 24 (``tests/equivalence/``).

The tile's repair and area ledger
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's repair loads its outputs with sign-off's 30 fF
(``TILE_CONTEXT_SDC``), since with the tile's own 5 fF the scan outputs kept
+19.7 ps in sign-off's view, and repairs setup to 20 ps at global route,
since 5 ps left the load data inputs at +10.6 ps (``grade-1000-tile-1``).
Bounding the sizing to a cell's own area turned upsizing into threshold
swaps and saved no area, and dropping the margin after the tree only moved
the repair later.

The ledger counts every um2 of the tile at global route against release 3.0
at 900 MHz, by the cells' names; the floorplan check's sized netlist and
the spare check's utilization are the two bounds (63% of the 3,401.2 um2
core, 2,142.8 um2).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0, 900 MHz
     - 1.0 ns, release 3.0's RTL
     - 1.0 ns, head before the class margins
     - 1.0 ns, head
   * - Synthesis
     - 1,736.6 um2
     - 1,737.6 um2
     - 1,739.1 um2 (the staging form +1.5)
     - 1,739.1 um2
   * - Sized scan netlist, 1.12 times (bound 2,142.8)
     - 2,133.3 um2
     - 2,134.5 um2
     - 2,136.2 um2
     - 2,136.2 um2
   * - Logic after repair (sizing and rebuilt cones)
     - 1,926.9 um2
     - --
     - 1,939.7 um2
     - 1,923.4 um2
   * - Setup buffers
     - 42.6 um2
     - --
     - 46.0 um2
     - 60.0 um2
   * - Hold buffers
     - 32.0 um2 (395)
     - 318 after the tree
     - 38.9 um2 (489)
     - 26.6 um2 (341)
   * - Clock tree
     - 24.9 um2
     - --
     - 25.0 um2
     - 25.0 um2
   * - Taps, port buffers, spares
     - 91.4 um2
     - 91.4 um2
     - 91.4 um2
     - 91.4 um2
   * - Area at global route, utilization
     - 2,118 um2, 62.27%
     - 2,144 um2, 63.03% (fails)
     - 2,141 um2, 62.95%
     - 2,126 um2, 62.51%

Before the hold repair by class, setup sizing and rebuilt cones took 12.8
um2 more than at 900 MHz and the hold buffers 6.9 um2 more. The repair by
class below took 12.3 um2 of hold buffers back; with the threshold check
its setup repair buffers more (14 um2) and sizes less (16 um2), and the
head ends 15 um2 under the tile before it, 16.8 um2 under the bound. The
sized netlist check keeps 6.6 um2.

The tile's hold repair
~~~~~~~~~~~~~~~~~~~~~~

The tile's hold repair is planned by path class, as the top's is since
release 3.0. ``flow/tile/hold_classes.tsv`` lists 13 classes by the kind of
their start and end: each group of input ports into registers, ``scan_in``
into SI, ``scan_en`` into SE, registers to each group of outputs, registers
to registers, scan hops into SI and registers to the clock gates' enables.
``make hold-classes-tile`` takes the worst hold slack at FF of each class in
three views of one layout:

=====  ============================  =====================  ===========================================
View   Layout                        Wires                  Constraints
=====  ============================  =====================  ===========================================
stage  ``8_global_route.odb``        estimated from the     the layout's, ``scan_en`` free, with the
                                     routes it keeps        tile's own port budgets
own    ``final.odb``                 FF extraction of       sign-off's, both modes
                                     ``make
                                     signoff-slack-tile``
flat   the unit's and the tile's     ``final.spef`` of      the unit's, both modes, worst of the eight
       routed netlists               both levels            tile instances
=====  ============================  =====================  ===========================================

In the flat view a port class takes the paths through that pin of each tile
instance. Every class keeps +5 ps in its own view and in the flat view, and
``make check-hold-floors-tile`` holds the final layout to that in both and
in the sign-off run's own slacks, which read up to 0.5 ps under the own view
on the load data inputs. ``scan_en`` to SE is timed in the stage view alone,
since sign-off and flat timing hold ``scan_en`` low.

A class's margin is its floor plus the change of its worst slack from the
stage to the view that judges it, the larger over the layouts that ``make
hold-margins-tile`` reads (``flow/tile/hold_margins.tsv``, seven layouts of
``runs/tile-hold-1.rst``). The margins that bind are these:

========================  =========  ==========  ==========  =============
Class                     Own        Flat        Margin      Repair
                          change     change
========================  =========  ==========  ==========  =============
Load data inputs          +5.6       -3.5        10.6        6.8 + 4.4
Segment inputs            +3.0       -42.0       8.0         6.8 + 1.8
``scan_in`` to SI         +5.3       -20.3       10.3        6.8 + 4.1
Scan hops                 +1.8       +1.8        6.8         6.8
Registers to registers    -0.9       +1.1        6.1         6.8
========================  =========  ==========  ==========  =============

Changes and margins are in ps. The repair takes the largest margin of the
internal classes that it pads, the scan hops' 6.8 ps, after the tree and at
global route, and pads only the ends under it (``tools/README.rst``). A port
class above it carries the rest in a repair copy of the constraints
(``TILE_PORT_HOLD_EXTRAS``), with 0.6 ps more, by which the checkpoint read
back times the load data inputs under the repair's target. The other
classes stand 6 to 100 ps over their margins at global route.

The load data inputs' change ran from 2.1 to 5.6 ps over the seven layouts,
because their worst end moves from layout to layout. A new layout can
therefore raise their margin, and you should run ``make
check-hold-floors-tile`` on every final layout and add a layout that misses
to the margins.

Setup repair swaps cells to other thresholds in both directions, and a
faster threshold shortens every hold path through the cell. The layout
keeps such a swap only where the cell's worst hold slack at FF before the
repair, less the delay that the swap removed, keeps the hold margin. The
paths through a flop's outputs include its scan hop. A swap that hold does
not cover goes back to the cell's former threshold at its new size, and
setup is then repaired again without threshold swaps
(``flow/common/thresholds.tcl``). ``make thresholds-selftest`` shows the
check taking back a flop that hold does not cover. Repairing setup without
threshold swaps and making the swaps in a stage of their own cost 1.1% of
the core and 62 more hold buffers, because that repair sizes cells instead
and gives up the swaps to slower thresholds.

With these settings the tile takes 341 hold buffers by global route,
against 489 at the head of ``grade-1000-tile-1``, and 62.51% of its core
against 62.95%. It keeps +6.6 ps of hold and +32.6 ps of setup in sign-off's
view.

The top at 1.0 ns
~~~~~~~~~~~~~~~~~

The top keeps release 3.0's floorplan, repair copy, margins and settings.
Laid out with the 1.0 ns tile it kept +70.8 ps of setup and +10.2 ps of
hold in its own sign-off and every one of its 33 class floors, with 172
hold buffers at global route (``grade-signoff-1000-3``). Its class margins
were derived again on the grade's first whole sign-off
(``grade-signoff-1000-1``). Every internal class needs at most 12.4 ps,
under the repair's 12.5 ps. The stage view reads the repair copy, whose port
budgets carry the extras, so a port class's derived margin is short by its
extra: with it added, the load and ``store_ready`` inputs need 1.9 and 1.3 ps
more than their committed margins. Both kept their flat floors (+15.3 and
+28.4 ps against 10 ps) without a buffer, so no margin changed.

At 1.0 ns the top's repair drove some scan hops through pairs of
inverters, a clock inverter among them, and replaced one scan output
buffer by two inverters and a load-slew buffer. The scan order stage and
the floorplan check follow a chain through buffers and even counts of
inverters of either kind.

Release 5.0: the narrow outline
-------------------------------

Release 5.0 is release 4.0's RTL and function at 1.000 ns in the slot of
the processor's second floorplan, at most 260 um wide, with the load and
store interfaces on its top and bottom edges as before. The outline is a
setting of the flow: ``OUTLINE`` names a file in ``flow/outline/`` that
gives the tile's die, the spine's height, the spare plans and regions, the
top's repair of the lane crossings, the pin checks and ``PART``, which
names the part's budgets, slew tables, sign-off configurations, power
sources and hand-off tables. ``make`` builds the narrow part
(``signoff/vix_tile_narrow_1000.toml``, ``signoff/vix_unit_narrow_1000.toml``),
and ``make OUTLINE=wide`` the wide part of release 4.0 from the same
scripts. Release 4.0 itself builds from commit ead2584.

Outline
~~~~~~~

The tile's die lies on its 1.08 by 0.54 um floorplan steps with a 1.08 um
margin, and the top places four tiles in a row with channels of about 5 um
and side margins of 5 um. The widest tile for 260 um is 58.32 um (four
tiles, three channels and two margins take 258.282 um on the site grid; the
next step, 59.40 um, takes 262.6 um). A core no smaller than release 4.0's
then needs 63.18 um of height:

=========================  ===================  ====================
Figure                     Release 4.0 (wide)   Release 5.0 (narrow)
=========================  ===================  ====================
Tile die                   79.92 x 45.90 um     58.32 x 63.18 um
Tile area                  3,668.3 um2          3,684.7 um2
Tile core                  77.76 x 43.74 um     56.16 x 61.02 um
Core area                  3,401.2 um2          3,426.9 um2
Aspect, width over height  1.74                 0.92
Pins on the bottom edge    623, every 0.121 um  623, every 0.087 um
Channels                   5.04, 4.90 um        5.04, 4.90 um
Spine                      128 rows, 34.56 um   164 rows, 44.28 um
Port strips                12 rows, 3.24 um     12 rows, 3.24 um
Unit die                   344.682 x 132.84 um  258.282 x 177.12 um
Unit area                  45,787.6 um2         45,746.9 um2
Bumps                      7 x 3 at 50 um       5 x 4 at 50 um
=========================  ===================  ====================

The die is twice the tile rows, the spine and the two strips high, so
45,788 um2 leaves at most 164 spine rows: 165 rows (44.55 um) would take
the die to 45,816.6 um2. The top's own area is the die less the eight
tiles, about 16,270 um2, of which its cells take about a fifth (3,255 um2
at the first narrow top), so the spine is sized for routing, not for area.
The specification's limits cap the tile at 3,700 um2 and the die at 260 um
and 45,788 um2.

Tile budgets before the tile's synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane net crosses its tile on M7, 63 um instead of 46 um, so the top's
delays into and out of the tile pins grow. The budgets are taken from a
trial narrow top placed and routed on a placeholder tile, the abstract of
the narrow outline and pin plan with release 4.0's timing views, before the
narrow tile is synthesized, and then held. Each group keeps at least 5 ps
over the trial, rounded up to 5 ps (``runs/narrow-trial-1.rst``, layouts A
and B):

=========================  ===========  ===========  ============  ============
Port group                 Unit budget  Trial need   Narrow        Release 4.0
=========================  ===========  ===========  ============  ============
``load_*_valid`` in        500 ps       613.5 ps     620 ps        585 ps
``load_*_data*`` in        500 ps       661.1 ps     670 ps        680 ps
``store_ready`` in         500 ps       606.3 ps     615 ps        595 ps
``load_*_ready`` out       500 ps       595.1 ps     605 ps        585 ps
``store_*`` out            450 ps       593.4 ps     600 ps        585 ps
``rst_n``, func and shift  1 and 10 ns  510.0 ps     485, 9,485    600, 9,600
=========================  ===========  ===========  ============  ============

The need is the unit's budget, the top's buffer and wire delay at SS and
5% early and late derate on the latest clock at a tile pin. For ``rst_n``
the trial's delay is the top's from the unit's pin to the farthest tile
pin, and the tile keeps the unit's bound less that and 5 ps. The segment
bus (300 ps), lane status (600 ps), ``scan_en`` (600 ps) and scan ports
(720 ps) keep release 4.0's split, since the trial gave each more room
than release 4.0's top did. The slew tables take the larger of the two
trials plus 5 ps, and the allowance is the charge that those slews cost a
narrow tile laid out with release 4.0's constraints, plus 2 ps, rounded up
to 5 ps. The input allowance falls by 10 ps on ``load_b_data*`` and by 5 ps
on ``seg_*``, ``rst_n`` and ``scan_in*``, and rises by 5 ps on
``load_a_data*``.

The first real narrow top on these budgets downsized its input port
buffers and slowed its output buffers, since the top times the crossings
through the tile's view with more than 150 ps to spare, and it needed
607.3 ps of the store outputs' 600. The narrow flow therefore holds every
cell between a lane pin and a tile pin out of the top's repairs
(``plan::hold_crossings``, finding 41), and the trial was repeated with
that flow (layout B) inside the same budgets. On the narrow top the
repair's transition limits, ``make check-tile-pin-slews-grt``, ``make
check-tile-pin-slews-routed`` and ``make check-tile-pin-arrivals`` confirm
the budgets.

The narrow tile
~~~~~~~~~~~~~~~

The tile keeps release 4.0's RTL, pin order, grid layers and flow, on the
taller outline. Its 623 pins lie on the bottom edge, the one that faces the
spine, one every 0.087 um, alternating between M3 and M5 on their own
tracks. The placer follows the pins: staging A lies over the load A pins at
the left (its cells' median at x = 10.9 um), staging B over the load B pins
at the right (46.3 um), the store buffer and the compaction over the store
pins in the lowest 20 um, and the frontier step between the staging buffers
(x = 25 to 37 um, y = 20 to 28 um). The taller tile gives each region depth
instead of width, so the load fan-in runs up to 60 um from the pin edge.
Global route found its tightest gcell at 80% of what detailed routing can
fill, along the pin edge, with no gcell over 100%
(``make congestion-images``, ``doc/images/vix_tile_congestion_narrow.png``).

The grid is release 4.0's: M1 and M2 rails, M5 pairs every 3.6 um and M6
pairs every 5.4 um, the parent's M7 straps at 10.8 um from the tile's
origin. The narrow tile's drop map at virus power reads 0.17% on VDD and
0.41% on VSS, against the tile's 0.8%, and the worst instance at 1.25 times
virus power reads 1.24% (``u_tile_6``, VSS, in the rows along the pin edge).
No region of the map needs more metal, so no M4 strap is added, and the M4
tracks stay with the window shifters and the load fan-in.

The tile takes 62.51% of its core with its spares at global route and in
its final layout (61.94% without), and its sized netlist 62.5%, within the
area checks' 62% and one point. Its repair, hold by path class, threshold
check and area ledger are release 4.0's. The hold margins derived again on
the first narrow layout raised one port class over the repair's target: the
scan outputs need 13.3 ps, so their extra in the repair copy is 6.5 ps
instead of 2.7 ps. The head's margins (``flow/tile/hold_margins_narrow.tsv``)
are taken over release 5.0's layout and the head's first, on which the load
data inputs lost 6.3 ps from global route to sign-off: their margin is
11.3 ps, and the load inputs' extra is 6.1 ps, which also carries the 1.6 ps
by which that checkpoint read back under the repair's target
(``runs/mend-hold-1.rst``).

Each input's port buffer stands at the core point nearest its pin and stays
there once legalized, and the pin's own net is held from every repair after
detailed placement. All wire between a pin and its first cell counts in the
pin's load in the tile's timing view, and the top buffers its crossing for
that load. The port buffers are held from repairs, so the hold repair of the
load inputs, at their 6.1 ps extra, had put 87 buffers on the pins' own nets
up to 26 um away, and 72 pins carried more than 2 fF
(``runs/mend-power-1.rst``). The data inputs' delay cell at the pin is
therefore HB2xp67, about 18 ps at FF, which covers the load inputs' margin
without a hold buffer on the pin's net.

The tile's synthesis weighs power under the virus: by what moves at
``u_tile_0``'s ports in the bench's virus run on the RTL, 1% of power is
worth 0.18% of area (``TILE_SYNTH_POWER``). That is the largest weight tried
whose scan netlist keeps the sized utilization within 62% and one point:
1756.9 um2 from synthesis, 62.9% sized, against 1751.2 um2 without the
weight. At 0.3 the routed tile drew 0.057 mW less than at 0.18, but its
scan netlist came to 63.2% sized.

The narrow top
~~~~~~~~~~~~~~

The top's floorplan script derives the die from the tile's abstract, so the
narrow die, the channels (5.04 and 4.90 um), the strips and the 164-row
spine follow from the outline's settings alone. Each lane's 534 load and
store pins lie on M7 straight across the tile from the pins that they feed,
lanes 0 to 3 on the top edge and 4 to 7 on the bottom edge. Over each tile
911 M7 tracks run, and the 11 M7 straps with 0.1 um of clearance take 128,
which leaves 783 for the 534 crossings (68%, and about 80% inside the load
and store pin fields). Global route of the narrow top ends with no overflow
and 38% of M7 in use. Its estimate puts 38% of the die over what
detailed routing can fill, most of it in the pin fields over the tiles, and
the tightest gcells, at 136%, where the lane nets drop from M7 to the lower
tiles' pins at the spine's edge (release 4.0: 2.3% of the die, 118% at
worst). Detailed routing leaves no violation.

The spine is placed by the same regions as before: the controller, register
block, searchers, probe arbiter and reset synchronizers in the left 137.3
um of the spine between the lane bands (2,001 um2 at the 0.38 density), and
each lane's segment and count registers in a 2.7 um band along its tile's
pins. The count collector and segment writer are left to the placer, which
puts them over the middle of the spine.

The clock pin is on the top edge over the middle channel. On the taller die
the wire from the pin down the channel to the root in the spine is 67 um
long, and the port's own driver gave the root a 73.7 ps edge, over the 60
ps clock slew limit, so a trunk buffer (BUFx12) under the pin in the top
strip drives it (``UNIT_CLOCK_INPUT_BUFFER``). The root feeds the four column
taps, 63.36 um apart, each of which drives the two tile clock pins of its
column and the register root of the top's registers there. Two columns take
one delay stage each to meet their tiles' registers.

The bump array is centred on the die, 5 by 4 pads at 50 um from (29.1,
13.6) um, and feeds the M8 and M9 mesh. The top's drop at virus power is
1.05% on VDD and 1.10% on VSS, against the top's 1.6%.

Every cell between a lane pin and a tile pin is dont-touch before each of
the top's repairs, so that no pass slows the crossings that the tile
budgets count on (finding 41). The repair of slew and load on the global
routes reads ``test_mode`` free, as the tile pin slew checks do: held at 0
by the constraints, its net got only a nominal slew, and one layout left it
at 176.8 ps at ``u_tile_0``'s pin on global route's wires, against the 105
ps that the check allows (``flow/unit/plan.tcl``). Read free at placement
and after the tree as well, it moved the placement, and a load B crossing
then reached 136.2 ps against its 130 ps, so only the repair on the global
routes reads it free.

The top times a crossing through the tile's view, not against the tile's
budget, so a crossing into a tile whose own path is short can take more
than the budget leaves it: the mended tile's first top kept a BUFx3 that
the repair after the tree had put on a ``store_ready`` crossing, and the
crossing needed 621.0 of the tile's 615 ps. After setup repair on the
global routes, each crossing within 25 ps of its group's budget (the tile's
budget less the unit's and the derate, as the tile pin arrival check counts
them) has each buffer between its port buffer and the tile changed to the
SLVT buffer that gives the crossing the least delay
(``plan::size_crossings`` in ``flow/unit/plan.tcl``). Larger buffers of the
same threshold gave no gain, since the port buffer's wire over the tile
sets most of the delay; two ``store_ready`` buffers took BUFx6f, and the
crossing needs 608.6 ps. The 25 ps cover the step from global route's wires
to the extraction, 18 ps on that crossing. The hold margins derived again on the first
narrow layout (``flow/unit/hold_margins_narrow.tsv``) raise the probe
outputs to 12.7 ps, 0.2 ps over the repair's 12.5 ps, which their extra now
carries; every other class needs less than release 4.0's margins.

Each load data crossing is one net from its port buffer to the tile pin,
held from every repair from global placement on, and its port buffer is
sized crossing by crossing (``flow/unit/drivers.tcl``,
``UNIT_LOAD_DRIVERS``). The repair had put a BUFx12f beside the port buffer
in the strip on 251 of the 2,048 crossings, to meet the tile pin slew
tables; under the virus each drew about twice the internal power of a port
buffer (1.04 against 0.45 uW on average) and loaded it with another 2.4 fF. Now every port buffer takes the smallest
cell of an LVT ladder from BUFx4f to BUFx16f whose tile pin slews, rise
and fall, stay within the global route table
(``constraints/tile_input_slews_narrow_1000_grt.tsv``) less 15 ps, the
spread of that estimate between layouts (finding 47): at global placement
on placement's estimate, from the ladder's foot, and on the global routes
again, upwards only, since hold was repaired at the placed sizes. The
sizes follow the crossing, not its group, since one crossing in eighty
needs more than BUFx4f. On the head's top, 26 port buffers grew on the
global routes (18 to BUFx6f, 1 to BUFx8, 2 to BUFx10, 2 to BUFx12f, 3 to
BUFx16f), and two ``load_b_data`` crossings stay over the 15 ps margin at
BUFx16f (by 7.9 and 1.4 ps) though within the table itself; their slew is
the wire's own. The load data reach the tile pins 75.4 ps after the unit's
pins instead of 114.5 ps, and the top's own virus power fell by 0.300 mW
(``runs/crossing-drivers-1.rst``).

Virus power
~~~~~~~~~~~

Under the virus the narrow unit draws 45.593 mW against the 44.9 mW target
(``runs/narrow-power-1.rst``). The tiles draw as before (4.701 mW each), and
the top's own power rises from 6.384 to 7.988 mW, almost all of it in the
input port buffers, whose crossings are 63 um long in M7 pin fields about
80% full: their switching power rose by 0.9 mW, against the 0.6 mW that the
plan assumed, and the repair's buffers on the crossings took 0.5 mW more.
Keeping the repair off the data crossings saved 0.37 mW but broke the slew
tables that the tile's budgets were fixed on, so the target is open.

Spares on the narrow outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels keep release 2.1's clusters, cells and reach bounds, placed
again for the new outlines by ``scripts/spare_plan_narrow.py``
(``flow/tile/spare_plan_narrow.tsv``, ``flow/unit/spare_plan_narrow.tsv``).
Manhattan reach is the same under a quarter turn, so the tile's nine dense
clusters take the wide tile's lattice turned into the taller frontier region
(x = 20.5 to 46.4 um, y = 22.1 to 57.2 um), and the eight sparse clusters
ring the core. The top's 42 control clusters stand in 19 columns over four
levels of the left 124.2 um of the spine, the end columns at every level and
the others at two in turn, and its 16 spine clusters zigzag along the rest.

=========================  =============  ===========  ==================
Region                     Clusters       Bound (um)   Reach (um)
=========================  =============  ===========  ==================
Tile, dense                9              10           9.72
Tile, elsewhere            8              20           18.14
Top, control region        42             10           9.59
Top, rest of the spine     16             20           17.52
=========================  =============  ===========  ==================

All 153 and 928 spare cells stay free at every stage from the spares stage
on, and the spares take 0.57% of the tile's core.

Release 5.1: the virus power (not made)
---------------------------------------

The limits of the narrow unit now carry the virus power as a goal on
``power_mw``, at most 44.9 mW. Release 5.0, signed off before that goal,
draws 45.593 mW, so sign-off of its layouts reports the goal open
(``signoff/pending``). Release 5.1 was to bring the unit within 44.9 mW,
aimed at 44.8 mW for a later change in metal, with every other target of
release 5.0 kept, and was to go on only if a trial of the tile first took at
least 0.08 mW from each tile. It did not, and no release was made.

The account
~~~~~~~~~~~

``make power-account`` splits each level's virus power from its sign-off
run (``runs/virus-power-account-1.rst``). The top's own 7.988 mW are 4.40
mW in the load data crossings (3.03 mW of it their wires, 14.0 fF a
crossing on average, 0.92 mW the port buffers' internal power, 0.23 mW the
repair's 218 buffers), 1.18 mW in the clock tree, 1.12 mW in registers,
0.40 mW in the lane status outputs' cells, 0.24 mW in the store outputs'
port buffers and 0.12 mW in the spares' flops. The tile's 4.7007 mW are
1.59 mW in registers (about 1.15 mW their clock pins), 1.67 mW in logic
(1.10 mW the frontier step's), 0.53 mW in the clock tree, 0.48 mW in repair
buffers, 0.15 mW in hold buffers and 0.24 mW in port buffers.

The tile's figure counts every output at the context's 30 fF, so the store
crossings reach ``power_mw`` only through the tiles, at 0.94 mW for what
the extracted nets switch at 0.49 mW; the top counts nothing on a net that
a tile pin drives. On the narrow top the store data outputs carry up to
35.2 fF at SS, over the context's 30 fF; flat timing in every tile instance
and the tile pin arrival check time them at their real load.

The levers and their worth
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ==============  =============================
Lever                                          Worth           Source
=============================================  ==============  =============================
Crossings one net each, port buffers sized     about 0.17 mW   release 5.0's attempt without
for the tables less 15 ps, no repair buffers                   the repair's buffers, less a
                                                               size step (``narrow-power-1``)
A free track beside the active crossings       none            the lane pins fix each
                                                               crossing's M7 track (finding
                                                               46)
Tile: a tree built for power and sizing        0.0713 to       ``tile-power-trial-1``
recovery, within the tile's limits             0.0750 mW a
                                               tile
Needed from each tile for 44.8 mW with the     0.078 mW        (45.593 - 44.8 - 0.17) / 8
top's lever
=============================================  ==============  =============================

The first lever was later laid out on the head's mended design, with each
port buffer sized for its own crossing rather than its group: 26 of 2,048
grew, and the top's own virus power fell by 0.300 mW, not the 0.17 mW
estimated here (``runs/crossing-drivers-1.rst``). The unit then drew
45.521 mW, still over the goal.

The tile trial built the clock tree of BUFx4 and BUFx6f below its root,
which needed 284 hold buffers against 402, and made cells smaller or slower
where every path through them kept the spare cost of its region, after the
repairs on the global routes and, by threshold alone, on the routed wires.
The staging logic, already under its spare cost, was held. The best within
the tile's limits saved 0.0750 mW a tile; the plan's own spare costs by
region saved 0.0776 mW but left the tile's hold at +4.9 ps, under its +5 ps
floor. A tree of BUFx4 alone overfilled the core. The repairs after a
slower tree give back about 0.1 mW in the logic that they rebuild, and a
third of the tile's power is its registers' clock pins and tree.

What meeting the goal needs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The load data crossings' wires are the largest single term of the top, and
their length follows from the outline and both levels' pin plans, which
this release kept. Shorter crossings (pin plans that bring the lane pins
nearer the tile pins) or less register clock power in the tile (clock
gating in the RTL) would each move budgets or function that release 5.0
fixed first, and are left for a later plan. The sizing recovery stays in
the flow, off in both parts (``flow/tile/settings.mk``), so that the
trial's layouts rebuild.
