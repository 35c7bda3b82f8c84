Spare tables and base digests
=============================

Release 2.1 hands over two generated tables for each level, beside the views
that ``make views`` builds. The spare table lists every spare cell that a
change in metal can use. The base digest fixes the base layers that went to
masks, so that a change in metal can prove that it starts from them. Both
are written by make from the level's final layout and committed with their
generators.

Spare tables
------------

``make spare-tables`` writes ``vix_tile_spares.tsv`` and
``vix_unit_spares.tsv`` here with ``scripts/spare_table.py``, once the spare
check has passed on each level's final layout. The first line names the
generator and the layout. Each further line is one spare cell, in name order:

=============  ==================================================================
Column         Content
=============  ==================================================================
``name``       instance name, ``spare_<cluster>_<kind>_<n>`` or ``spare_<cluster>_tielo``
``cell``       the kit cell
``threshold``  ``RVT``, ``LVT`` or ``SLVT``, from the cell's suffix
``clock``      the clock port that a spare flop's clock pin is traced to through
               the tree's buffers, inverters and clock gates, ``-`` for other cells
``x_um``       placement origin in um, from the level's own origin
``y_um``
``orient``     orientation as the DEF gives it (``N``, ``FS`` and so on)
=============  ==================================================================

The tile's table is the same in all eight instances. To find a tile spare's
place in the unit, transform it by the instance's origin and orientation.
``make check-spare-tables`` writes the tables again into ``build/spares/``
and fails where a committed table differs from the layout.

Base digests
------------

``make base-digests`` writes ``vix_tile_base.tsv`` and ``vix_unit_base.tsv``
here with ``scripts/base_digest.py``. Run it only on the layouts of a release
that goes to masks. Each row of the layout has one line, then one line holds
the instances outside every row (the tiles in the top) and a last line all
instances:

=============  ==================================================================
Column         Content
=============  ==================================================================
``row``        row name, or ``outside`` and ``total``
``x_um``       row origin in um
``y_um``
``sites``      sites in the row
``covered``    sites that an instance covers, fill included
``instances``  instances whose origin lies on the row
``sha256``     digest of the row's instances, one line each of name, cell,
               orientation and origin in um to 0.1 nm, sorted
=============  ==================================================================

A change in metal must start from exactly these base layers. Its first stage
runs the comparison on its start::

   python3 scripts/base_digest.py compare doc/handoff/vix_unit_base.tsv START.def --lef ...

The comparison passes only if every line matches. Otherwise it prints one
``FAIL row`` line for each row that differs, with the instance counts in the
digest and the start and, where the digest's row was fully covered, the
sites that the start leaves open, the instances beside them and any
instances that overlap, and it exits with status 1. ``make check-base-digests``
compares both levels' final layouts with the committed digests.

Release 2.2
-----------

Release 2.2 changes the top of release 2.1 in metal alone (ECO 2, in
``eco/``), and the tile stays as release 2.1 has it. The changed top has its
own hand-off views, because release 2.1's netlist would fail LVS against the
changed stream and its Liberty views would hide the new paths. Two more
tables are generated from the changed top and committed here.
``make eco2-tables`` writes both, and ``make check-eco2-tables`` fails where
either is stale. ``vix_unit_spares.tsv`` stays as release 2.1 has it.

``vix_unit_spares_eco2.tsv`` is the spare table of the changed top, written by
``scripts/spare_table.py --changed``. Its columns are those of release 2.1's
table and two more:

=============  ==================================================================
Column         Content
=============  ==================================================================
``state``      ``used`` or ``free``
``used_pins``  the pins by which the change uses the spare, ``-`` for a free one
=============  ==================================================================

A gate is used when an input is off its cluster's tie net or its output
drives a net. A flop is used when its data input is off the tie net or its
output drives more than its scan hop, and a tie cell when its net reaches a
cell outside its cluster.

``vix_unit_layers_eco2.tsv`` lists the GDS layers on which the changed top's
stream differs from release 2.1's, as ``scripts/compare_gds_layers.py``
finds them. These are the masks that the change needs. The comparison walks
both streams cell by cell, the tile and every kit cell included, and
compares each cell's shapes layer by layer and its instances by cell and
placement. A moved or changed instance counts on every layer that its cell
draws. The comparison fails if any base layer differs, that is any layer
but M1 to M9 and V1 to V9. V0 counts as a base layer, since it lies inside
the cells.

=============  ==================================================================
Column         Content
=============  ==================================================================
``layer``      layer name in the kit's layer properties
``purpose``    ``drawing``, ``pin`` or ``label``
``gds``        GDS layer and datatype
``class``      ``change`` for a metal or via layer, ``base`` otherwise
``shapes``     shapes found in one stream only
``instances``  instances found in one stream only whose cells draw on the layer
=============  ==================================================================

``make eco2-handoff`` builds and checks all of release 2.2's hand-off from the
changed top in ``build/eco2/metal/vix_unit`` (``ECO2_UNIT`` names another
folder):

===============================  ==================================================
Command                          Result
===============================  ==================================================
``make eco2-views``              GDS, LEF, Liberty at SS, TT and FF, netlists,
                                 SPEF and SDC in ``build/eco2/views/vix_unit``,
                                 read back against the changed top, the nets that
                                 differ from release 2.1's netlists compared with
                                 the change's list, and the LEF pins compared with
                                 release 1.0's
``make eco2-layers``             The layer comparison with release 2.1's stream
``make eco2-spares``             The spare check of the changed top against
                                 ``vix_unit_spares.tsv``, with the used and free
                                 spares counted and the reach of the free ones in
                                 ``build/eco2/handoff/free_reach.tsv``
``make eco2-images``             The placement pictures with the spare clusters
                                 marked (``doc/images``)
``make eco2-views-selftest``     The netlist comparison failing on release 2.1's
                                 own netlists
``make eco2-layers-selftest``    The layer comparison failing on a copy of the
                                 changed stream with ``spare_c00_nand2_0`` moved
                                 by one site
===============================  ==================================================

The committed tables were made from ECO 2's changed top in ``eco2-signoff-1``.
The change uses 13 of the top's 928 spares in clusters ``c09``, ``c11``,
``c25`` and ``c40``, and its stream differs from release 2.1's in 11 layers,
M1 to M6 and V1 to V5, so those are the masks that release 2.2 needs. The
tables were first tried in ``eco2-handoff-1`` on the trial change of release
2.1.
