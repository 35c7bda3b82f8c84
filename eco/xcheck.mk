# Four-state reset runs on the routed ECO

include tools/xcheck.mk

ECO_XCHECK_NETLIST ?= $(BUILD)/eco/final.v
ECO_XCHECK_TILE_NETLIST ?= $(TILE_BUILD)/final.v
ECO_XCHECK_BUILD ?= $(ECO_BUILD)/xcheck
ECO_XCHECK_TESTS := core_reset reg_reset registers
ECO_XCHECK_PERIOD_NS := 1.25

# Testbench
# The patched copy holds the ECO's testbench. ECO_XCHECK_BENCH=. runs the
# release's own testbench instead.
ECO_XCHECK_BENCH ?= $(ECO_SRC)
ECO_XCHECK_BENCH_FILES = $(addprefix $(ECO_XCHECK_BENCH)/,rtl/common/vix_pkg.sv tb/vix_tb_pkg.sv tb/vix_unit_tb.sv)
eco_xcheck_bench_ready = $(if $(filter $(ECO_SRC),$(ECO_XCHECK_BENCH)),$(ECO_SRC)/applied)

# Self-test fault
# The copy ties the D pin of the register acknowledge's flop to X, so its
# synchronous reset never takes hold and csr_ack stays unknown.
ECO_XCHECK_BAD_FLOP := u_register_block.csr_ack_q$$_SDFF_PP0_
ECO_XCHECK_BAD_REASON := csr_ack is unknown after the register reset

.PHONY: eco-xcheck eco-xcheck-selftest

eco-xcheck: $(eco_xcheck_bench_ready)
	@for file in $(ECO_XCHECK_TILE_NETLIST) $(ECO_XCHECK_NETLIST) $(ECO_XCHECK_BENCH_FILES); do \
	  [ -s $$file ] || { echo "xcheck: $$file is missing"; exit 1; }; done
	@rm -rf $(ECO_XCHECK_BUILD)/*.log $(ECO_XCHECK_BUILD)/results.txt && mkdir -p $(ECO_XCHECK_BUILD)
	@echo "xcheck: $(ECO_XCHECK_NETLIST) with $(ECO_XCHECK_TILE_NETLIST)"

# Write the cell models and the file list
	@$(PYTHON) tests/scan/make_cells.py $(foreach model,$(SCAN_KIT_MODELS),--model $(model)) \
	  --out $(ECO_XCHECK_BUILD)/cells.v $(ECO_XCHECK_TILE_NETLIST) $(ECO_XCHECK_NETLIST)
	@printf '%s\n' $(SCAN_KIT_MODELS) $(ECO_XCHECK_BUILD)/cells.v $(ECO_XCHECK_TILE_NETLIST) \
	  $(ECO_XCHECK_NETLIST) $(ECO_XCHECK_BENCH_FILES) > $(ECO_XCHECK_BUILD)/files.f

# Run each test with the seed of the testbench's own table
	@for test in $(ECO_XCHECK_TESTS); do \
	  plusargs=$$($(ECO_XCHECK_BENCH)/tb/run_bench.sh list | grep -m 1 -E "^\+test=$$test( |$$)"); \
	  [ -n "$$plusargs" ] || { echo "xcheck: the testbench lists no run test=$$test"; exit 1; }; \
	  log=$(ECO_XCHECK_BUILD)/$$test.log; \
	  echo "xcheck: running $$plusargs"; \
	  start=$$(date +%s.%N); \
	  $(call run_gate_bench,$(ECO_XCHECK_BUILD)/files.f,vix_unit_tb,$$plusargs +period_ns=$(ECO_XCHECK_PERIOD_NS),$(ECO_XCHECK_BUILD)/cache,$$log); \
	  status=$$?; \
	  seconds=$$(awk -v start=$$start -v stop=$$(date +%s.%N) 'BEGIN { printf "%.1f", stop - start }'); \
	  last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'ERROR' $$log; then \
	    verdict=PASS; else verdict=FAIL; fi; \
	  printf '%-12s %s %6s s  %s\n' $$test $$verdict $$seconds $$log | tee -a $(ECO_XCHECK_BUILD)/results.txt; \
	  [ $$verdict = PASS ] || grep -m 5 -e 'ERROR' -e '%Error' $$log | sed 's/^/    /'; \
	done

# Require a pass of every run
	@passed=$$(grep -c ' PASS ' $(ECO_XCHECK_BUILD)/results.txt); \
	failed=$$(grep -c ' FAIL ' $(ECO_XCHECK_BUILD)/results.txt); \
	echo "xcheck: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(ECO_XCHECK_TESTS)) ]

# Show that the runs fail on a flop whose reset is broken
ECO_XCHECK_BAD := $(ECO_XCHECK_BUILD)/selftest
eco-xcheck-selftest: $(eco_xcheck_bench_ready)
	@[ -s $(ECO_XCHECK_NETLIST) ] || { echo "xcheck: $(ECO_XCHECK_NETLIST) is missing"; exit 1; }
	@mkdir -p $(ECO_XCHECK_BAD)

# Tie the flop's D pin to X in a copy
	@sed -e '/$(ECO_XCHECK_BAD_FLOP) /,/;/ s/\.D([^)]*)/.D(1\x27bx)/' $(ECO_XCHECK_NETLIST) > $(ECO_XCHECK_BAD)/final.v
	@diff $(ECO_XCHECK_NETLIST) $(ECO_XCHECK_BAD)/final.v | tee $(ECO_XCHECK_BAD)/fault.diff
	@[ "$$(grep -c '^>' $(ECO_XCHECK_BAD)/fault.diff)" = 1 ] \
	  || { echo 'xcheck: the copy does not differ in the D pin of $(ECO_XCHECK_BAD_FLOP) alone'; exit 1; }

# Run the copy, which must fail
	@echo 'xcheck: running the copy with $(ECO_XCHECK_BAD_FLOP) held at X, which must fail'
	@if $(MAKE) --no-print-directory eco-xcheck ECO_XCHECK_NETLIST=$(ECO_XCHECK_BAD)/final.v \
	    ECO_XCHECK_BUILD=$(ECO_XCHECK_BAD); then \
	  echo "xcheck: the copy passed"; exit 1; fi

# Require the expected reason in every run
	@for test in $(ECO_XCHECK_TESTS); do \
	  first=$$(grep -m 1 'ERROR' $(ECO_XCHECK_BAD)/$$test.log); \
	  case "$$first" in \
	    *"$(ECO_XCHECK_BAD_REASON)") echo "xcheck: $$test failed first on: $$first" ;; \
	    *) echo "xcheck: $$test failed for another cause: $$first"; exit 1 ;; \
	  esac; \
	done
	@echo "xcheck: every run fails on the broken reset as expected"
