# Job cycle counter proof

FORMAL_BUILD := $(BUILD)/formal

.PHONY: cycles-proof cycles-proof-selftest

# Prove the counter in the job controller
cycles-proof:
	formal/run_proof.sh prove rtl $(FORMAL_BUILD)/prove

# Check that the proof fails on a counter that wraps
cycles-proof-selftest:
	formal/run_proof.sh selftest rtl $(FORMAL_BUILD)/selftest
