ci-4: the landing checks with the spare cells
=============================================

``.ci/run`` ran in a fresh clone of commit 431ae25, after release 2.1's
commit, with an empty ``HOME`` and an environment holding only ``PATH``.
Every check passed (11 passed, 0 failed) in 12 minutes 15 seconds.

==================  =========  =====================================================
Check               Seconds    Note
==================  =========  =====================================================
model               0
bench               275        24 of 24 runs, the period check and both self-tests
function-unit       265        lock, design, bench, coverage and mutants
function-tile       34
proofs              16         the job cycle counter and the surviving mutants
bench-cycles        2
tile-flow           44         through placement with the spares stage and the spare
                               check of every checkpoint
power-sources       0
spares              2          ``make check-spares-selftest base-digest-selftest``
scan-tile           20         the routed tile's chains, spare flops included
unit-flow           77         through placement with the spares stage, and
                               ``check-spares-unit-selftest``
==================  =========  =====================================================

The check ``spares`` is new. Commit 6361d0b later added a third case, a
spare flop's scan enable behind an inverter, to ``check-spares-selftest``,
which passed in the working tree in 2 seconds but not in this run.
