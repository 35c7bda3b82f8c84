ci-5: the landing checks with ECO 2
===================================

``.ci/run`` ran in a fresh clone of commit 12c63dd with an empty ``HOME``
and an environment holding only ``PATH``. Every check passed (16 passed, 0
failed) in about 17.5 minutes, while a whole sign-off of ECO 2 ran on the
same machine.

==================  =========  =====================================================
Check               Seconds    Note
==================  =========  =====================================================
model               1
bench               277        both simulators, the period check and both self-tests
function-unit       321        lock, design, bench, coverage and mutants
function-tile       33
eco2-design         0          the patched copy and its design file
function-eco2       223        lock, design, bench and mutants of the patched top,
                               12 bench runs with ``test=ignored``
eco2-bench          1          the patched bench failing on IGNORED alone for a
                               block without the set term and for one that flags
                               a held-back start
proofs              19
bench-cycles        2
eco2-flag-proof     3          the flag's proof, and its self-test failing without
                               the clear on an accepted start
tile-flow           51
power-sources       0
spares              4
pins-stamp          0          the pin comparison's self-test on an older abstract
scan-tile           23
unit-flow           94
==================  =========  =====================================================

The checks ``eco2-design``, ``function-eco2``, ``eco2-bench``,
``eco2-flag-proof`` and ``pins-stamp`` are new. Later commits add only
documents and the plan's section on ECO 2.
