eco-route-moves-1: untouched nets that ECO 1's incremental route moved
=======================================================================

Sign-off's ``frozen`` check counted 684 nets rerouted by ECO 1
(``eco-signoff-1``) for 280 changed nets. This run found which nets those
are, from release 1.1's ECO databases as ``make signoff`` built them at
d24cbaf (``release-2``): the start ``build/vix_unit/final.def``, the rounds'
``build/eco/2_repair.def`` to ``7_route.def``, ``changed_nets.txt`` and
``start_cells.tsv``. The databases were only read. Every new database below
was written to a scratch folder of its own.

The comparison is ``scripts/eco_moved_nets.py``, which compares each net's
routing statements in two DEFs:

.. code-block:: text

   python3 scripts/eco_moved_nets.py build/vix_unit/final.def build/eco/7_route.def \
     --changed build/eco/changed_nets.txt --max-moved 0
   eco moved nets: 684 nets routed anew (226 new, 458 start nets), 404 of them untouched
   FAIL 404 untouched nets moved, over the limit of 0, such as ['_00352_', '_00354_', '_00356_']

It finds exactly sign-off's 684: the 226 new nets, the 54 start nets in the
changed list, and 404 start nets that the ECO never named.

Which nets moved
----------------

=========================================================  =====
Untouched start nets whose wiring changed                   Nets
=========================================================  =====
All                                                         404
Signal nets                                                 386
Clock nets: gated ``clk`` trunks and leaves (3 and 13),     18
two ``reg_clk`` leaves
With a wire within 2 um of a changed net's wire             403
Sharing a cell with a changed net                           36
At least 100 um long (10 signal, 2 clock)                   12
=========================================================  =====

Every moved net is a geometric neighbour: 395 have a changed wire in a
1 um square that a changed net's wiring also crosses, 403 within 2 um and all
404 within 5 um. The changed wiring lies between x 1 and 168 um and y 62 and
84 um, along the left half of the spine. Few of the moved nets share a cell
with a changed net, so the router moved them for room, not for their pins.

The moves are small. Of each moved net's routing statements, a median of 16%
were replaced, 131 nets kept their length exactly, and the length changed by
-2.4 to +6.2 um a net, +135.5 um in all. The changed statements lie on M2
(335 nets), M3 (348), M4 (272), M5 (159), M6 (91), M7 (30), and on the M1 via
of 113 nets. 46 nets moved only on M4 to M7.

Each round moved more. Every round destroys and routes the whole changed
list again, and the router again moves the neighbours:

================================  ===============  ============================
Round                             Untouched nets   Against
                                  moved
================================  ===============  ============================
1 (``2_repair`` to ``3_route``)   265              the round's input
2 (``4_repair`` to ``5_route``)   194              the round's input
3 (``6_repair`` to ``7_route``)   105              the round's input
After round 2                     370              the start
After round 3                     404              the start
================================  ===============  ============================

As a control, the ECO stages ran on the head's own routed top with no cell
and no net changed (an empty cell list and edit, one repair and route round,
in a scratch folder). The router then moved no net at all, so the moves above
come from the routes of the changed nets.

Holding the untouched nets
--------------------------

The router keeps the wires of a net whose paths are written FIXED, and rips up
the others where it needs room. Each round's route was run again from the
round's own database in a scratch session: ``eco::read_corners``, the
incremental global route with the changed nets' wires destroyed, and the
detailed route of ``eco/route.tcl`` with 64 iterations. Before the route, the
wires of the untouched nets were written again with every path FIXED, in a
Tcl loop over the wire decoder and encoder. The changed list of round 1 was
taken as every net on a cell that ``start_cells.tsv`` does not hold, which
gives the 274 nets that the first repair wrote, and for round 3 the same rule
gives the 280 of ``changed_nets.txt``.

==========================================  ==========  ==========  ==========
Route                                       Held nets   Violations  Untouched
                                                                    nets moved
==========================================  ==========  ==========  ==========
Round 3 as the ECO ran it, again            none        0           105
Round 3, every untouched net held           25,651      0           0
Round 1 as the ECO ran it, again            none        0           265
Round 1, every untouched net held           25,651      stopped     --
Round 1, the 242 nets with M1 or M2 wiring  25,409      2           110
over a new cell left free
Round 1, the 702 nets within 0.2 um of a    24,949      0           244
new cell on M1 or M2 left free
==========================================  ==========  ==========  ==========

Both runs without held nets gave exactly the DEFs of the release's rounds,
so the scratch sessions route as ``eco/route.tcl`` did. With every untouched
net held, round 3 closed with no violation and no unrouted net, 239 of the
280 changed nets took new wires, the other 41 came back as they were, and the
total wire length fell from 461,968 to 461,930 um. Round 1 stopped before
routing with no access point on six pins of four new cells (the AO21 gates
``eco1_read_data_19`` and ``_22`` and one XNOR of the counter), because
they were placed on sites over which held M1 and M2 wires run. With the 242
nets whose M1 or M2 wiring crosses a new cell left free, the route ended with
two M2 violations, a corner spacing and an end-of-line spacing between the
held net ``_01290_`` and a pin of ``u_job_control.cycles_q[31]``, beside which
that net's patch lies. Freeing every net within 0.2 um of a new cell closed
the route, but 244 of the 702 freed nets moved, nearly as many as without any
held net. The freed nets were found from each new cell's outline in the DEF
and the cell's size in the kit's LEF, by a scratch script that is not kept.

Not tried: holding nets as special nets, freeing only the nets that block a
pin named by the router and routing again, placing new cells away from sites
under M1 and M2 wires, writing the held wires back as ROUTED after the route,
and timing any of these results. The held rounds were not carried on into
the next repair, so no whole ECO was routed with held nets.
