# Job cycle counter proof

FORMAL_BUILD := $(ECO_BUILD)/formal

.PHONY: eco-formal eco-formal-selftest

# Prove the counter on the patched copy
eco-formal: eco-src
	eco/formal/run_proof.sh prove $(ECO_SRC)/rtl $(FORMAL_BUILD)/prove

# Check that the proof fails on a counter that wraps
eco-formal-selftest: eco-src
	eco/formal/run_proof.sh selftest $(ECO_SRC)/rtl $(FORMAL_BUILD)/selftest
