fumarole-vix integration
========================

You place ``vix_unit`` as one hardened block, once for each vector core. It
holds the top level's logic and eight copies of the hardened lane tile
``vix_tile``, with its own power mesh up to M9 and its own clock trees. You
bring the two clocks, the two resets, the load, store, probe and register
ports and the scan ports to its pins, and you put VDD and VSS bumps over it.
What the ports do is in the interface specification (``doc/interface.rst``),
and how the block is built is in the plan (``doc/plan.rst``).

Every figure here names the run that made it. Runs named like
``signoff-closure-1`` have a record in ``runs/``. Figures taken from "the
routed top of release 1.0" come from the final layouts that
``signoff-closure-1`` signed off. Releases 2.0 to 3.0 keep those pins, outlines and
bumps, so the figures of its pins and grid still hold; its own layouts,
which ``make tile`` and ``make unit`` write to ``build/vix_tile/`` and
``build/vix_unit/``, give the cell counts, power and drop. Those of release
2.1 are from ``grade-signoff-3``, those of release 3.0 from
``release3-signoff-1``, and those of release 4.0 from
``grade-signoff-1000-3``.

The narrow part (release 5.0)
-----------------------------

Release 5.0, commit 9c08815 (``release-9``), is the unit for the slot of the
processor's second floorplan, at most 260 um wide. Its ports, register map,
clocks, resets and every port's behaviour are release 4.0's, at 1.000 ns.
Only the outline, the pin places, the bumps and every view change, and
this section gives them. Everything later in this document that it does not
replace holds for both parts. Its figures are those of
``narrow-signoff-1``.

The head builds the same part with two faults of the RTL mended (a lane
that never finished on a list out of order, and a job cycle count that a
core reset cleared while the register side still read it), laid out anew on
the same outline, pins, bumps and grid (``runs/mend-signoff-2.rst``). Its
masks and abstracts are new, its tile is signed off, and its unit is not,
because its virus power stays over the goal (below). Where its figures
differ from release 5.0's, this section gives both.

==========================  ===================================================
Item                        Value
==========================  ===================================================
Outline                     258.282 x 177.120 um, a rectangle (45,746.9 um2)
Origin                      The lower left corner, (0, 0)
Rows                        656 rows of 0.054 x 0.270 um sites, the first at
                            y = 0 in orientation N. 184 rows run the full
                            width (4,783 sites), and the 472 beside the
                            tiles are cut to the side margins (92 sites on
                            the left and 91 on the right).
Origin grid                 x on a multiple of 1.728 um, y on a multiple of
                            2.160 um, as for the wide part
Orientations                R0 only (see below)
Tiles                       58.32 x 63.18 um, four in each row at x = 5.040,
                            68.400, 131.616 and 194.976 um, the lower row at
                            y = 3.240 um in MX, the upper at 110.700 um in R0
Placed cells                22,607 in the top and 8 x 13,371 in the tiles,
                            without fill
==========================  ===================================================

The bump array has 5 by 4 pads of 16 um at a 50 um pitch, the first centred
at (29.141, 13.560) um, VDD where column plus row is even and VSS where it
is odd. It is centred on the die, but with four rows MX maps each VDD pad
onto a VSS site, so place the narrow unit in R0, or mirror your own bump
assignment with it. MY and R180 put the M7 pins off their track grid, as for
the wide part.

The lane pins lie on M7 on the top and bottom edges, each straight across
its tile from the tile pin that it feeds, so lane ``k``'s 534 pins fill the
width of tile ``k``'s column in the tile's order (load A, the store port,
load B), with gaps where the unit's M7 straps pass. The ``clk`` pin is on the
top edge over the channel between tiles 1 and 2, and the register, probe,
reset and scan pins are on M4 on the left edge beside the spine. The tables
below are generated from the routed narrow top by ``make pin-table``.

.. pin table narrow begin

======  =====  ====  =========  =======
Edge    Layer  Pins  From (um)  To (um)
======  =====  ====  =========  =======
top     M7     2137  7.248      251.152
bottom  M7     2136  7.248      251.152
left    M4     218   66.636     110.508
======  =====  ====  =========  =======

