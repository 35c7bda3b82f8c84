goal-open-1: release 5.0's unit against the goal on its virus power
===================================================================

The narrow unit's locked limits gained a goal on ``power_mw`` (at most 44.9
mW). Release 5.0's unit was signed off against the limits before it, so it
was judged again, on the same layouts, in the head's build folder (which
holds ``narrow-signoff-1``'s layouts, equal to ``release-9``'s), after
``signoff/pending`` named the item
``vix_unit_narrow_1000:goals:power_mw``.

First the power check and the goals alone, in a folder of their own:

.. code-block:: text

   SDC_SCAN_FREE=0 SDC_PORT_DRIVERS=1 signoff run signoff/vix_unit_narrow_1000.toml \
     --only power,goals -j 4 --out build/signoff/goal-open-1

``power_mw`` read 45.593 mW against at most 44.9 (fail, with the pending
row's reason attached). That run ended SIGNOFF FAIL, since the goals on the
die's width and area have no figure when the layout checks do not run.
Then the whole sign-off of the unit:

.. code-block:: text

   SDC_SCAN_FREE=0 SDC_PORT_DRIVERS=1 signoff run signoff/vix_unit_narrow_1000.toml \
     -j 6 --out build/signoff/goal-open-2

.. code-block:: text

   OPEN  goals        6 of 7 items passed, 0 s
           fail power_mw: 45.593 (at most 44.9) [open: the narrow unit draws 45.593 mW ...]
   figures: ... power_mw=45.593 period_ns=1 setup_slack_ns=0.08601 hold_slack_ns=0.009584 ...
   SIGNOFF OPEN vix_unit_narrow_1000 (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

Every other check passed as in ``narrow-signoff-1``, with the same figures
(setup +86.0 ps, hold +9.6 ps, 45,747 um2). The goal is the one item open,
so ``make signoff`` at the head ends SIGNOFF OPEN for the unit, and
``SIGNOFF_FLAGS=--release``, under which nothing may be open, fails on it.
The tile's run was not repeated: its limits did not change.
