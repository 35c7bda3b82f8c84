metal-trial-1: a spare buffer put in series in metal alone
==========================================================

Release 2.1 must show, before it goes out, that a fix in metal alone can be
made on its routed levels. On each level the trial put the spare buffer
``spare_c00_buf_0`` in series on a signal net beside it: its input was cut
from the tie net and joined to the net, and the net's nearest load was moved
to the buffer's output on the new net ``metal_trial_0``. The three changed
nets were routed with every other net held as special wiring in a scratch
session, and only their wires were merged back.

The bases were release 2.1's routed tile and top, copied into
``build/base`` from a build whose ``final.def`` files match the digests
committed in ``doc/handoff`` (c6031ce). The head's own build differs from
those digests, because a0a5dba raised the tile's slew allowance after they
were written. The stages ran at 61f0e48 with ``THREADS=4``:

.. code-block:: text

   make metal-tile metal-unit THREADS=4 METAL_TILE_BASE=build/base/vix_tile METAL_UNIT_BASE=build/base/vix_unit \
     METAL_TILE_SYNTH=build/base/synth METAL_UNIT_SYNTH=build/base/vix_unit/synth

From the copy of the base to sign-off's report the tile took 3.3 minutes and
the top 7.6.

The change
----------

``eco/metal_trial.tcl`` takes the nearest signal net between cells that has
two loads or more, a load within 10 um of the spare, at least 100 ps of setup
at its driver and no hold miss at that load, and leaves scan pins alone. The
top's log:

.. code-block:: text

   PASS base layers: build/metal/vix_unit/start.def matches doc/handoff/vix_unit_base.tsv in 836 rows and 8 instances outside them, 422547 instances
   metal trial: net _02960_ from g_search\[6\].u_search.a_value_q\[7\]$_DFF_P_/QN, 3 loads, load hold13971/A at 4.48 um from spare_c00_buf_0
   metal: all 422547 cells of the start in place, none added
   metal: 3 nets changed: _02960_, metal_trial_0, spare_c00_tie
   metal route: 27345 nets held as 589415 special shapes, 3 nets to route
   metal route: 0 routing violations, 0 changed nets without wire
   metal merge: 0 routing violations, 0 nets without wire, 0 antenna violations
   metal merge: the merged layout's DEF equals the edited DEF with the scratch route spliced in
   final: 928 spare cells as placed

======  ====================  =======================  ===========================  ==========
Level   Spare at (um)         Net and driver           Moved load                   Distance
======  ====================  =======================  ===========================  ==========
tile    42.174, 17.820 (SL)   ``_10459_``, 2 loads,    ``_20109_/C``                0.46 um
                              ``_19521_/Y``
top     4.266, 52.380 (R)     ``_02960_``, 3 loads,    ``hold13971/A``              4.48 um
                              ``a_value_q[7]/QN`` of
                              ``g_search[6]``
======  ====================  =======================  ===========================  ==========

The tile held 13,478 nets as 291,687 special shapes.

Results
-------

Slack of the moved load's path, from ``make metal-slack-LEVEL`` on the
level's own extraction, setup at SS and hold at FF in ``func``:

======  ============  ============  ============  ============
Level   Setup before  Setup after   Hold before   Hold after
======  ============  ============  ============  ============
tile    +517.2 ps     +498.8 ps     +176.4 ps     +185.3 ps
top     +909.3 ps     +874.4 ps     +31.6 ps      +46.9 ps
======  ============  ============  ============  ============

The worst slack of each level stayed as it was: tile +26.6 and +8.2 ps, top
+70.1 and +14.8 ps, setup and hold. The tile's figures read the head's raised
slew allowance, under which its base reads the same.

======  ===========  =============  ==============  =============  ==============
Level   Cells added  Cells removed  Cells resized   Cells moved    Nets rerouted
======  ===========  =============  ==============  =============  ==============
tile    0            0              0               0              3
top     0            0              0               0              3
======  ===========  =============  ==============  =============  ==============

The figures are sign-off's, from ``--only frozen,equiv,placement,routing,drc,lvs``
on ``signoff/vix_tile_900_metal.toml`` and ``signoff/vix_unit_900_metal.toml``
(``build/so-metal-tile``, ``build/so-metal-unit``). All six checks passed on
both levels, with the base layers, pins, pin order and outline unchanged.
``make metal-nets-LEVEL`` agreed on both:

.. code-block:: text

   eco moved nets: 3 nets routed anew (1 new, 2 start nets), 0 of them untouched
   eco moved nets: 0 clock nets moved
   eco moved nets: 3 of 3 changed nets routed anew, 0 nets gone, special nets unchanged

Flat timing of the two bases and of each changed level with the other's base
passed at SS and FF in both modes, and none of the 96 figures of any run
moved:

=======  ======  ===========  ==========
Mode     Corner  Setup        Hold
=======  ======  ===========  ==========
func     SS      +34.9 ps     +21.1 ps
func     FF      +331.2 ps    +5.7 ps
shift    SS      +6099.6 ps   +21.1 ps
shift    FF      +6658.4 ps   +5.7 ps
=======  ======  ===========  ==========

A start that does not match the digest stops the first stage: the tile's
stand-in below gave ``FAIL row ROW_0: 256 instances and 1440 sites covered
in the digest, 253 and 1440 in the start`` and no start database.

Earlier runs
------------

Before 2.1 existed, the stages ran at c704ce9 and earlier on stand-ins: release
2.0's tile and top, each with a BUFx2 and a TIELOx1 in place of four fillers
(``make metal-dev-LEVEL``). They chose ``_02586_`` in the tile (setup
+142.5 to +100.8 ps, hold +158.6 to +173.7 ps) and ``net12099`` in the top
(setup +829.4 to +798.2 ps, hold +53.6 to +71.2 ps). Both changed no cell,
rerouted 3 nets and moved no other net, and all six sign-off checks
passed. In the tile's flat timing, the setup figures of ``u_tile_0``
and ``u_tile_4`` and the mean clock arrival of ``u_tile_2`` moved by 0.1 ps
at FF, through the new wires' coupling. A first 2.1 tile, built before the
digests were written, passed the same way.

The first merge read the spliced DEF back as the result. Every net's wiring
then matched the start, yet the tile stand-in's worst setup slack fell from
+38.8 to +33.2 ps and hold from +8.2 to +7.7 ps. Reading the start from its
own DEF, with nothing changed, gave the same +33.2 ps, so the difference
comes from the read-back, which drops the pins that the router marks in
each wire. The stages now lay the scratch route's wires on the edited
database and check that its DEF equals the spliced one, and the final slack
equals the start's.

What failed or was not checked
------------------------------

* Routed incrementally without the hold, the changed nets of the first 2.1
  tile and of the top's stand-in moved no other net either, and neither did
  a change whose load lay 9.96 um from the spare. These trials therefore do
  not show what the hold saves.
* The scratch route also ran clean when it read the edited database instead
  of its DEF, with the same wires.
* The changed tile's timing views were not written again, so the liberty
  view of flat timing, the top's clock checks and the tile's own sign-off of
  slack were not run. Equivalence covers functional mode only, and the scan
  chains were not flushed. No whole sign-off ran.
* A make of the stand-in targets after the merge rebuilt this work tree's
  ``build/vix_tile`` and ``build/vix_unit`` at the head, as their rules
  require, so release 2.0's copies there are gone.
