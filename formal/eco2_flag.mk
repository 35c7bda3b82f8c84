# ECO 2 IGNORED flag proof

.PHONY: eco2-flag-proof eco2-flag-proof-selftest

# Prove the flag in the patched register block
eco2-flag-proof: eco2-src
	formal/run_eco2_flag.sh prove $(ECO2_SRC)/rtl $(FORMAL_BUILD)/eco2_flag/prove

# Check that the proof fails on a flag that an accepted start keeps
eco2-flag-proof-selftest: eco2-src
	formal/run_eco2_flag.sh selftest $(ECO2_SRC)/rtl $(FORMAL_BUILD)/eco2_flag/selftest