======  =====  ========================  ====  ====  =========  =======  ======================================================================================================================================
Edge    Layer  Interface                 Lane  Pins  From (um)  To (um)  Ports
======  =====  ========================  ====  ====  =========  =======  ======================================================================================================================================
top     M7     load A                    0     130   7.248      19.152   ``load_a_data[127:0]``, ``load_a_ready[0]``, ``load_a_valid[0]``
top     M7     store                     0     274   21.840     46.160   ``store_data[255:0]``, ``store_mask[15:0]``, ``store_ready[0]``, ``store_valid[0]``
top     M7     load B                    0     130   50.000     61.200   ``load_b_data[127:0]``, ``load_b_ready[0]``, ``load_b_valid[0]``
top     M7     load A                    1     130   70.608     82.512   ``load_a_data[255:128]``, ``load_a_ready[1]``, ``load_a_valid[1]``
top     M7     store                     1     274   85.200     109.520  ``store_data[511:256]``, ``store_mask[31:16]``, ``store_ready[1]``, ``store_valid[1]``
top     M7     load B                    1     130   113.360    124.560  ``load_b_data[255:128]``, ``load_b_ready[1]``, ``load_b_valid[1]``
top     M7     core clock and reset      --    1     129.168    129.168  ``clk``
top     M7     load A                    2     130   133.840    145.744  ``load_a_data[383:256]``, ``load_a_ready[2]``, ``load_a_valid[2]``
top     M7     store                     2     274   148.368    172.688  ``store_data[767:512]``, ``store_mask[47:32]``, ``store_ready[2]``, ``store_valid[2]``
top     M7     load B                    2     130   176.592    187.792  ``load_b_data[383:256]``, ``load_b_ready[2]``, ``load_b_valid[2]``
top     M7     load A                    3     130   197.200    209.104  ``load_a_data[511:384]``, ``load_a_ready[3]``, ``load_a_valid[3]``
top     M7     store                     3     274   211.728    236.048  ``store_data[1023:768]``, ``store_mask[63:48]``, ``store_ready[3]``, ``store_valid[3]``
top     M7     load B                    3     130   239.952    251.152  ``load_b_data[511:384]``, ``load_b_ready[3]``, ``load_b_valid[3]``
bottom  M7     load A                    4     130   7.248      19.152   ``load_a_data[639:512]``, ``load_a_ready[4]``, ``load_a_valid[4]``
bottom  M7     store                     4     274   21.840     46.160   ``store_data[1279:1024]``, ``store_mask[79:64]``, ``store_ready[4]``, ``store_valid[4]``
bottom  M7     load B                    4     130   50.000     61.200   ``load_b_data[639:512]``, ``load_b_ready[4]``, ``load_b_valid[4]``
bottom  M7     load A                    5     130   70.608     82.512   ``load_a_data[767:640]``, ``load_a_ready[5]``, ``load_a_valid[5]``
bottom  M7     store                     5     274   85.200     109.520  ``store_data[1535:1280]``, ``store_mask[95:80]``, ``store_ready[5]``, ``store_valid[5]``
bottom  M7     load B                    5     130   113.360    124.560  ``load_b_data[767:640]``, ``load_b_ready[5]``, ``load_b_valid[5]``
bottom  M7     load A                    6     130   133.840    145.744  ``load_a_data[895:768]``, ``load_a_ready[6]``, ``load_a_valid[6]``
bottom  M7     store                     6     274   148.368    172.688  ``store_data[1791:1536]``, ``store_mask[111:96]``, ``store_ready[6]``, ``store_valid[6]``
bottom  M7     load B                    6     130   176.592    187.792  ``load_b_data[895:768]``, ``load_b_ready[6]``, ``load_b_valid[6]``
bottom  M7     load A                    7     130   197.200    209.104  ``load_a_data[1023:896]``, ``load_a_ready[7]``, ``load_a_valid[7]``
bottom  M7     store                     7     274   211.728    236.048  ``store_data[2047:1792]``, ``store_mask[127:112]``, ``store_ready[7]``, ``store_valid[7]``
bottom  M7     load B                    7     130   239.952    251.152  ``load_b_data[1023:896]``, ``load_b_ready[7]``, ``load_b_valid[7]``
left    M4     probe                     --    68    66.636     80.172   ``probe_req_index[31:0]``, ``probe_req_list``, ``probe_req_ready``, ``probe_req_valid``, ``probe_rsp_data[31:0]``, ``probe_rsp_valid``
left    M4     core clock and reset      --    1     80.412     80.412   ``rst_n``
left    M4     scan                      --    72    80.604     94.956   ``scan_en``, ``scan_in[34:0]``, ``scan_out[34:0]``, ``test_mode``
left    M4     register clock and reset  --    2     95.148     95.340   ``reg_clk``, ``reg_rst_n``
left    M4     register port             --    75    95.580     110.508  ``csr_ack``, ``csr_addr[7:0]``, ``csr_rdata[31:0]``, ``csr_req``, ``csr_wdata[31:0]``, ``csr_write``
======  =====  ========================  ====  ====  =========  =======  ======================================================================================================================================

.. pin table narrow end

Under the virus the head's narrow unit draws 45.521 mW at TT, over the
44.9 mW target (open; the unit's sign-off limits carry it as a goal, and no
release has met it yet). Of the virus power the top's own cells draw
7.707 mW and each tile 4.727 mW (``runs/drivers-signoff-1.rst``); plan the
supply for the figure as measured. Release 5.0 draws 45.593 and 29.891 mW
under the virus and the sustained workload. The static drop at virus power
is 1.13% in the top and 0.52% in the tile, and at 1.25 times virus power the
worst tile instance and rail reads 1.38% (``u_tile_2`` and ``u_tile_6``,
VSS).

The head's load data pins each drive one port buffer, sized for the
crossing behind it: BUFx4f on 2,022 of the 2,048 pins, as before, and a
larger LVT buffer on 26 (BUFx6f to BUFx16f). In the unit's SS timing view,
which ``make views`` writes, those 26 pins present 1.45 to 2.88 fF and the
others 1.19 to 2.22 fF (1.46 fF on average), wire to the buffer included; the view gives each
pin's figure.

The views are those of the wide part, built by ``make views`` at the head,
and the narrow abstracts are the hand-off's own: no earlier release
has them.

The block
---------

==========================  ===================================================  =====================
Item                        Value                                                Run
==========================  ===================================================  =====================
Outline                     344.682 x 132.840 um, a rectangle                    ``signoff-closure-1``
Origin                      The lower left corner, (0, 0)                        ``signoff-closure-1``
Rows                        492 rows of 0.054 x 0.270 um sites, the first at     Routed top of
                            y = 0 in orientation N. 148 rows run the full        release 1.0
                            width (6,383 sites), and the 344 beside the tiles
                            are cut to the side margins (92 sites on the left
                            and 91 on the right).
Origin grid                 x on a multiple of 1.728 um, y on a multiple of      Derived below
                            2.160 um
Orientations                R0 and MX                                            Derived below
Placed cells                22,946 in the top and 8 x 13,305 in the tiles,       ``grade-signoff-1000-3``
                            without fill
==========================  ===================================================  =====================

Place the origin on a point that suits the unit's rows and pins at once. The
rows need x on the 0.054 um site grid and y on two row heights (0.540 um), so
that the unit's bottom row meets yours with the same rail. The lane pins lie
on the kit's M7 tracks (0.064 um pitch) and the side pins on its M4 tracks
(0.048 um pitch), both counted from the unit's origin. The least common
multiples are 1.728 um in x and 2.160 um in y.

Sign-off ran on the unit in R0. MX mirrors it about its horizontal axis, which
swaps the top and bottom edges, so that lanes 0 to 3 then face down. The
outline's height leaves every side pin on the M4 track grid after the mirror,
and the bump array is symmetric about the same axis, so MX keeps the origin
grid and the bump sites above. MY and R180 move the side pins to the right
edge and put the M7 pins 10 nm off their track grid, because the width is not
a whole number of M7 pitches. A rotation by 90 degrees would turn every
layer's preferred direction, so it is not possible.

