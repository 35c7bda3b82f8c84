# ECO 1: job cycle count

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/eco1_rtl.patch $(filter-out eco/eco1_rtl.patch,$(sort $(wildcard eco/eco1_*.patch)))
ECO_COPIED := rtl tb model tests

# Patched copy of the sources
# The released sources stay as they are, and the patches apply to a copy
# that is laid anew whenever a source or a patch changes.
ECO_SOURCES := $(shell find $(ECO_COPIED) -type f 2>/dev/null | sort)
.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_SOURCES) eco/eco.mk
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@sha256sum $(ECO_PATCHES) > $@

# Patched testbench in both simulators
# The runs start in the patched copy, so they read its own tb, model and tests.
ECO_BENCH := $(abspath $(ECO_BUILD))/bench
.PHONY: eco-bench eco-bench-selftest
eco-bench: eco-src
	cd $(ECO_SRC) && tb/run_bench.sh check-cases
	cd $(ECO_SRC) && BENCH_BUILD=$(ECO_BENCH) tb/run_bench.sh all

# Check that a count off by one fails the bench, and that the reference model
# agrees with the traced directed run and rejects a wrong count in it
eco-bench-selftest: eco-src
	ECO_SRC=$(ECO_SRC) SELFTEST_BUILD=$(ECO_BUILD)/selftest eco/bench_selftest.sh
