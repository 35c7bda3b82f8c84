# Gate-level testbench command lines

POPPY ?= poppy
GATE_BENCH_THREADS := 2

# Run the testbench on routed netlists in four states from X
# Without --two-state every register and latch starts at X. The kit's cell
# models hold zero-delay specify blocks and timing checks, which -nospecify
# turns off, so that no timing notifier can put an X into a flop.
# $(call run_gate_bench,FILE_LIST,TOP,PLUSARGS,CACHE,LOG)
run_gate_bench = $(POPPY) sim -f $(1) --top $(2) -nospecify --threads $(GATE_BENCH_THREADS) \
  --build-threads $(GATE_BENCH_THREADS) --cache $(4) $(3) > $(5) 2>&1
