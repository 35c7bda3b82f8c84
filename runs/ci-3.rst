ci-3: the landing checks with the mended bench
==============================================

``.ci/run`` ran in a fresh clone of commit d1da0b7, the release commit, with
an empty ``HOME`` and an environment holding only ``PATH``, beside the
release run ``release-4``. Every check passed (10 passed, 0 failed) in 11
minutes 59 seconds.

==================  =========  =====================================================
Check               Seconds    Note
==================  =========  =====================================================
model               0
bench               259        ``make bench bench-period bench-period-selftest
                               bench-clock-selftest``: 24 of 24 runs, the period
                               check and both self-tests
function-unit       232        lock, design, bench, coverage and mutants, now
                               measured in full on eight cores
function-tile       33
proofs              17         the job cycle counter and the surviving mutants,
                               with their self-tests
bench-cycles        2
tile-flow           54
power-sources       0
scan-tile           23
unit-flow           99
==================  =========  =====================================================

CI takes about 2 minutes more than ``ci-2``, because the unit's mutants now
run in full. An earlier clone of commit 35e4056, before the count reads and the proofs were
added to CI, passed the same ten checks in 11 minutes 9 seconds.