Views
~~~~~

``make views`` writes the views of the unit into ``build/views/vix_unit/``
and those of the tile into ``build/views/vix_tile/``. They are built from the
final layouts and are never committed. The unit's netlist instantiates
``vix_tile``, so every step that reads the netlist needs the tile's views of
the same kind as well.

======================================  ================================================================
View                                    Use
======================================  ================================================================
GDS                                     Stream merge into the chip's layout, chip DRC and LVS. The
                                        unit's stream holds the tile's layout in every tile instance.
LEF abstract                            Floorplan, placement and routing of the parent. It holds the
                                        signal pins as routed, the VDD and VSS pins on the supply
                                        straps, and obstructions over the outline on every layer in use.
Liberty at SS                           Setup timing of the parent, in ``func``
Liberty at FF                           Hold timing of the parent, in ``func``
Liberty at TT                           Power estimates and typical timing, in ``func``
Netlist without physical cells          Simulation, equivalence and timing with the SPEF
Netlist with physical cells             Physical verification, with fill and tap cells and their
                                        supply connections
SPEF                                    Timing of the unit's own wires in flat or hierarchical timing.
                                        The kit has one set of extraction rules, so one SPEF serves SS,
                                        TT and FF.
SDC for ``func`` and ``shift``          The unit's constraints as sign-off reads them, to time the unit
                                        in place and to derive your own budgets
======================================  ================================================================

The Liberty views are written from the ``func`` constraints, with
``test_mode`` and ``scan_en`` held at 0, and without port drivers, since you
time your own drivers into these pins. Scan shift has no Liberty view. You
time ``shift`` with the netlist, the SPEF and the ``shift`` SDC.

Release 1.1
~~~~~~~~~~~

Release 1.1 is release 1.0 with ECO 1, the ``CYCLES`` register at 0x18
(``doc/interface.rst``). It was made on the routed top, so the unit's pins,
pin order, outline, rows, supply straps and bumps, and the tile and its views,
are those of release 1.0. What changes for you:

- The unit's netlists, SPEF and Liberty views. Rebuild the block's timing in
  your flow with them. The unit has 226 more cells in its top (20,640 placed
  without fill), and its worst hold at FF in sign-off is +7.9 ps against
  +8.1 ps in release 1.0.
- The GDS, whose layers up to M7 change around the register block and the
  job controller at the left end. The LEF abstract is the same as release
  1.0's.
- The top's first ``clk`` scan chain, ``scan_in[32]`` to ``scan_out[32]``,
  holds 1,516 flops instead of 1,484. Regenerate your test patterns for it.

At release 1.1's commit, d24cbaf, ``make eco-views`` writes its views into
``build/eco/views/``, read back by the same check, and
``doc/release_notes.rst`` says how to build each release's views.

Release 2.0
~~~~~~~~~~~

Release 2.0, commit d1da0b7 (``release-4``), runs ``clk`` at 900 MHz
(1.111 ns) with release 1.1's function.
The unit's pins, pin order and outline, and the tile's, are those of release
1.0: both levels' abstracts equal release 1.0's, rebuilt from its own commit,
in every pin shape and in the outline and origin (``make check-pins``,
``runs/pins-compare-1.rst``). What changes for you:

- The clock. Deliver ``clk`` at 1.111 ns. The bounds on the crossings between
  ``clk`` and ``reg_clk`` and on ``rst_n`` are 1,111 ps in the SDC.
- Every timing view, netlist, SPEF and SDC, at both levels, since both were
  laid out again. Rebuild the block's timing in your flow with them.
- Power, about 11% up with the clock, and the static drop (below).
- The scan chains keep their ports. The tiles' chains keep their lengths,
  and the top's own two ``clk`` chains hold 1,500 and 1,501 flops (release
  1.1: 1,516 and 1,485), but the flops on every chain and their order are
  new. Regenerate your test patterns.

Release 4.0
~~~~~~~~~~~

Release 4.0, commit ead2584 (``release-8``), runs ``clk`` at 1 GHz
(1.000 ns) with release 3.0's function.
The register map and every port's behaviour are release 3.0's, and your
driver needs no change. The unit's pins, pin order, outline, rows, bumps and
grid, and the tile's, are release 1.0's: both abstracts equal release 1.0's
(``make check-pins``). What changes for you:

- The clock. Deliver ``clk`` at 1.000 ns. The bounds on the crossings between
  ``clk`` and ``reg_clk`` and on ``rst_n`` are 1,000 ps in the SDC; the port
  budgets of the unit are unchanged.
- Every mask of both levels, since both were synthesized and laid out anew,
  and every view: GDS, netlists, SPEF, Liberty at SS, TT and FF, and SDC,
  which ``make views`` builds into ``build/views/``. Use them in place of
  release 3.0's; time the unit at 1 GHz with these Liberty views or with
  the netlists, SPEF and the grade's SDC (``constraints/vix_unit.func.sdc``
  read with ``VIX_GRADE=1000``).
- Power and the static drop (below): 43.98 mW under the virus and 29.63 mW
  under the sustained workload, against 38.87 and 26.59 mW at 900 MHz, and
  0.956% of the supply left to you on VSS at 1.25 times virus power.
