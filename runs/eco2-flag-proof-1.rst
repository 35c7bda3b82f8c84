eco2-flag-proof-1: proof of ECO 2's IGNORED flag
=================================================

The ``STATUS`` bit 3 flag, ``IGNORED``, in the register block patched by
``eco/eco2_rtl.patch`` was proved by k-induction with ``make eco2-flag-proof``,
and ``make eco2-flag-proof-selftest`` showed the proof failing on a copy
without the clear on an accepted start. Both ran on commit ``24db423`` in a
fresh clone with its own build folder, and together took 5.3 s of wall time.
The locked ``rtl/`` is not read. Both targets take the patched copy that
``make eco2-src`` writes to ``build/eco2/src``.

Proof
-----

The job in ``formal/eco2_flag.sby`` reads the patched ``vix_register_block``
with ``vix_pkg``, ``vix_sync`` and ``vix_clock_gate`` as they are, and binds
the checker ``vix_ignored_flag_props`` to it. The clock gate cell is a black
box (``formal/kit_cells.sv``), and the length registers behind it are cut to
free values, since neither reaches the flag or the ``STATUS`` word. The proof
uses no assumptions. Every input is free at every ``reg_clk`` edge, the
core-side ``core_reset_n``, ``start_acknowledge`` and ``core_status`` among
them, and so is the start state.

The properties are written from the plan's rules on the block's own signals.
A request is decoded from the port (``csr_req``, ``csr_write``,
``csr_addr[7:2]``, ``csr_wdata[0]``) and counts as acknowledged when the
acknowledge register ``csr_ack_q`` is 1 at the next edge. BUSY is the block's
``busy_view``, which ``read_busy`` ties to bit 0 of every ``STATUS`` read. The
core is seen in reset while ``core_alive`` is 0. The flag is the register
``ignored_n_q``, read inverted. Each property compares one edge with the one
before:

========================  =========================================================
Property                  Checked at every edge
========================  =========================================================
``set_ignored``           After a start write acknowledged while BUSY is 1, the
                          flag is 1
``clear_accepted``        After a start write acknowledged while BUSY is 0, the
                          flag is 0
``clear_register_reset``  After ``rst_n`` low, the flag is 0
``clear_core_reset``      After ``core_alive`` low, the flag is 0
``keep_on_read``          After an acknowledged read, outside both resets, the flag
                          is unchanged
``keep_otherwise``        Outside both resets and without an acknowledged start
                          write or read, the flag is unchanged
``read_flag``             An acknowledged ``STATUS`` read returns the flag in bit 3,
                          or 0 while the core is seen in reset
``read_reserved``         An acknowledged ``STATUS`` read returns 0 in bits 31:4
``read_busy``             An acknowledged ``STATUS`` read returns BUSY in bit 0
``read_core_reset``       An acknowledged ``STATUS`` read while the core is seen in
                          reset returns 0
========================  =========================================================

