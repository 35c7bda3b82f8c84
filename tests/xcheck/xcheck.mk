# Four-state reset runs on the routed netlists

include tools/xcheck.mk

XCHECK_NETLIST ?= $(UNIT_BUILD)/final.v
XCHECK_TILE_NETLIST ?= $(TILE_BUILD)/final.v
XCHECK_BUILD ?= $(BUILD)/xcheck_netlist
XCHECK_TESTS := core_reset reg_reset registers

# Testbench
# XCHECK_BENCH names the source tree whose package and testbench the runs
# read, such as a patched copy.
XCHECK_BENCH ?= .
XCHECK_BENCH_FILES = $(addprefix $(XCHECK_BENCH)/,rtl/common/vix_pkg.sv tb/vix_tb_pkg.sv tb/vix_unit_tb.sv)

# Self-test fault
# The copy ties the D pin of the register acknowledge's flop to X, so its
# synchronous reset never takes hold and csr_ack stays unknown.
XCHECK_BAD_FLOP := u_register_block.csr_ack_q$$_SDFF_PP0_
XCHECK_BAD_REASON := csr_ack is unknown after the register reset

.PHONY: xcheck-netlist xcheck-netlist-selftest

xcheck-netlist: $(XCHECK_TILE_NETLIST) $(XCHECK_NETLIST)
	@for file in $^ $(XCHECK_BENCH_FILES); do \
	  [ -s $$file ] || { echo "xcheck: $$file is missing"; exit 1; }; done
	@[ -n "$(BENCH_PERIOD_NS)" ] || { echo "xcheck: BENCH_PERIOD_NS is not set"; exit 1; }
	@rm -rf $(XCHECK_BUILD)/*.log $(XCHECK_BUILD)/results.txt && mkdir -p $(XCHECK_BUILD)
	@echo "xcheck: $(XCHECK_NETLIST) with $(XCHECK_TILE_NETLIST), clk period $(BENCH_PERIOD_NS) ns"
	@echo "xcheck: testbench $(XCHECK_BENCH)/tb/vix_unit_tb.sv"

# Write the cell models and the file list
	@$(PYTHON) tests/scan/make_cells.py $(foreach model,$(SCAN_KIT_MODELS),--model $(model)) \
	  --out $(XCHECK_BUILD)/cells.v $(XCHECK_TILE_NETLIST) $(XCHECK_NETLIST)
	@printf '%s\n' $(SCAN_KIT_MODELS) $(XCHECK_BUILD)/cells.v $(XCHECK_TILE_NETLIST) \
	  $(XCHECK_NETLIST) $(XCHECK_BENCH_FILES) > $(XCHECK_BUILD)/files.f

# Run each test with the seed of the testbench's own table
	@for test in $(XCHECK_TESTS); do \
	  plusargs=$$($(XCHECK_BENCH)/tb/run_bench.sh list | grep -m 1 -E "^\+test=$$test( |$$)"); \
	  [ -n "$$plusargs" ] || { echo "xcheck: the testbench lists no run test=$$test"; exit 1; }; \
	  log=$(XCHECK_BUILD)/$$test.log; \
	  echo "xcheck: running $$plusargs"; \
	  start=$$(date +%s.%N); \
	  $(call run_gate_bench,$(XCHECK_BUILD)/files.f,vix_unit_tb,$$plusargs +period_ns=$(BENCH_PERIOD_NS),$(XCHECK_BUILD)/cache,$$log); \
	  status=$$?; \
	  seconds=$$(awk -v start=$$start -v stop=$$(date +%s.%N) 'BEGIN { printf "%.1f", stop - start }'); \
	  last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'ERROR' $$log; then \
	    verdict=PASS; else verdict=FAIL; fi; \
	  printf '%-12s %s %6s s  %s\n' $$test $$verdict $$seconds $$log | tee -a $(XCHECK_BUILD)/results.txt; \
	  [ $$verdict = PASS ] || grep -m 5 -e 'ERROR' -e '%Error' $$log | sed 's/^/    /'; \
	done

# Require a pass of every run
	@passed=$$(grep -c ' PASS ' $(XCHECK_BUILD)/results.txt); \
	failed=$$(grep -c ' FAIL ' $(XCHECK_BUILD)/results.txt); \
	echo "xcheck: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(XCHECK_TESTS)) ]

# Show that the runs fail on a flop whose reset is broken
XCHECK_BAD := $(XCHECK_BUILD)/selftest
xcheck-netlist-selftest: $(XCHECK_TILE_NETLIST) $(XCHECK_NETLIST)
	@mkdir -p $(XCHECK_BAD)

# Tie the flop's D pin to X in a copy
	@sed -e '/$(XCHECK_BAD_FLOP) /,/;/ s/\.D([^)]*)/.D(1\x27bx)/' $(XCHECK_NETLIST) > $(XCHECK_BAD)/final.v
	@diff $(XCHECK_NETLIST) $(XCHECK_BAD)/final.v | tee $(XCHECK_BAD)/fault.diff
	@[ "$$(grep -c '^>' $(XCHECK_BAD)/fault.diff)" = 1 ] \
	  || { echo 'xcheck: the copy does not differ in the D pin of $(XCHECK_BAD_FLOP) alone'; exit 1; }

# Run the copy, which must fail
	@echo 'xcheck: running the copy with $(XCHECK_BAD_FLOP) held at X, which must fail'
	@if $(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(XCHECK_BAD)/final.v \
	    XCHECK_BUILD=$(XCHECK_BAD); then \
	  echo "xcheck: the copy passed"; exit 1; fi

# Require the expected reason in every run
	@for test in $(XCHECK_TESTS); do \
	  first=$$(grep -m 1 'ERROR' $(XCHECK_BAD)/$$test.log); \
	  case "$$first" in \
	    *"$(XCHECK_BAD_REASON)") echo "xcheck: $$test failed first on: $$first" ;; \
	    *) echo "xcheck: $$test failed for another cause: $$first"; exit 1 ;; \
	  esac; \
	done
	@echo "xcheck: every run fails on the broken reset as expected"
