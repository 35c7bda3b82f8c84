flat-1: flat timing across the hierarchy
========================================

``make flat-unit`` read both levels' routed netlists, the top's parasitics and
each tile instance's parasitics under its own path, and timed each mode at SS
and FF, one corner per session. It also measured every clock flat.

=============  ===========  ==========  =====================  ==================
Mode, corner   Setup WNS    Hold WNS    Skew across the unit   Worst tile skew
=============  ===========  ==========  =====================  ==================
func SS        +38.6 ps     +20.0 ps    37.4 ps (limit 100)    13.9 ps (limit 80)
func FF        +433.1 ps    +4.8 ps     28.3 ps                9.7 ps
shift SS       +6171.3 ps   +20.0 ps    37.4 ps                13.9 ps
shift FF       +6670.1 ps   +4.8 ps     28.3 ps                9.7 ps
=============  ===========  ==========  =====================  ==================

The worst setup path at SS lies inside a tile, which the top's timing through
the tile's Liberty view does not see, so flat timing reads 32.4 ps less than
the top alone. On paths from the top into a tile flat timing reads 3.5 ps more
setup slack and 10.7 ps less hold slack than the view, and on paths from a
tile into the top 10.7 ps less setup slack. The worst clock slew flat is
65.9 ps at SS, at a buffer of the top's tree. The top's SDC sets no clock slew
limit, and sign-off's own limit is at the typical corner.

The check failed, as it should, with a skew limit of 1 ps
(``make check-flat-selftest``).
