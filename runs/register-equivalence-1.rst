register-equivalence-1: the register block against release 2.2's patched block
================================================================================

Release 3.0 writes the IGNORED flag into ``rtl/unit/vix_register_block.sv``
as ``ignored_q``, held true. Release 2.2 held it inverted in a spare scan
flop, as ``ignored_n_q`` in ECO 2's RTL patch. This run proves the two blocks
sequentially equivalent, every register paired one to one and the flag's
pair inverted (``ignored_q`` = ``!ignored_n_q``).

Reference
---------

``scripts/release_register_block.sh`` writes the reference into the build at
run time: the block and its three common sources from 9731733, with that
commit's ``eco/eco2_rtl.patch`` applied. No copy of the old block is
committed. The script stops with "could not run" where ``git cat-file -e``
does not find the commit, which was tried with a commit name that the clone
lacks.

Setups tried
------------

The equivalence tool can pair a register with the complement of its partner
when the job allows either polarity, so the pairing is the tool's and no
hand-written miter was needed. It takes that setting only with registers
paired by name or function and with plain controls, and it refuses a
reference of RTL as the candidate. The head's block is therefore
synthesized on its own, every register in its own polarity, and that netlist
is proved against the RTL of both blocks. With both polarities required
equal the job ended undecided, because the names do not pair. The tool's own
messages for each setup are in ``tools/register_equivalence_messages.txt``.

===============================================  ==================================
Setup                                            Result
===============================================  ==================================
Either polarity, registers paired, controls      refused as a setup
not required plain
RTL reference of the head as the candidate       candidate refused
Synthesized head against release 2.2, same       undecided, registers not paired
polarity
Synthesized head against the head's RTL, either  equivalent, 115 of 115 paired
polarity (job ``rtl``)
Synthesized head against release 2.2's RTL,      equivalent, 115 of 115 paired
either polarity (job ``release_2.2``)
===============================================  ==================================

Pairing
-------

Both jobs pair the same netlist, so composing them pairs the head's RTL with
release 2.2's. The reports name the pairs that each job turned, that is
paired with the complement. The head's job turns 113 pairs, release 2.2's
112, and the one pair that only the first turns is the flag's:

.. code-block:: text

   register pairs: head: 115 registers paired, 113 of them under other names, 113 turned
   register pairs: release 2.2: 115 registers paired, 113 of them under other names, 112 turned
   register pairs: ignored_q (ignored_q$_SDFFE_PP0P_) pairs ignored_n_q of release 2.2 inverted
   register pairs: 63 other listed pairs compared, 0 inverted
   PASS ignored_q is the one register that pairs inverted

Each report lists at most 64 pairs by name, so 63 other pairs were compared
one by one and the rest only through the counts. The netlist holds 113
flip-flops and the two clock gate cells of the length registers, which make
up the 115 stores on each side.

Self-test
---------

``make register-equivalence-selftest`` applies
``tests/equivalence/ignored_no_set.patch``, which takes the flag's set term
out of the head's block, and requires the job against release 2.2 to end as
not equivalent. Synthesis then drops the flag's register, which stays at 0,
so release 2.2's ``ignored_n_q`` has no partner, and the tool reports that a
trace differs from any power-up state. The self-test passed.

Runs
----

.. code-block:: text

   make register-equivalence
   make register-equivalence-selftest

==================================  =============  ==========================================
Target                              Wall time      Result
==================================  =============  ==========================================
``register-equivalence``            2.1 s          PASS, both jobs equivalent, flag inverted
``register-equivalence-selftest``   3.1 s          PASS, the bad block is not equivalent
==================================  =============  ==========================================

Synthesis of the block took under a second (940 cells, 113 of them
registers), and each job 1 to 2 seconds. Both targets run in ``make
signoff`` and in the landing check ``register-equivalence``.

What was not checked
--------------------

* The comparison rests on the synthesis of the head's block as much as on
  the tool. The job ``rtl`` ties that netlist to the head's RTL, and both
  jobs compare outputs and registers from the first cycle on, with no reset
  assumed.
* The pairs beyond the first 64 of each report were compared only through
  the counts, which differ by the flag's pair alone.
* The clock gates' cells are read from the kit's library, so their own logic
  is taken as given.
