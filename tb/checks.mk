# Reset spread and store buffer checks

.PHONY: reset-spread reset-spread-selftest

# Run the reset tests with each reset synchronizer resolving a cycle late in turn
reset-spread:
	BENCH_JOBS=$(THREADS) tb/reset_spread.sh sweep

# Check that a tile resolving the reset eight cycles late fails the port checks
reset-spread-selftest:
	tb/reset_spread.sh selftest

# Run them with the other project checks at sign-off
signoff: reset-spread reset-spread-selftest