The set, clear and keep properties cover every case of the previous edge, so
together they fix the flag's next value. A start write that is held back is
not acknowledged and falls under ``keep_otherwise``. When it is acknowledged
later while BUSY is 1, ``set_ignored`` applies, so a held-back start is
covered without a rule of its own (the design review's finding 29).

A cover task then reaches each rule from a register reset, so that no
property can hold only because its condition is never met. The covers count
from the edge after the first reset, because the flag powers up unknown.

========================  ====================================================  ====
Cover                     Reached                                               Step
========================  ====================================================  ====
``cover_ignored``         Flag set by a start acknowledged while BUSY is 1      4
``cover_held_ignored``    The same for a start held back first and still        4
                          presented
``cover_accepted``        A set flag cleared by an accepted start               6
``cover_register_reset``  A set flag cleared by the register reset              5
``cover_core_reset``      A set flag cleared by the core reset alone            5
``cover_read_set``        A ``STATUS`` read with bit 3 at 1                     6
========================  ====================================================  ====

The trace of ``cover_held_ignored`` is the case of finding 29. ``rst_n`` is
low in step 0, a start write is presented from step 1, held back while
``core_alive`` is still 0 in steps 1 and 2, and acknowledged in step 3 with
BUSY at 1, and the flag is 1 in step 4.

===========================  ===================================================
Item                         Value
===========================  ===================================================
Tools                        SBY 0.68, Yosys 0.69 (``read_slang``), z3 4.13.3
Engine                       ``smtbmc z3``, two processes (base case and
                             induction)
Mode and depth               ``prove``, 4 steps; ``cover``, 16 steps
Induction closed at          2 steps
Time-out in the job          120 s
Wall time, both targets      5.3 s from a clean build folder (prove 1 s, cover
                             3 s, selftest 1 s)
===========================  ===================================================

Every property ties one edge to the one before, so the induction needs two
steps and a depth of 4 leaves room. The deepest cover lies at step 6.

.. code-block:: text

   engine_0.induction: Trying induction in step 4..
   engine_0.induction: Trying induction in step 3..
   engine_0.induction: Temporal induction successful.
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)
   formal: PASS, proved set_ignored clear_accepted clear_register_reset clear_core_reset keep_on_read keep_otherwise read_flag read_reserved read_busy read_core_reset and reached cover_ignored cover_held_ignored cover_accepted cover_register_reset cover_core_reset cover_read_set

The target fails unless the proof task ends PASS with a finished induction,
every property is in the model and the cover task reaches every cover.

Selftest
--------

``formal/eco2_flag_accept_clear_removed.patch`` takes ``start_accept`` out of
the flag's clear in a staged copy of the patched block. An accepted start then
sets the flag instead of clearing it. The selftest passes only if the proof
ends FAIL on ``clear_accepted`` and on no other property:

.. code-block:: text

   summary:   failed assertion vix_register_block.\u_flag_props.clear_accepted at vix_ignored_flag_props.sv:81.7-81.38 step 1
   formal: selftest PASS, the flag kept over an accepted start fails clear_accepted as expected

The other outcomes of the script were seen once on copies outside the
project. The locked ``rtl/`` ended as "could not run", since its register
block has no flag. A copy to which the selftest patch did not apply, and a
copy with a syntax error ("sby wrote no model"), also ended as "could not
run". Each failed its target.

Hand mutants
------------

Nine more changes to a copy of the patched block, not kept in the project,
were run through ``make eco2-flag-proof``'s script. Each failed:

==================================================  ==========================
Change                                              Failed, step 1
==================================================  ==========================
Set term removed                                    ``set_ignored``
Set only for a start that was never held back       ``set_ignored``
Set by a held-back start, before its acknowledge    ``keep_otherwise``
Set only while the core status shows BUSY           ``set_ignored``
Register reset does not clear                       ``clear_register_reset``
Core reset does not clear the register              ``clear_core_reset``
Read not masked while the core is seen in reset     ``read_flag``,
                                                    ``read_core_reset``
``STATUS`` read clears the flag                     ``keep_on_read``
Flag read in bit 4                                  ``read_flag``,
                                                    ``read_reserved``
==================================================  ==========================

Each counterexample starts from the free start state, so it is one edge long.

Not checked
-----------

The proof covers the register block alone, at the RTL. The top's wiring of the
port, ``csr_ack``'s mask in the cycle the register reset takes effect, and
the synchronizers' delay from ``core_reset_n`` to ``core_alive`` are outside
it. So is the changed netlist, in which the flag sits inverted in a spare
flop, which is the equivalence check's part. ``STATUS`` bits 2:1, the read of
every other word and the rule that an ignored start changes nothing else are
left to the bench. The core-side inputs are free at every ``reg_clk`` edge,
which includes every order the synchronizers can see but checks no clock
crossing. ``scan_en`` reaches only the cut clock gates, and shift mode is not
modelled. ``make signoff`` does not run the two targets yet, unlike
``make cycles-proof``.

The selftest patch matches the lines of ``eco/eco2_rtl.patch`` at commit
``5cc4f88``. If that patch changes the flag's clear, the selftest ends as
"could not run" until its own patch is made again.
