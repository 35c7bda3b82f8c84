# Reset spread and store buffer checks

.PHONY: reset-spread reset-spread-selftest store-overflow-selftest

# Run the reset tests with each reset synchronizer resolving a cycle late in turn
reset-spread:
	BENCH_JOBS=$(THREADS) tb/reset_spread.sh sweep

# Check that a tile resolving the reset eight cycles late fails the port checks
reset-spread-selftest:
	tb/reset_spread.sh selftest

# Check that a register stage ahead of the store buffer fires its assertion
# The patch in tests/cases is applied to a copy under build, and the same run
# on an unpatched copy must pass.
store-overflow-selftest:
	tb/store_overflow.sh

# Run them with the other project checks at sign-off
signoff: reset-spread reset-spread-selftest store-overflow-selftest
