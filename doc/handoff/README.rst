Spare tables and base digests
=============================

Release 2.1 hands over two generated tables for each level, beside the views
that ``make views`` builds. The spare table lists every spare cell that a
change in metal can use. The base digest fixes the base layers that went to
masks, so that a change in metal can prove that it starts from them. Both
are written by make from the level's final layout and committed with their
generators. The narrow part has its own tables, with ``_narrow`` in their
names (``vix_tile_narrow_spares.tsv``, ``vix_unit_narrow_spares.tsv``,
``vix_tile_narrow_base.tsv``, ``vix_unit_narrow_base.tsv``), written by the
same targets from its layouts. At the head they are those of the mended
layouts (the tile of ``mend-signoff-2``, the top of ``drivers-signoff-1``):
the base digests are new, and the spare tables are release 5.0's unchanged,
since every spare stands where it stood.
Release 5.0's digests are at its commit, 9c08815. The tables without
``_narrow`` are the wide part's, from release 4.0.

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

Release 2.2 changed release 2.1's top in metal alone and handed over two
more tables from the changed top, a spare table with the used and free
spares and the list of GDS layers that differ from release 2.1's stream
(M1 to M6 and V1 to V5). Both, with their generators, are in release 2.2's
commit, 9731733. From release 3.0 on the change is base logic, so the tables
above describe the whole hand-off again.
