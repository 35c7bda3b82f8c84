frontier-proof-1: the frontier step on windows in any order
===========================================================

``make frontier-proof`` proves the mended frontier step (commit f78a57c) on
``vix_tile_frontier`` and its thermometers alone, with every window value,
pad value and stall free, and ``make frontier-proof-selftest`` shows the
proof failing on two broken steps. Both ran in the head's build folder as
part of ``make signoff`` (``mend-signoff-1``), on Yices, and again on z3 by
hand with ``PROOF_SOLVER=z3``.

Assumptions and properties
--------------------------

The checker ``formal/vix_tile_frontier_props.sv`` holds the window to what
the staging buffer can present: the present slots of each list are a prefix,
the pad class is 01 only with an entry present and 00 only with none, and
never 11. Nothing is assumed about the order of the values.

==========================  ====================================================
Assertion                   Holds on every window
==========================  ====================================================
``select_a_onehot``,        Each list's retire select has exactly one bit
``select_b_onehot``
``select_a_present``,       The count selected is at most the entries present
``select_b_present``
``step_width``              Both counts together are at most ``MERGE_WIDTH``
``stall_none``              A stall retires nothing
``progress``                Without a stall, a step retires a position when
                            both lists hold an entry, or one holds an entry
                            and the other is drained
``sorted_unchanged``        On windows whose keys are in order, the chained
                            compares equal the plain ones
==========================  ====================================================

The cover task reaches an unsorted window that retires on both lists, one
that retires on B alone, and a sorted window that retires 8 positions, so
the properties do not hold vacuously.

Results
-------

===========================================  ===============================  ======
Run                                          Result                           Time
===========================================  ===============================  ======
Proof, Yices, depth 2                        PASS, induction closed           1 s
Cover, Yices                                 3 of 3 reached                   2 s
Old step (compares not chained)              FAIL: ``select_a_onehot``,       1 s
                                             ``select_b_onehot``,
                                             ``select_b_present``,
                                             ``step_width``
Retire vectors cut to prefixes one list at   FAIL: ``progress``               1 s
a time
Proof, cover and self-test on z3             the same verdicts; the old step  1 to
                                             fails ``progress`` as well       2 s
===========================================  ===============================  ======

The second broken copy is the repair that makes each retire vector a prefix
of its own. It can offer neither head for retirement, for example when A's
head lies above B's last slot and A's last slot lies below B's head, and the
lane would then stop for good. Its trace was not read beyond the failed
property. The self-test accepts a broken copy only if
it fails and every failed property is one listed for it.

The proof covers one step of the frontier. That the staging buffer presents
what the assumptions say, and that a lane then ends, rests on the bench's
runs on lists out of order (``mend-bench-1``); the proof does not cover the
store path or the edge record.
