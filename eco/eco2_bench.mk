# ECO 2's testbench runs

ECO2_BENCH := $(CURDIR)/$(ECO2_BUILD)/bench

# Check the cases, then run every patched bench run in the simulator
.PHONY: eco2-bench eco2-bench-selftest
eco2-bench: eco2-src
	cd $(ECO2_SRC) && tb/run_bench.sh check-cases
	cd $(ECO2_SRC) && BENCH_BUILD=$(ECO2_BENCH) tb/run_bench.sh sim

# Show that the patched bench fails on the flag alone with a bad register block
eco2-bench-selftest: eco2-src
	ECO_SRC=$(ECO2_SRC) SELFTEST_BUILD=$(ECO2_BUILD)/bench_selftest tests/eco2/ignored_selftest.sh