- The scan chains keep their ports and lengths (580 to 582 flops through
  each pair of tiles, the top's own 1,546, 1,547 and 139), but the flops'
  order is new. Regenerate your test patterns.
- Both levels' spare tables and base digests are renewed
  (``doc/handoff/``); every spare is free.

Release 3.0
~~~~~~~~~~~

Release 3.0, commit 1bb8170 (``release-7``), is a new base of the top on
release 2.1's tile.
``STATUS`` bit 3, ``IGNORED``, behaves exactly as in release 2.2, and your
driver needs no change from release 2.2's. The register map, the other
registers, the pins, pin order, outline, rows, bumps and grid are release
2.1's. What changes for you:

- Every mask of the top, since it was placed, clocked, repaired and routed
  again. The tile's GDS and all eight instances are release 2.1's.
- Every view of the top: GDS, netlists, SPEF, Liberty and SDC, which ``make
  views`` builds into ``build/views/vix_unit/``. Use them in place of
  release 2.1's or 2.2's, whose netlists fail LVS against release 3.0's
  GDS. The tile's views are release 2.1's. The LEF abstract, pins and
  outline equal release 1.0's.
- The top's scan chains are ordered by clock-tree leaf
  (``build/vix_unit/scan_chains_ordered.tsv``). Their ports are release
  2.1's, and they hold 1,546, 1,547 and 139 flops, chain 34 one more than
  before for the flag's register. The order within each chain is new, so
  regenerate your test patterns.
- All 928 of the top's spares are free again
  (``doc/handoff/vix_unit_spares.tsv``), and the top's base digest is
  renewed (``doc/handoff/vix_unit_base.tsv``).

Release 2.2
~~~~~~~~~~~

Release 2.2, commit 9731733 (``release-6``), is release 2.1 with ``STATUS``
bit 3, ``IGNORED``, made as ECO 2 in the metal and via layers alone on
release 2.1's top. Your driver can now
tell that a start it wrote while a job was busy was dropped: after writing
``CTRL.START``, read ``STATUS`` and, if bit 3 reads 1, the start was
acknowledged and ignored, and DONE and the counts belong to the job that was
running. An accepted start, the register reset and a core reset clear the
bit, and reads leave it as it is. ``doc/interface.rst`` gives the rules.
What changes for you:

- The masks of M1 to M6 and V1 to V5 of the top, and no base layer. The
  tile's GDS and all eight instances are release 2.1's.
  ``doc/handoff/vix_unit_layers_eco2.tsv`` lists the layers that differ.
- The top's GDS, netlists, SPEF, Liberty and SDC, which ``make eco2-views``
  builds into ``build/eco2/views/vix_unit/`` from the changed layout. Release
  2.1's netlist fails LVS against release 2.2's GDS, and its Liberty lacks
  the new paths from the ``csr_*`` inputs, so use these. The LEF abstract,
  pins and outline are release 2.1's and release 1.0's.
- 13 of the top's spares are used (``doc/handoff/vix_unit_spares_eco2.tsv``,
  column ``state``). The flag's flop, ``spare_c11_flop_0``, keeps its place
  in the ``reg_clk`` chain, so the chains and their lengths are release
  2.1's. It and ``csr_rdata_q[3]`` now capture new logic, so regenerate your
  test patterns.

The changed top's figures are those of ``eco2-signoff-1`` and
``eco2-checks-1``: +53.1 ps of setup and +15.4 ps of hold in sign-off, 38.933
mW at virus power and 26.704 mW sustained, a static drop of 0.899% over the
top and 1.422% in the worst tile instance at 1.25 times virus power.

Release 2.1
~~~~~~~~~~~

Release 2.1, commit 47b0acf (``release-5``), is release 2.0 with spare cells
in both levels, the base for
later fixes in the metal and via layers alone. The function, clock, pins,
pin order, outlines, rows and bumps are release 2.0's. What changes for you:

- Every view, since both levels were laid out again around the spares.
  Rebuild the block's timing with them.
- The scan chains hold the spare flops. The tile's chains hold 290 and 291
  flops, the top's two ``clk`` chains 1,546 and 1,547 and its ``reg_clk``
  chain 138 (release 2.0: 288 and 289, 1,500 and 1,501, and 114), and the
  flops on every chain and their order are new. Regenerate your test
  patterns.
- Two hand-off tables per level in ``doc/handoff/``, described in its
  ``README.rst``.

The spare table (``vix_tile_spares.tsv``, ``vix_unit_spares.tsv``) lists every
spare cell with its cell, threshold, clock and place. The tile holds 17
clusters and the top 58, each with gates whose inputs sit on the cluster's
TIELO and whose outputs are open, and scan flops that hang on their clock's
tree and lie in a scan chain with their data input tied. A tile spare's place
in the unit is its place in the tile transformed by the instance's origin and
orientation, and a change in a tile is made once and appears in all eight
instances.

The base digest (``vix_tile_base.tsv``, ``vix_unit_base.tsv``) holds, row by
row, a digest of every instance's name, cell, orientation and place, fill
included. It fixes the base layers that go to masks. A change in metal
starts from the layout that make rebuilds at the release's commit, and its
first stage compares that start with the digest and stops on any
difference, because metal masks made for another base would not fit the
wafers. ``make signoff`` compares the rebuilt layouts with the digests too,
and a rebuild from a clean checkout matched them at both levels
(``base-rebuild-1``).

A change in metal cuts a spare's inputs from its tie, connects them and its
output in metal, and routes only the changed nets with every other net held
as it was. ``eco/README.rst`` gives its stages and ``runs/metal-trial-2.rst``
the trial made on the release's layouts. What changes for you after one: the GDS
layers above the cells, the netlists, the SPEF and the timing views. The
LEF abstract, the pins and the digest stay as they are.

Timing models
~~~~~~~~~~~~~

Each model is written in a session with one corner loaded, because with
several corners loaded the fast model takes the slow clock-to-output and hides
hold misses in the parent. The models are written from the functional
constraints without port drivers, since the parent times its own drivers into
these pins. The top's SDC sets its drivers in every case, so ``views.tcl``
ignores ``set_driving_cell`` while it reads it.

With ``test_mode`` held at 0 the reset pins reach only their synchronizers,
but the model follows every arc of the netlist. The arcs from ``rst_n`` and
``reg_rst_n`` into the gates where ``test_mode`` joins them are therefore
disabled before each model is written. Scan shift has no model of its own.

Parasitics
~~~~~~~~~~

The ASAP7 platform has one set of extraction rules
(``rcx_patterns.rules``), so there is one RC corner. The wires are extracted
once, and the same SPEF serves SS, TT and FF. Setup at SS and hold at FF
therefore use the same parasitics, with no maximum or minimum RC.

