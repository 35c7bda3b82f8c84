# Workload power simulator command lines

VERILATOR ?= verilator
POWER_THREADS := 2

# Build the bench around the routed netlists with a trace
# Nets named by synthesis begin with an underscore, which the trace leaves
# out unless it is told otherwise.
# $(call build_power_bench,FILE_LIST,TOP,FOLDER,LOG)
build_power_bench = $(VERILATOR) --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
  -Wno-ZERODLY -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(POWER_THREADS) \
  --build-jobs $(POWER_THREADS) --top-module $(2) -Mdir $(3) -f $(1) > $(4) 2>&1 || $(call show_failure,$(4))

# Run the built bench
# $(call run_power_bench,FOLDER,TOP,PLUSARGS,LOG)
run_power_bench = $(1)/V$(2) +verilator+rand+reset+2 +verilator+seed+1 $(3) > $(4) 2>&1 || $(call show_failure,$(4))
