ci-1: the landing checks from a clean checkout
==============================================

``.ci/run`` ran three times in a fresh clone with an empty ``HOME`` and a
build folder of its own.

The first run failed the tile flow and the top flow. The tile's early
sign-off lacked port entries for ``scan_en`` and the scan ports in ``func``,
and the top flow did not build the tile's views before it read them. Both were
fixed in the sign-off configuration and the make targets.

The second run failed only the top's early sign-off, on its crossings and
``scan_en``'s budget. The make target passed on the layout flow's setting
``SDC_SCAN_FREE=1``, which leaves ``scan_en`` free, to the sign-off command.
The early targets now set it to 0, as a whole run reads the SDC.

The third run passed every check (8 passed, 0 failed) in about 11 minutes, on the commit that states both levels' SIGNOFF PASS in the README:

==================  =========
Check               Seconds
==================  =========
model               0
bench               104
function-unit       371
function-tile       28
tile-flow           38
power-sources       1
scan-tile           17
unit-flow           71
==================  =========

A fourth run, on commit ad5b9b3 after the closure work and release 1.0, also
passed every check (8 passed, 0 failed) in 12 minutes. The top's flow step now
includes its floorplan check and that check's self-test.

==================  =========
Check               Seconds
==================  =========
model               0
bench               131
function-unit       396
function-tile       37
tile-flow           49
power-sources       1
scan-tile           19
unit-flow           90
==================  =========

A fifth run, on commit 6dfdcb3 with ECO 1's checks added, passed every check
(11 passed, 0 failed) in 19 minutes, from a clean clone with an empty HOME.
The ECO adds its patched copy, the function checks of its configuration with
mutants drawn from the patched RTL, and the counter's proof with its
self-test, about six minutes. The machine ran a whole sign-off and the
workload power runs beside it, which slowed the function checks.

==================  =========
Check               Seconds
==================  =========
model               0
bench               125
function-unit       455
function-tile       37
eco-src             0
function-eco        366
eco-formal          5
tile-flow           46
power-sources       0
scan-tile           18
unit-flow           86
==================  =========

A sixth run, on commit 6eee313 after release 1.1, passed every check
(11 passed, 0 failed) in 18 minutes, from a clean clone with an empty HOME and
nothing else running: model 0 s, bench 120, function-unit 387, function-tile
34, eco-src 0, function-eco 363, eco-formal 6, tile-flow 41, power-sources 0,
scan-tile 19 and unit-flow 98 seconds. Later commits change only ``runs/``.
