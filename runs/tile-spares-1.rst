tile-spares-1: spare clusters in the tile and the layout's slew allowance
========================================================================

The tile gets the 17 spare clusters of ``flow/tile/spare_plan.tsv`` in a new
stage, ``4_1_spares``, between global placement and the scan stitch. Each
cluster stands in one row at the free span nearest its planned point, FIRM,
with every gate input and the flop's data input on its own TIELO. The nine
clusters over the frontier, match and compaction logic have SLVT gates. All
runs here are at the Makefile's 8 threads, and the tile flow takes about 35
s.

First layout
------------

With only the spares added, the flow closed with +25.5 ps setup and +7.4 ps
hold in its own final timing, against +38.8 and +8.2 ps for release 2.0. A
timing-only sign-off (``--only timing``, folder ``so-tile-t1``) read the
charged setup at +12.1 ps and hold at +6.9 ps, under the tile's 25 ps floor.
The worst path was the charged ``load_a_valid`` input to
``u_staging_a.ready_q``::

  input external delay   0.8573 (release 2.0: 0.8339)
  data arrival time      1.2067 (release 2.0: 1.1618)
  slack                  0.0121 (release 2.0: 0.0337)

The spares moved the tree and the repair enough to lengthen that path by 21
ps, and the layout never saw the 26 ps charge that sign-off adds, so nothing
repaired it. The slack of release 2.0 on that path was not designed but came
from where repair happened to leave it.

Slew allowance in the layout
----------------------------

The layout now reads ``constraints/vix_tile.func.slews.sdc`` after the
functional SDC, with ``TILE_SLEW_ALLOWANCE`` pointing it at
``constraints/tile_slew_allowance_900.tcl``, release 2.0's measured charges.
The charges measured on the new layouts cannot be used there, because they
are measured on the layout that the flow builds. ``make
check-tile-slew-allowance`` holds every measured charge within the allowance.

==============================  =========  =========  ===========
Run                             Setup      Hold       Placed
                                (ps)       (ps)       utilization
==============================  =========  =========  ===========
Release 2.0, sign-off           +32.9      +8.4       62.1%
Spares, sign-off timing         +12.1      +6.9       not read
Spares and allowance, sign-off  +39.1      +6.4       62.7%
timing (``exp-a/so-t``)
==============================  =========  =========  ===========

The placed utilization is that of ``make check-final-tile``, spares
included, against the check's 63%. Release 2.0's figure is sign-off's
routed one.

Hold
----

The tile's hold at FF is 2 ps thinner than release 2.0's. Two layouts with
larger hold margins were tried in a scratch build:

==========================================  =========  ===========
Margins (tree, global route)                Flow hold  Placed
                                            (ps)       utilization
==========================================  =========  ===========
8 and 6 ps (kept)                           +7.7       62.7%
10 and 10 ps                                +9.4       63.0%, fails
10 and 8 ps                                 +8.1       63.0%
==========================================  =========  ===========

Each ps of hold costs about 5 um2 of hold buffers, and the spares and the
allowance's repair have taken the room under the utilization bound that the
buffers would need. The margins stay at 8 and 6 ps, and the thinner hold is
listed as a weakness of release 2.1.

Not checked here
----------------

The flat timing, the unit's view of the new tile and the charges measured on
the new unit come from the release's whole sign-off, not from these runs.