Constraints
~~~~~~~~~~~

The SDC files are written by the timer after it has read the committed
constraints with ``SDC_SCAN_FREE=0`` and ``SDC_PORT_DRIVERS=1``, with the
routed wires and both the SS and FF libraries loaded. Each port budget counts
from the mean clock arrival, so in the written file it names as its
``-reference_pin`` the register clock pin nearest that mean at both corners.
The file therefore holds for this layout only. Sign-off reads the committed
constraints one corner at a time and can pick a neighboring register.

Read-back
~~~~~~~~~

``make check-views`` reads each level's views back into the router's database
and the timer, and compares them with the routed layout:

- The abstract's size, signal pins (direction, layer and every rectangle) and
  supply pins against the layout's die, ports and supply straps.
- The cell count of the physical netlist against all cells of the layout, and
  that of the netlist against the cells besides fill and taps.
- The netlist's ports against the layout's, and each corner's Liberty pins
  and directions against the netlist's ports.
- The SPEF and each mode's SDC, which must load onto the linked netlist and
  give a worst slack.

A difference fails the target with a ``FAIL`` line each. The top's netlist is
linked with the tile's hand-off model at SS. ``make check-views-selftest``
moves the ``clk`` pin of a copy of the tile's abstract by 0.1 um and drops
``lane_done`` from a copy of its TT model, and passes only when the check
reports exactly those two faults. The GDS is not read back.

Pins
----

Every signal pin of the unit lies on its top, bottom or left edge, and each is
0.5 um long. The lane ports are on M7, at least one track apart (0.064 um),
with wider gaps where the unit's M7 straps pass, and lane
``k``'s load and store ports lie along the column of tile ``k``: lanes 0 to 3
on the top edge above the upper row of tiles and lanes 4 to 7 on the bottom
edge below the lower row. Within each lane, load A is on the left, the store
port in the middle and load B on the right. The ``clk`` pin is on the top edge
between the columns of tiles 1 and 2, over the middle of the spine. The
register, probe, reset and scan pins are on M4 on the left edge, at least
0.144 um apart. The right edge has no pin.

The tables below are generated by ``scripts/pin_table.py`` from the DEF of the
routed top of release 1.0. ``make pin-table`` writes them again from the
present layout. Positions are the pin centres in um from the unit's origin,
along x on the top and bottom edges and along y on the left edge.

.. pin table begin

======  =====  ====  =========  =======
Edge    Layer  Pins  From (um)  To (um)
======  =====  ====  =========  =======
top     M7     2137  7.248      337.488
bottom  M7     2136  7.248      337.488
left    M4     218   49.308     83.580
======  =====  ====  =========  =======

======  =====  ========================  ====  ====  =========  =======  ======================================================================================================================================
Edge    Layer  Interface                 Lane  Pins  From (um)  To (um)  Ports
======  =====  ========================  ====  ====  =========  =======  ======================================================================================================================================
top     M7     load A                    0     130   7.248      22.928   ``load_a_data[127:0]``, ``load_a_ready[0]``, ``load_a_valid[0]``
top     M7     store                     0     274   27.664     60.816   ``store_data[255:0]``, ``store_mask[15:0]``, ``store_ready[0]``, ``store_valid[0]``
top     M7     load B                    0     130   67.536     82.768   ``load_b_data[127:0]``, ``load_b_ready[0]``, ``load_b_valid[0]``
top     M7     load A                    1     130   92.240     107.920  ``load_a_data[255:128]``, ``load_a_ready[1]``, ``load_a_valid[1]``
top     M7     store                     1     274   112.656    145.744  ``store_data[511:256]``, ``store_mask[31:16]``, ``store_ready[1]``, ``store_valid[1]``
top     M7     load B                    1     130   152.528    167.760  ``load_b_data[255:128]``, ``load_b_ready[1]``, ``load_b_valid[1]``
top     M7     core clock and reset      --    1     172.368    172.368  ``clk``
top     M7     load A                    2     130   177.040    192.720  ``load_a_data[383:256]``, ``load_a_ready[2]``, ``load_a_valid[2]``
top     M7     store                     2     274   197.456    230.608  ``store_data[767:512]``, ``store_mask[47:32]``, ``store_ready[2]``, ``store_valid[2]``
top     M7     load B                    2     130   237.328    252.560  ``load_b_data[383:256]``, ``load_b_ready[2]``, ``load_b_valid[2]``
top     M7     load A                    3     130   262.032    277.648  ``load_a_data[511:384]``, ``load_a_ready[3]``, ``load_a_valid[3]``
top     M7     store                     3     274   282.448    315.536  ``store_data[1023:768]``, ``store_mask[63:48]``, ``store_ready[3]``, ``store_valid[3]``
top     M7     load B                    3     130   322.256    337.488  ``load_b_data[511:384]``, ``load_b_ready[3]``, ``load_b_valid[3]``
bottom  M7     load A                    4     130   7.248      22.928   ``load_a_data[639:512]``, ``load_a_ready[4]``, ``load_a_valid[4]``
bottom  M7     store                     4     274   27.664     60.816   ``store_data[1279:1024]``, ``store_mask[79:64]``, ``store_ready[4]``, ``store_valid[4]``
bottom  M7     load B                    4     130   67.536     82.768   ``load_b_data[639:512]``, ``load_b_ready[4]``, ``load_b_valid[4]``
bottom  M7     load A                    5     130   92.240     107.920  ``load_a_data[767:640]``, ``load_a_ready[5]``, ``load_a_valid[5]``
bottom  M7     store                     5     274   112.656    145.744  ``store_data[1535:1280]``, ``store_mask[95:80]``, ``store_ready[5]``, ``store_valid[5]``
bottom  M7     load B                    5     130   152.528    167.760  ``load_b_data[767:640]``, ``load_b_ready[5]``, ``load_b_valid[5]``
bottom  M7     load A                    6     130   177.040    192.720  ``load_a_data[895:768]``, ``load_a_ready[6]``, ``load_a_valid[6]``
bottom  M7     store                     6     274   197.456    230.608  ``store_data[1791:1536]``, ``store_mask[111:96]``, ``store_ready[6]``, ``store_valid[6]``
bottom  M7     load B                    6     130   237.328    252.560  ``load_b_data[895:768]``, ``load_b_ready[6]``, ``load_b_valid[6]``
bottom  M7     load A                    7     130   262.032    277.648  ``load_a_data[1023:896]``, ``load_a_ready[7]``, ``load_a_valid[7]``
bottom  M7     store                     7     274   282.448    315.536  ``store_data[2047:1792]``, ``store_mask[127:112]``, ``store_ready[7]``, ``store_valid[7]``
bottom  M7     load B                    7     130   322.256    337.488  ``load_b_data[1023:896]``, ``load_b_ready[7]``, ``load_b_valid[7]``
left    M4     probe                     --    68    49.308     59.916   ``probe_req_index[31:0]``, ``probe_req_list``, ``probe_req_ready``, ``probe_req_valid``, ``probe_rsp_data[31:0]``, ``probe_rsp_valid``
left    M4     core clock and reset      --    1     60.060     60.060   ``rst_n``
left    M4     scan                      --    72    60.204     71.436   ``scan_en``, ``scan_in[34:0]``, ``scan_out[34:0]``, ``test_mode``
left    M4     register clock and reset  --    2     71.580     71.724   ``reg_clk``, ``reg_rst_n``
left    M4     register port             --    75    71.868     83.580   ``csr_ack``, ``csr_addr[7:0]``, ``csr_rdata[31:0]``, ``csr_req``, ``csr_wdata[31:0]``, ``csr_write``
======  =====  ========================  ====  ====  =========  =======  ======================================================================================================================================

