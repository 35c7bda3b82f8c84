# Scan flush targets

include tools/scan.mk

BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TILE_BUILD ?= $(BUILD)/vix_tile
UNIT_BUILD ?= $(BUILD)/vix_unit
UNIT_SCAN_CHAINS ?= $(UNIT_BUILD)/scan_chains_ordered.tsv
SCAN_BUILD := $(BUILD)/scan
SCAN_TILE_CHAINS := 8
SCAN_UNIT_CHAINS := 35

# Kit cell models
# The kit models RVT cells only. make_cells.py writes an LVT or SLVT cell as
# its RVT twin, and fill and tap cells as empty modules.
SCAN_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
SCAN_KIT_MODELS := $(foreach group,AO INVBUF OA SIMPLE,$(SCAN_MODEL_DIR)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
  $(SCAN_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

SCAN_BENCH := tests/scan/vix_scan_flush.sv
SCAN_SCRIPTS := tests/scan/make_cells.py tests/scan/chain_lengths.py

# Self-test faults
# One tile chain is left open at a flop, two chains of one length swap their
# scan inputs at a flop, the list gives a fourth chain one flop too many, and
# a list without its last flop must fail the flop count.
SCAN_FAULT_POSITION := 100
SCAN_CUT_CHAIN := 3
SCAN_CROSS_CHAINS := 0 1
SCAN_LONG_CHAIN := 5

.PHONY: scan-sim-tile scan-sim-unit scan-sim-selftest

scan-sim-tile: $(SCAN_BUILD)/tile/passed
scan-sim-unit: $(SCAN_BUILD)/unit/passed
scan-sim-selftest: $(SCAN_BUILD)/selftest/passed

# Write the cell models and file list of a level
# $(call scan_inputs,FOLDER,NETLISTS,BENCH)
define scan_inputs
	@mkdir -p $(1)
	@$(PYTHON) tests/scan/make_cells.py $(foreach model,$(SCAN_KIT_MODELS),--model $(model)) \
	  --out $(1)/cells.v $(2)
	@printf '%s\n' $(SCAN_KIT_MODELS) $(1)/cells.v $(2) $(SCAN_BENCH) $(3) > $(1)/files.f
endef

# Run a bench and require every chain to pass
# $(call scan_flush,FOLDER,TOP,CHAIN_LENGTHS,CHAIN_COUNT)
define scan_flush
	@echo "scan: flushing $(4) chains of $(2)"
	@$(call run_scan_flush,$(1)/files.f,$(2),$(3),$(SCAN_BUILD)/cache,$(1)/flush.log) \
	  || { echo "scan: $(2) failed, see $(1)/flush.log"; grep -E "failed|FATAL|ERROR|error" $(1)/flush.log | head -n 40; exit 1; }
	@grep -E "^scan: chain [0-9]+ passed" $(1)/flush.log
	@grep -qx "scan: $(4) passed, 0 failed" $(1)/flush.log \
	  || { echo "scan: $(1)/flush.log has no pass of all $(4) chains"; exit 1; }
	@echo "scan: all $(4) chains of $(2) passed"
endef

# Tile flush
$(SCAN_BUILD)/tile/passed: $(TILE_BUILD)/final.v $(TILE_BUILD)/scan_chains.tsv $(SCAN_BENCH) \
  tests/scan/vix_tile_scan_tb.sv $(SCAN_SCRIPTS) tools/scan.mk
	$(call scan_inputs,$(@D),$(TILE_BUILD)/final.v,tests/scan/vix_tile_scan_tb.sv)
	$(PYTHON) tests/scan/chain_lengths.py --tile $(TILE_BUILD)/scan_chains.tsv \
	  --tile-netlist $(TILE_BUILD)/final.v --out $(@D)/chains.txt
	$(call scan_flush,$(@D),vix_tile_scan_tb,$(@D)/chains.txt,$(SCAN_TILE_CHAINS))
	@touch $@

# Unit flush
# The top's netlist holds the tiles as instances, so the tile's netlist is
# read beside it.
$(SCAN_BUILD)/unit/passed: $(UNIT_BUILD)/final.v $(UNIT_SCAN_CHAINS) $(TILE_BUILD)/final.v \
  $(TILE_BUILD)/scan_chains.tsv $(SCAN_BENCH) tests/scan/vix_unit_scan_tb.sv $(SCAN_SCRIPTS) tools/scan.mk
	$(call scan_inputs,$(@D),$(TILE_BUILD)/final.v $(UNIT_BUILD)/final.v,tests/scan/vix_unit_scan_tb.sv)
	$(PYTHON) tests/scan/chain_lengths.py --tile $(TILE_BUILD)/scan_chains.tsv --tile-netlist $(TILE_BUILD)/final.v \
	  --unit $(UNIT_SCAN_CHAINS) --unit-netlist $(UNIT_BUILD)/final.v --out $(@D)/chains.txt
	$(call scan_flush,$(@D),vix_unit_scan_tb,$(@D)/chains.txt,$(SCAN_UNIT_CHAINS))
	@touch $@

scan_chain_words = $(if $(word 2,$(1)),chains $(firstword $(1)) and $(lastword $(1)),chain $(1))

# Require a bad input to fail on its own chains alone
# $(call scan_expect_failure,FOLDER,CHAIN_LENGTHS,CHAINS)
define scan_expect_failure
	@echo "scan: flushing with a fault on $(call scan_chain_words,$(3)), which must fail"
	@if $(call run_scan_flush,$(1)/files.f,vix_tile_scan_tb,$(2),$(SCAN_BUILD)/cache,$(1)/flush.log); then \
	  echo "scan: the fault on $(call scan_chain_words,$(3)) passed, see $(1)/flush.log"; exit 1; fi
	@grep -E "chain [0-9]+ failed" $(1)/flush.log
	@$(foreach chain,$(3),grep -q "scan: chain $(chain) failed" $(1)/flush.log &&) \
	  grep -qx "scan: $(shell expr $(SCAN_TILE_CHAINS) - $(words $(3))) passed, $(words $(3)) failed" $(1)/flush.log \
	  || { echo "scan: $(1)/flush.log does not fail $(call scan_chain_words,$(3)) alone"; exit 1; }
	@echo "scan: the fault on $(call scan_chain_words,$(3)) failed as it must"
endef

# Leave one tile chain open in a copy of the netlist
$(SCAN_BUILD)/selftest/cut/failed: $(TILE_BUILD)/final.v $(TILE_BUILD)/scan_chains.tsv $(SCAN_BENCH) \
  tests/scan/vix_tile_scan_tb.sv $(SCAN_SCRIPTS) tests/scan/break_chain.py tools/scan.mk
	@mkdir -p $(@D)
	$(PYTHON) tests/scan/break_chain.py --netlist $(TILE_BUILD)/final.v --chains $(TILE_BUILD)/scan_chains.tsv \
	  --chain $(SCAN_CUT_CHAIN) --position $(SCAN_FAULT_POSITION) --out $(@D)/final.v
	$(call scan_inputs,$(@D),$(@D)/final.v,tests/scan/vix_tile_scan_tb.sv)
	$(PYTHON) tests/scan/chain_lengths.py --tile $(TILE_BUILD)/scan_chains.tsv \
	  --tile-netlist $(TILE_BUILD)/final.v --out $(@D)/chains.txt
	$(call scan_expect_failure,$(@D),$(@D)/chains.txt,$(SCAN_CUT_CHAIN))
	@touch $@

# Cross two tile chains of one length in a copy of the netlist
$(SCAN_BUILD)/selftest/cross/failed: $(TILE_BUILD)/final.v $(TILE_BUILD)/scan_chains.tsv $(SCAN_BENCH) \
  tests/scan/vix_tile_scan_tb.sv $(SCAN_SCRIPTS) tests/scan/break_chain.py tools/scan.mk
	@mkdir -p $(@D)
	$(PYTHON) tests/scan/break_chain.py --netlist $(TILE_BUILD)/final.v --chains $(TILE_BUILD)/scan_chains.tsv \
	  --chain $(word 1,$(SCAN_CROSS_CHAINS)) --cross $(word 2,$(SCAN_CROSS_CHAINS)) \
	  --position $(SCAN_FAULT_POSITION) --out $(@D)/final.v
	$(call scan_inputs,$(@D),$(@D)/final.v,tests/scan/vix_tile_scan_tb.sv)
	$(PYTHON) tests/scan/chain_lengths.py --tile $(TILE_BUILD)/scan_chains.tsv \
	  --tile-netlist $(TILE_BUILD)/final.v --out $(@D)/chains.txt
	$(call scan_expect_failure,$(@D),$(@D)/chains.txt,$(SCAN_CROSS_CHAINS))
	@touch $@

# List one tile chain a flop too long
$(SCAN_BUILD)/selftest/long/failed: $(TILE_BUILD)/final.v $(TILE_BUILD)/scan_chains.tsv $(SCAN_BENCH) \
  tests/scan/vix_tile_scan_tb.sv $(SCAN_SCRIPTS) tools/scan.mk
	$(call scan_inputs,$(@D),$(TILE_BUILD)/final.v,tests/scan/vix_tile_scan_tb.sv)
	$(PYTHON) tests/scan/chain_lengths.py --tile $(TILE_BUILD)/scan_chains.tsv \
	  --tile-netlist $(TILE_BUILD)/final.v --out $(@D)/listed.txt
	awk '$$1 == $(SCAN_LONG_CHAIN) { $$2++ } { print }' $(@D)/listed.txt > $(@D)/chains.txt
	$(call scan_expect_failure,$(@D),$(@D)/chains.txt,$(SCAN_LONG_CHAIN))
	@touch $@

# Leave the last flop out of the tile's chain list
$(SCAN_BUILD)/selftest/count/failed: $(TILE_BUILD)/final.v $(TILE_BUILD)/scan_chains.tsv tests/scan/chain_lengths.py
	@mkdir -p $(@D)
	head -n -1 $(TILE_BUILD)/scan_chains.tsv > $(@D)/scan_chains.tsv
	@echo "scan: counting flops against a list without its last flop, which must fail"
	@if $(PYTHON) tests/scan/chain_lengths.py --tile $(@D)/scan_chains.tsv --tile-netlist $(TILE_BUILD)/final.v \
	  --out $(@D)/chains.txt > $(@D)/count.log 2>&1; then \
	  echo "scan: the short list passed, see $(@D)/count.log"; exit 1; fi
	@grep -q "flops, $(@D)/scan_chains.tsv chains" $(@D)/count.log \
	  || { echo "scan: $(@D)/count.log does not fail on the flop count"; cat $(@D)/count.log; exit 1; }
	@cat $(@D)/count.log
	@echo "scan: the short list failed as it must"
	@touch $@

$(SCAN_BUILD)/selftest/passed: $(foreach fault,cut cross long count,$(SCAN_BUILD)/selftest/$(fault)/failed)
	@echo "scan: self-test passed, every fault failed on its own chains"
	@touch $@
