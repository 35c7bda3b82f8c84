release-6: release 2.2 signed off from a clean checkout
=======================================================

Commit 9731733 was cloned into an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` ran there. It built release 2.1's two levels from
the RTL, ran every project check and self-test, compared the rebuilt
layouts with the committed base digests and signed off ``vix_tile_900`` and
``vix_unit_900`` whole with the release bars. Then ``make eco2`` made ECO 2
on the rebuilt routed top: the patched copy and its synthesis, the change in
metal with every other net held, the wiring, slack, flat and endpoint
comparisons, the net list check, the patched bench and the flag's proof
with their self-tests, the hand-off of the changed top, the whole sign-off
of ``vix_unit_900_eco2`` with the release bars and the other targets on the
changed top. It started at 05:07 UTC and ended with exit code 0 after 54
minutes.

::

  SIGNOFF PASS vix_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS vix_unit_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  metal: 27 nets changed: _03889_, _03893_, _03902_, _13188_, _13244_, _13329_, _15402_, eco2_control_word_n, ...
  eco moved nets: 27 nets routed anew (12 new, 15 start nets), 0 of them untouched
  PASS build/eco2/metal/vix_unit/changed_nets.txt equals eco/eco2_nets.txt, and signoff/vix_unit_900_eco2.toml asks for 27 rerouted nets
  OPEN eco2-endpoint-moves: endpoints moved by more than 1.0 ps, listed in signoff/pending
  netlist_changes: the nets that differ are exactly the change's 27
  compare_gds_layers: 11 layers differ, all of them metal or via, masks M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
  SIGNOFF PASS vix_unit_900_eco2: 31 passed; not applicable: antenna, rebuilt, faults
  PASS base layers: build/eco2/metal/vix_unit/final.def matches doc/handoff/vix_unit_base.tsv in 836 rows and 8 instances outside them, 417067 instances
  PASS u_tile_4 VSS: 1.422% at 1.25 times virus power (tile's worst plus the top's worst feed)

All three verdicts are SIGNOFF PASS with the release bars, and ``record``
passed at each level against ``runs/signoff.csv``, whose ECO 2 rows come
from ``eco2-signoff-1``. The rebuild gave exactly the figures of the
working build: release 2.1's tile +44.1 ps setup and +7.4 ps hold and top
+53.1 and +15.2 ps; ECO 2's top +53.1 and +15.4 ps, 38.933 mW at virus power
and 26.704 mW sustained; flat +41.9 ps at SS and +3.6 ps at FF with the
change. The committed release 2.2 spare and layer tables were current, and
the endpoint comparison gave the same 96 and 101 endpoints as
``eco2-layout-1``. Every self-test failed its bad case as expected.

The endpoint bound stays open: ``signoff/pending`` lists it, make went on
past it for that reason, and sign-off does not judge it.
