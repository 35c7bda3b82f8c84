# Job cycle counter proof

FORMAL_BUILD := $(ECO_BUILD)/formal

.PHONY: eco-formal

# Prove the counter on the patched copy
eco-formal: eco-src
	eco/formal/run_proof.sh prove $(ECO_SRC)/rtl $(FORMAL_BUILD)/prove