.. pin table end

Clocks
------

===========  ============  ===========  ======================================
Clock        ``func``      ``shift``    Relation
===========  ============  ===========  ======================================
``clk``      1 GHz         100 MHz      Core clock, the memory controller's
``reg_clk``  200 MHz       100 MHz      Asynchronous to ``clk`` in both modes
===========  ============  ===========  ======================================

The SDC sets no clock transition at the pins. It takes every input, the clock
pins included, as driven by ``BUFx2_ASAP7_75t_L``, so you must deliver each
clock with an edge at least as fast as that buffer gives into the pin. Both
clock trees inside the unit are held to 60 ps of slew
(``set_max_transition 60 -clock_path``). The worst clock slew in flat timing is
52.7 ps, on ``clk`` at SS, and no pin of either tree is over 60 ps at any
corner (``signoff-closure-1``).

===========  ==========  =========  ============  ============================================
Clock pin    Pin load    Slew, SS   Driver, SS    Run
===========  ==========  =========  ============  ============================================
``clk``      6.2 fF      42.3 ps    17.2 ps       Routed top of release 1.0, final setup
                                                  report
``reg_clk``  1.3 fF      12.7 ps    3.9 ps        Routed top of release 1.0, final setup
                                                  report
===========  ==========  =========  ============  ============================================

Each clock has its own tree inside the unit. The insertion delay runs from the
clock pin to the registers. Flat timing measures it over every register of
the unit, the tiles' included, and over the top level's own registers alone.

===========  ======  ===========  ==========  ===========  ========  ===============  ======================================
Clock        Corner  Earliest     Mean        Latest       Skew      Mean, top level  Run
===========  ======  ===========  ==========  ===========  ========  ===============  ======================================
``clk``      SS      311.4 ps     333.0 ps    346.6 ps     35.2 ps   334.9 ps         Flat timing of the routed top of
                                                                                      release 1.0, ``func``
``clk``      FF      180.0 ps     193.1 ps    208.3 ps     28.3 ps   196.6 ps         The same
``reg_clk``  SS      161.3 ps     164.7 ps    168.2 ps     6.9 ps    164.7 ps         The same
``reg_clk``  FF      96.6 ps      100.6 ps    104.5 ps     7.9 ps    100.6 ps         The same
===========  ======  ===========  ==========  ===========  ========  ===============  ======================================

Every port budget counts from the mean clock arrival at the top level's own
registers, and not from the clock pin. Balance your tree to that mean, for
example by giving the unit's clock pins the mean above as their insertion
delay when you build your own tree.

Both clocks are timed with 30 ps of setup uncertainty and 10 ps of hold
uncertainty in both modes, and with 5% OCV derate early and late on cells and
nets. Jitter and skew of the clocks you deliver beyond that uncertainty are
not covered.

Resets
------

=============  ===========  ======  ==============================================
Reset          Clock        Active  Minimum length
=============  ===========  ======  ==============================================
``rst_n``      ``clk``      Low     128 ``clk`` cycles (128 ns at 1 GHz)
``reg_rst_n``  ``reg_clk``  Low     8 ``reg_clk`` cycles (40 ns at 200 MHz)
=============  ===========  ======  ==============================================

Both resets are asynchronous at the pins and are synchronized inside the unit,
on assertion as well as on release. Keep each clock running while its reset is
asserted. The pins have no port budget. The unit bounds its own paths from
each pin to its synchronizers to one period of the clock. What each reset
clears, and what the other domain sees of it, is in the interface
specification, section Resets.

While ``test_mode`` is 1 the reset pins reach the registers without their
synchronizers. Hold both resets released while you shift.

Port budgets
------------

The SDC gives every port a budget against its clock's mean arrival at the top
level's own registers (see Clocks). An input delay is the time your logic may use from that
edge to the pin. An output delay is the time that the unit leaves you from the
pin to your register. Every minimum delay is 0 ps. The unit expects an input
to change no earlier than that edge, and its outputs change no earlier than
that edge either, so the hold margin on your side of each port is your own.

