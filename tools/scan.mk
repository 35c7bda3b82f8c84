# Scan flush simulation command lines

POPPY ?= poppy
SCAN_THREADS := 2

# Run a scan flush bench on a routed netlist
# The kit's cell models hold zero-delay specify blocks and timing checks,
# which -nospecify turns off, so the flush checks connection and order only.
# $(call run_scan_flush,FILE_LIST,TOP,CHAIN_LENGTHS,CACHE,LOG)
run_scan_flush = $(POPPY) sim -f $(1) --top $(2) -nospecify --threads $(SCAN_THREADS) \
  --build-threads $(SCAN_THREADS) --cache $(4) +chains=$(3) > $(5) 2>&1
