metal-trial-1: a spare buffer put in series in metal alone
==========================================================

Release 2.1 must show, before it goes out, that a fix in metal alone can be
made on its routed levels. The trial put the spare buffer ``spare_c00_buf_0``
in series on a signal net beside it: its input was cut from the tie net and
joined to the net, and the net's nearest load was moved to the buffer's
output on the new net ``metal_trial_0``. The three changed nets were routed
with every other net held as special wiring in a scratch session, and only
their wires were merged back. The stages are those of ``eco/metal.mk``, run
with ``THREADS=4`` and ``METAL_DIGEST=unchecked``, because
``scripts/base_digest.py`` is not yet in the branch.

Three layouts were changed:

==============  ==========================================  =====================================
Trial           Base                                        Spare
==============  ==========================================  =====================================
tile, 2.1       the release 2.1 tile, copied from a build   ``spare_c00_buf_0`` (BUFx2, SLVT) of
                whose spare stage was not yet committed     cluster c00 at (24.678, 11.610) um
tile, stand-in  release 2.0's tile with a stand-in spare    BUFx2 and TIELOx1 (RVT) in place of
                (``make metal-dev-tile``)                   four fillers at (37.962, 18.900) um
top, stand-in   release 2.0's top with a stand-in spare     the same at (20.250, 66.150) um
                (``make metal-dev-unit``)
==============  ==========================================  =====================================

The release 2.1 top had not been built, so the top was tried only on the
stand-in. The 2.1 tile's ``final.def`` was built again later with the same
sha256 (``5154d2f1...``). The 2.1 tile's trial ran as

.. code-block:: text

   make THREADS=4 METAL_DIGEST=unchecked METAL_TILE_BASE=build/base/vix_tile metal-tile

and each stand-in with its own ``build/metal/dev`` folder as the base. The
stand-ins' stages and sign-off runs were then kept in ``build/metal/dev``.

The change
----------

``eco/metal_trial.tcl`` took the nearest signal net between cells that has
two loads or more, a load within 10 um of the spare, at least 100 ps of setup
at its driver and no hold miss at that load, and left scan pins alone:

.. code-block:: text

   metal trial: net _07709_ from _16782_/Y, 3 loads, load u_store.g_entry\[0\].beat_q\[133\]$_DFF_P_/D at 0.32 um from spare_c00_buf_0
   metal: all 59347 cells of the start in place, none added
   metal: 3 nets changed: _07709_, metal_trial_0, spare_c00_tie
   metal route: 13608 nets held as 292854 special shapes, 3 nets to route
   metal route: 0 routing violations, 0 changed nets without wire
   metal merge: 0 routing violations, 0 nets without wire, 0 antenna violations
   metal merge: the merged layout's DEF equals the edited DEF with the scratch route spliced in

The stand-ins chose ``_02586_`` (driver ``_11667_/Y``, load ``_11668_/B``)
in the tile and ``net12099`` (driver ``load_slew12099/Y``, 21 loads, load
``g_search[1].u_search.a_value_q[23]/D``) in the top. The stages took 10 s
on the tile and 37 s on the top, and flat timing about a minute.

Results
-------

Slack of the moved load's path, from ``make metal-slack-LEVEL`` on the
level's own extraction (setup at SS, hold at FF, ``func`` constraints of the
level):

==============  ================  ================  ================  ================
Trial           Setup before      Setup after       Hold before       Hold after
==============  ================  ================  ================  ================
tile, 2.1       +337.1 ps         +320.7 ps         +43.4 ps          +51.7 ps
tile, stand-in  +142.5 ps         +100.8 ps         +158.6 ps         +173.7 ps
top, stand-in   +829.4 ps         +798.2 ps         +53.6 ps          +71.2 ps
==============  ================  ================  ================  ================

The worst slack of each level stayed as it was (tile 2.1 +54.6 and +7.7 ps,
tile stand-in +38.8 and +8.2 ps, top +50.7 and +16.2 ps, setup and hold).

==============  ===========  =============  ==============  =============  ===========
Trial           Cells added  Cells removed  Cells resized   Cells moved    Nets
                                                                           rerouted
==============  ===========  =============  ==============  =============  ===========
tile, 2.1       0            0              0               0              3
tile, stand-in  0            0              0               0              3
top, stand-in   0            0              0               0              3
==============  ===========  =============  ==============  =============  ===========

The figures are sign-off's, from ``--only frozen,equiv,placement,routing,drc,lvs``
on ``signoff/vix_tile_900_metal.toml`` and ``signoff/vix_unit_900_metal.toml``.
Every one of those checks passed on all three, with the base layers, pins,
pin order and outline unchanged. ``make metal-nets-LEVEL`` agreed:

.. code-block:: text

   eco moved nets: 3 nets routed anew (1 new, 2 start nets), 0 of them untouched
   eco moved nets: 0 clock nets moved
   eco moved nets: 3 of 3 changed nets routed anew, 0 nets gone, special nets unchanged

Flat timing passed at SS and FF in both modes. For the 2.1 tile it read
setup +50.7 and hold +22.6 ps at SS and hold +7.7 ps at FF in ``func``, and
none of the 96 figures of any of the four runs moved. On the top's stand-in
none moved either. On the tile's stand-in, the setup figures of
``u_tile_0`` and ``u_tile_4`` and the mean clock arrival of ``u_tile_2``
moved by 0.1 ps at FF, through the new wires' coupling.

Merging through the DEF
-----------------------

The first merge read the spliced DEF back as the result. Every net's wiring
then matched the start, yet the final layout's worst setup slack fell from
+38.8 to +33.2 ps and hold from +8.2 to +7.7 ps. Reading the stand-in's start
from its own DEF, with nothing changed, gave the same +33.2 ps, so the
difference comes from the read-back, which drops the pins that the router
marks in each wire, and not from the change. The stages now lay the scratch
route's wires on the edited database and only check that its DEF equals the
spliced one, and the final slack equals the start's.

What failed or was not checked
------------------------------

* The base digest was not compared, because its script is missing.
* The release 2.1 top was not tried, and the 2.1 tile's flat timing used
  release 2.0's top. The 2.1 tile was copied from a build whose spare stage
  was uncommitted, and the slack report read the 2.0 flow's constraints,
  which lack 2.1's input slews.
* Routed incrementally without the hold, the same three nets moved no other
  net on the 2.1 tile or on the top's stand-in either, so these trials do not
  show what the hold saves. Neither did a second change on the 2.1 tile whose
  load lay 9.96 um from the spare (net ``_07868_`` from ``remap1647/Y``, nine
  loads): held or not, no other net moved.
* The scratch route also ran clean when it read the edited database instead
  of its DEF, with the same wires.
* The changed tile's timing views were not written again, so the liberty view
  of flat timing, the top's clock checks and the tile's own sign-off of slack
  were not run. Equivalence covers functional mode only, and the scan chains
  were not flushed. No whole sign-off ran.