==============================================================  =========  ===========  ============  ============
Ports                                                           Direction  Clock        ``func``      ``shift``
==============================================================  =========  ===========  ============  ============
``load_a_valid``, ``load_a_data``                               in         ``clk``      500 ps        500 ps
``load_b_valid``, ``load_b_data``                               in         ``clk``      500 ps        500 ps
``load_a_ready``, ``load_b_ready``                              out        ``clk``      500 ps        500 ps
``store_ready``                                                 in         ``clk``      500 ps        500 ps
``store_valid``, ``store_data``, ``store_mask``                 out        ``clk``      450 ps        450 ps
``probe_req_ready``, ``probe_rsp_valid``, ``probe_rsp_data``    in         ``clk``      500 ps        500 ps
``probe_req_valid``, ``probe_req_list``, ``probe_req_index``    out        ``clk``      500 ps        500 ps
``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``         in         ``reg_clk``  2.5 ns        2.5 ns
``csr_ack``, ``csr_rdata``                                      out        ``reg_clk``  2.5 ns        2.5 ns
``scan_in[33:0]``, ``scan_out[33:0]``                           in, out    ``clk``      250 ps        3.0 ns
``scan_in[34]``, ``scan_out[34]``                               in, out    ``reg_clk``  2.5 ns        3.0 ns
``scan_en``, ``test_mode``                                      in         --           held at 0     held at 1
``rst_n``, ``reg_rst_n``                                        in         --           asynchronous  asynchronous
==============================================================  =========  ===========  ============  ============

Every input is taken as driven by ``BUFx2_ASAP7_75t_L``, and every output as
loaded with 5 fF. In ``shift`` both clocks run at 10 ns, and the functional
ports keep their functional budgets on them. In ``func`` the scan ports carry
no function, and their budgets only keep the shift paths timed.

``constraints/vix_unit.func.sdc`` is the functional mode and
``constraints/vix_unit.shift.sdc`` the shift mode. ``make views`` writes both
as sign-off reads them. The budgets there name a register clock pin as the
reference of the mean arrival, so those files hold for this layout only.

Scan
----

In shift mode ``test_mode`` and ``scan_en`` are both 1 and both clocks run at
100 MHz. Each ``scan_in[c]`` shifts into chain ``c``, which leaves on
``scan_out[c]``. ``scan_en`` and ``test_mode`` must be 0 in functional use.

=======  ===========  ==============  =================================================================
Chains   Clock        Length (flops)  Path
=======  ===========  ==============  =================================================================
0-31     ``clk``      576 or 578      Chain ``8m + c`` runs through chain ``c`` of tile ``m``, then
                                      chain ``c`` of tile ``m + 4`` (m = 0 to 3, c = 0 to 7)
32       ``clk``      1,484           The top's ``clk`` registers
33       ``clk``      1,485           The top's ``clk`` registers
34       ``reg_clk``  114             The top's ``reg_clk`` registers
=======  ===========  ==============  =================================================================

The tile's chains 2, 5 and 7 have 289 flops and the others 288, so unit chains
2, 5, 7, 10, 13, 15, 18, 21, 23, 26, 29 and 31 have 578 flops and the rest
576. These counts come from the scan chain files of the routed tile and top of
release 1.0 (``scan_chains.tsv`` in ``build/vix_tile/`` and
``build/vix_unit/``). ``make scan-sim-unit`` shifted every one of the 35
chains through the routed netlists and saw each pattern arrive after exactly
the chain's length (``signoff-closure-1``).

The ASAP7 scan flops have only an inverted output, so a chain inverts once
for every flop. Chain 33, with an odd number of flops, delivers the complement
of what you shift in. Every other chain delivers it unchanged.

Power
-----

The unit takes VDD and VSS from a 50 um array of bumps over its whole area,
VDD and VSS alternating in a checkerboard. Each bump is a 16 um landing that
you place over the unit's M9 straps, at the positions below. They are the bump
centres in um from the unit's origin, from the routed top of release 1.0
(``build/vix_unit/bumps.tsv``).

=============  ======  ======  =======  =======  =======  =======  =======
y \\ x         22.341  72.341  122.341  172.341  222.341  272.341  322.341
=============  ======  ======  =======  =======  =======  =======  =======
116.420        VDD     VSS     VDD      VSS      VDD      VSS      VDD
66.420         VSS     VDD     VSS      VDD      VSS      VDD      VSS
16.420         VDD     VSS     VDD      VSS      VDD      VSS      VDD
=============  ======  ======  =======  =======  =======  =======  =======

That is 11 VDD and 10 VSS bumps. Under them the unit's M9 straps run the full
height, 1.6 um wide, with VDD at x = 4.841 + 10n um and VSS at
x = 9.841 + 10n um, and M8 straps of the same width and pitch cross them.
Every bump covers two M9 straps of its own net. Sign-off feeds the unit only
at points on those straps under the bumps (88 on VDD and 80 on VSS), which
``signoff/vix_unit.power.toml`` lists. That file is generated from the power
grid by ``scripts/power_sources.py``.

=====================================  ===========================  ====================================
Figure                                 Value                        Run
=====================================  ===========================  ====================================
Supply at the power corner (TT)        0.70 V                       ``grade-signoff-1000-3``
Power at virus activity                43.98 mW, of which           ``grade-signoff-1000-3``
                                       8 x 4.700 mW in the tiles
Current at virus activity              62.8 mA on each rail         Derived from the two rows above
Current at 1.25 times virus power      78.5 mA on each rail         Derived
Power of the sustained workload        29.63 mW, of which           ``grade-signoff-1000-3``
                                       8 x 3.145 mW in the tiles
Current of the sustained workload      42.3 mA on each rail         Derived
=====================================  ===========================  ====================================

These figures are release 4.0's, at 1.000 ns. Release 3.0 drew 38.87 and
26.59 mW at 1.111 ns (``release3-signoff-1``), release 2.1 38.93 and
26.70 mW (``grade-signoff-3``), release 2.0 38.48 and 26.05 mW
(``release-4``), and release 1.0 drew 33.73 mW
under the virus and 22.16 mW under the sustained workload at 1.25 ns
(``signoff-closure-1``, ``workload-power-3``). ``make workload-power``
measures both workloads at the grade's ``clk`` period. It writes each run's
configuration from the level's grade configuration
(``signoff/vix_tile_1000.toml`` or ``signoff/vix_unit_1000.toml``), with
measurement limits written from the grade's locked limits, and stops if those
give another period than ``constraints/grade_1000.tcl``. Every log in
``build/power/`` begins with the period, and the bench runs ``clk`` at
exactly 1,000 ps.

