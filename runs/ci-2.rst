ci-2: the landing checks of the 900 MHz grade
=============================================

``.ci/run`` ran in a fresh clone of commit 99a0f3a, with an empty ``HOME``
and an environment holding only ``PATH``, beside the release run
``release-3``. Every check passed (10 passed, 0 failed) in 9 minutes 53
seconds.

==================  =========  =====================================================
Check               Seconds    Note
==================  =========  =====================================================
model               1
bench               232        ``make bench-listed``: the four listed runs fail on
                               the bench's ``CYCLES`` count alone, the rest pass
function-unit       108        SIGNOFF OPEN on the bench, coverage and mutants rows
function-tile       33         SIGNOFF OPEN on the bench row
cycles-proof        10
bench-cycles        4
tile-flow           65
power-sources       1
scan-tile           32
unit-flow           108
==================  =========  =====================================================

The function checks end OPEN, not PASS, because coverage and mutants cannot
run while the handshake run fails (``bench-cycles-900-1``). CI takes about
6 minutes less than ``ci-1`` since ECO 1's function check left it.
