# Job cycle counter proof

FORMAL_BUILD := $(BUILD)/formal

.PHONY: cycles-proof cycles-proof-selftest

# Prove the counter in the job controller
cycles-proof:
	formal/run_proof.sh prove rtl $(FORMAL_BUILD)/prove

# Check that the proof fails on a counter that wraps
cycles-proof-selftest:
	formal/run_proof.sh selftest rtl $(FORMAL_BUILD)/selftest

# Prove that surviving mutants 103, 107 and 109 reach no port the interface fixes
MUTANT_PROOFS := repeat collector store_port

.PHONY: mutant-proofs mutant-proofs-selftest

mutant-proofs:
	@failed=0; for name in $(MUTANT_PROOFS); do \
	  formal/run_mutant_proof.sh prove $$name rtl $(FORMAL_BUILD)/mutants/$$name || failed=$$((failed + 1)); \
	done; echo "mutant proofs: $$failed of $(words $(MUTANT_PROOFS)) failed"; test $$failed -eq 0

# Check that each proof fails on a copy with the property its claim rests on broken
mutant-proofs-selftest:
	@failed=0; for name in $(MUTANT_PROOFS); do \
	  formal/run_mutant_proof.sh selftest $$name rtl $(FORMAL_BUILD)/mutants/$$name-selftest || failed=$$((failed + 1)); \
	done; echo "mutant proof selftests: $$failed of $(words $(MUTANT_PROOFS)) failed"; test $$failed -eq 0

# Prove the IGNORED flag in the register block
.PHONY: ignored-flag-proof ignored-flag-proof-selftest
ignored-flag-proof:
	formal/run_ignored_flag.sh prove rtl $(FORMAL_BUILD)/ignored_flag/prove

# Check that the proof fails on a flag that an accepted start keeps
ignored-flag-proof-selftest:
	formal/run_ignored_flag.sh selftest rtl $(FORMAL_BUILD)/ignored_flag/selftest

# Prove the probe arbiter's service rule: a searcher whose request stays high
# waits behind at most SEARCHERS - 1 pairs to others. This proof is the test
# for sign-off's surviving mutants 96 and 109, which change only the order of
# service, so it stands apart from the mutant proofs above, whose survivors
# reach no port that the interface fixes.
.PHONY: arbiter-proof arbiter-proof-selftest
arbiter-proof:
	formal/run_arbiter_proof.sh prove rtl $(FORMAL_BUILD)/arbiter/prove

# Check that it fails on both mutants and on a pick that takes the searcher
# last served, and that its cover and tightness checks fail on bad bounds
arbiter-proof-selftest:
	formal/run_arbiter_proof.sh selftest rtl $(FORMAL_BUILD)/arbiter/selftest

# Prove the register block equal to release 2.2's patched one
# The release's block is written from its commit, so the clone needs that
# commit in its history.
REGISTER_RELEASE := 9731733
.PHONY: register-equivalence register-equivalence-selftest
register-equivalence:
	REGISTER_RELEASE=$(REGISTER_RELEASE) tools/register_equivalence.sh prove $(FORMAL_BUILD)/register_equivalence/prove

# Check that it fails on a block without the flag's set term
register-equivalence-selftest:
	REGISTER_RELEASE=$(REGISTER_RELEASE) tools/register_equivalence.sh selftest $(FORMAL_BUILD)/register_equivalence/selftest

# Prove that the frontier step retires a prefix of each list within the
# entries present, and progresses, on windows in any order
.PHONY: frontier-proof frontier-proof-selftest
frontier-proof:
	formal/run_frontier_proof.sh prove rtl $(FORMAL_BUILD)/frontier

# Check that the proof fails on the step without the chained compares, and
# on retire vectors cut to prefixes one list at a time
frontier-proof-selftest:
	formal/run_frontier_proof.sh selftest rtl $(FORMAL_BUILD)/frontier-selftest

# Every proof above under formal/ once on Yices and once on z3, in both of
# its scripts' modes, each task's verdict paired across the solvers into
# $(FORMAL_BUILD)/solvers/crosscheck.tsv (runs/solver-crosscheck-1.rst). It
# takes about three minutes with six runs side by side, so it stays out of
# the landing checks, which keep one solver per task.
CROSSCHECK_JOBS ?= 6
.PHONY: solver-crosscheck solver-crosscheck-selftest
solver-crosscheck:
	formal/run_solver_crosscheck.sh check rtl $(FORMAL_BUILD)/solvers $(CROSSCHECK_JOBS)

# Check that the summary fails on a time-out, on a disagreement and on a run
# filed under another solver
solver-crosscheck-selftest:
	formal/run_solver_crosscheck.sh selftest rtl $(FORMAL_BUILD)/solvers-selftest