The IR limit is 3% of the supply on each rail, at every instance of the tile,
at 1.25 times virus power. Sign-off measures the static drop at virus power,
with ideal supplies at the feed points, separately in the tile and in the
top. Scaled to 1.25 times virus power, the unit takes the following share.

=====  ===============================  ================================  ===================  ======================================
Rail   Worst tile instance              Worst of top plus worst of tile   Left to you          Run
=====  ===============================  ================================  ===================  ======================================
VDD    1.040% (7.28 mV, ``u_tile_4``)   1.493% (10.45 mV)                 1.507% (10.55 mV)    ``make ir-maps`` on ``grade-signoff-1000-3``
VSS    1.822% (12.75 mV, ``u_tile_4``)  2.044% (14.31 mV)                 0.956% (6.69 mV)     The same
=====  ===============================  ================================  ===================  ======================================

The worst tile instance adds the top's drop at that instance to the tile's own
worst drop. The next column adds the two levels' worst drops as if they fell
at one place, and what is left to you is 3% minus that. It must cover every
drop outside the unit: the bumps, the package and the supply. At virus power
itself the tile's worst drops are 0.179% (VDD) and 0.562% (VSS) against its
0.8%, and the top's are 1.016% and 1.073% against its 1.6%
(``grade-signoff-1000-3``). Release 3.0 left you 1.656% and 1.420%, release
2.1 1.656% and 1.468%, release
2.0 1.637% and 1.387%, and release 1.0 1.828% and 1.442%.

Routing over the unit
---------------------

The unit uses every metal layer up to M9 over its whole outline, so you route
nothing across it.

=======  ============================================================  ===================================
Layer    In the unit                                                   For you over the unit
=======  ============================================================  ===================================
M1       Cell pins and supply rails                                    Nothing
M2-M6    Signals, supply rails on M2 and the supply straps of the      Nothing
         tiles and the top
M7       Signals, among them every lane net across its tile, the M7    Nothing
         straps over the tiles, and the lane and ``clk`` pins
M8       The horizontal supply mesh                                    Nothing
M9       The vertical supply mesh and the VDD and VSS pins             Only the bumps' connections onto
                                                                       the straps under them
=======  ============================================================  ===================================

Signals are routed on M2 to M7 in the top and M2 to M6 in the tiles, and M8
and M9 carry only the supply mesh. The abstract blocks every layer that the
unit uses over the whole outline, so your router sees the same. The unit's
cells reach its outline, with rows of tap and fill cells in its side margins,
so it has no halo of its own. Your routes reach the lane pins on M7 from
beyond the top and bottom edges and the side pins on M4 from beyond the left
edge.

Timing reports
--------------

``make timing-reports`` times the final layouts after the last grid or clock
change. Each of the tile, the top (with the tile's models) and the flat unit
(both routed netlists, with the tile's parasitics in every tile instance) is
timed in ``func`` and ``shift`` mode at SS and FF, one corner in a session,
with the sign-off constraints. Uncertainty and the 5% derates come from the
SDC. The reports depend on the final databases, so they run again when a
layout changes.

Each run writes the following files to ``build/reports/`` under the name
``LEVEL_MODE_CORNER``:

=====================  =========================================================
File                   Contents
=====================  =========================================================
``.summary.tsv``       Worst and total slack and the count of failing endpoints,
                       for setup and hold, in total and for each path group
                       (each clock, ``asynchronous``, ``path_delay`` and
                       ``gated_clock``), and the counts of slew, capacitance and
                       fanout violations
``.setup.rpt``         The five worst setup paths of each path group, with the
                       clock paths expanded
``.hold.rpt``          The same for hold
``.limits.rpt``        Every slew, capacitance and fanout violation
=====================  =========================================================

The target then writes ``build/reports/summary.tsv`` with one row for each run
and prints it. It fails when a report is missing, when a line of a summary
cannot be read, or when a path report's worst slack differs from its summary.
``make timing-reports-selftest`` shows it failing on a missing report and an
unreadable line. ``make timing-excerpt`` writes the table and each level's
worst setup and hold path, trimmed, to ``build/reports/excerpt.txt`` for a run
record.

What was not checked
--------------------

Sign-off (``signoff-closure-1``) and the project's own checks cover timing in
both modes at SS, TT and FF, flat timing at SS, TT and FF, static IR drop at
TT, DRC and LVS as listed below. The following were not run or are limited.

* No crosstalk delay or noise analysis was run.
* No electromigration check was run on the supply grid or the signal wires.
* The IR drop is static, with ideal supplies at the feed points under the
  bumps. Dynamic drop and the resistance of the bumps and the package are not
  included.
* The kit has one set of extraction rules, so setup at SS and hold at FF use
  the same parasitics, with no maximum or minimum RC corner.
* Power and IR drop are at TT only. The activity comes from a simulation
  without cell delays, so glitch power is left out.
* Your clock tree is not modelled. The clock pins are driven by a
  ``BUFx2_ASAP7_75t_L`` with no source latency, and jitter is covered only by
  the uncertainty above.
* Only ``func`` (``test_mode`` and ``scan_en`` at 0) and ``shift`` (both at 1)
  are timed. Capture cycles with ``test_mode`` at 1 and ``scan_en`` at 0 are
  not timed, and no test patterns were generated.
* Equivalence was proved with ``scan_en`` and ``test_mode`` at 0, so the scan
  outputs are covered only by the shift simulation.
* The clock-domain crossing check searched ``func`` only.
* DRC ran on 98 of the top's 490 windows and 36 of the tile's 40. Markers in
  rules that stock blocks also break were not judged, 76,553 in 14 rules in the
  top and 18,243 in 11 rules in the tile.
* ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins and no device was extracted. The top traced each tile to its pins, and
  the tile's own sign-off traced inside it.
* The kit has no antenna rules, so no antenna check was run.
