# ECO 2: the dropped-start flag, made in metal alone on release 2.1's top

ECO2_BUILD := $(BUILD)/eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_DESIGN := $(ECO2_BUILD)/design.json
ECO2_MAKE = $(MAKE) --no-print-directory ECO_NAME=eco2

# Patched sources, design file and synthesis
.PHONY: eco2-src eco2-design eco2-synth
eco2-src:
	$(ECO2_MAKE) eco-src

eco2-design: eco2-src
	$(PYTHON) scripts/eco_design.py design.json --source $(ECO2_SRC) --runs eco/eco2_runs.txt --out $(ECO2_DESIGN)

eco2-synth: eco2-src
	$(ECO2_MAKE) eco-synth

# Nets of the base that carry the flag's inputs
# The table eco/eco2_map.tsv names them, and this search shows where they
# come from. It matches every net of the routed top against the register
# block's rules over random inputs.
ECO2_NETS := $(ECO2_BUILD)/nets.tsv
.PHONY: eco2-nets
eco2-nets: $(ECO2_NETS)
$(ECO2_NETS): $(UNIT_BUILD)/final.v $(UNIT_BUILD)/final.def eco/eco2_nets.py
	@mkdir -p $(ECO2_BUILD)
	$(PYTHON) eco/eco2_nets.py $(UNIT_BUILD)/final.v --def $(UNIT_BUILD)/final.def \
	  $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --out $@

# The change in metal
# The stages of eco/metal.mk run in build/eco2/metal with the change's own
# script and table, and equivalence is proved against the patched synthesis.
# The changed nets keep two tracks clear of every clock wire and one of
# every other wire on the clock layers, so that their coupling moves no
# capture clock and slows no held net.
ECO2_KEEPOUT_TRACKS ?= 1
ECO2_CLOCK_KEEPOUT_TRACKS ?= 2
ECO2_METAL := $(ECO2_BUILD)/metal
ECO2_UNIT := $(ECO2_METAL)/$(UNIT_TOP)
ECO2_METAL_MAKE = $(MAKE) --no-print-directory METAL_BUILD=$(ECO2_METAL) METAL_CHANGE=eco/eco2_change.tcl \
  METAL_CHANGE_INPUTS=eco/eco2_map.tsv METAL_UNIT_SYNTH=$(ECO2_BUILD)/synth \
  METAL_KEEPOUT_TRACKS=$(ECO2_KEEPOUT_TRACKS) METAL_CLOCK_KEEPOUT_TRACKS=$(ECO2_CLOCK_KEEPOUT_TRACKS)
.PHONY: eco2-layout eco2-metal
eco2-layout:
	$(ECO2_METAL_MAKE) metal-final-unit $(ECO2_UNIT)/final.gds

eco2-metal: eco2-layout
	$(ECO2_METAL_MAKE) metal-nets-unit metal-slack-unit metal-flat-unit
	$(MAKE) --no-print-directory eco2-endpoints

# Changed nets against the committed list
# The list is written once from the stage and committed, and the sign-off
# goal on rerouted nets must equal its length.
ECO2_NET_LIST := eco/eco2_nets.txt
ECO2_CONFIG := signoff/$(UNIT_TOP)_$(GRADE)_eco2.toml
.PHONY: eco2-net-list check-eco2-net-list check-eco2-net-list-selftest
eco2-net-list: $(ECO2_UNIT)/1_edit.odb
	{ echo "# Nets that ECO 2 changes, one a line, written from $(ECO2_UNIT)/changed_nets.txt by make eco2-net-list"; \
	  cat $(ECO2_UNIT)/changed_nets.txt; } > $(ECO2_NET_LIST)

# $(call eco2_compare_nets,CHANGED,LIST,CONFIG)
eco2_compare_nets = grep -v '^\#' $(2) | diff -q - $(1) > /dev/null \
  || { echo "FAIL $(1) differs from $(2)"; exit 1; }; \
  count=$$(grep -vc '^\#' $(2)); \
  awk -v count=$$count '/^figure = "nets_rerouted"/ { goal = 1; next } goal && /^(min|max) = / { seen++; \
    if ($$3 != count) { printf "FAIL %s holds nets_rerouted %s = %s, the list has %d nets\n", FILENAME, $$1, $$3, count; bad = 1 } } \
    /^\[/ { goal = 0 } END { if (seen != 2) { printf "FAIL %s has no nets_rerouted goal with min and max\n", FILENAME; bad = 1 } exit bad }' $(3) \
  && echo "PASS $(1) equals $(2), and $(3) asks for $$count rerouted nets"

check-eco2-net-list: $(ECO2_UNIT)/1_edit.odb
	@$(call eco2_compare_nets,$(ECO2_UNIT)/changed_nets.txt,$(ECO2_NET_LIST),$(ECO2_CONFIG))

# Show the comparison failing on a list without its last net
check-eco2-net-list-selftest: $(ECO2_UNIT)/1_edit.odb
	@mkdir -p $(ECO2_BUILD)/selftest && head -n -1 $(ECO2_NET_LIST) > $(ECO2_BUILD)/selftest/short_nets.txt
	@if ( $(call eco2_compare_nets,$(ECO2_UNIT)/changed_nets.txt,$(ECO2_BUILD)/selftest/short_nets.txt,$(ECO2_CONFIG)) ) \
	    > $(ECO2_BUILD)/selftest/short_nets.log 2>&1; then \
	  cat $(ECO2_BUILD)/selftest/short_nets.log; echo "the comparison passed a short list"; exit 1; fi
	@grep "^FAIL .* differs from" $(ECO2_BUILD)/selftest/short_nets.log \
	  || { cat $(ECO2_BUILD)/selftest/short_nets.log; echo "the comparison failed for another cause"; exit 1; }
	@echo "the net list comparison fails on a short list as expected"

# Endpoints before and after the change
# No endpoint may move by more than 1 ps. The change misses that, so the
# comparison runs in full and its miss stands as a row of signoff/pending.
.PHONY: eco2-endpoints
eco2-endpoints:
	@if $(ECO2_METAL_MAKE) metal-endpoints-unit; then \
	  if grep -q '^eco2-endpoint-moves ' signoff/pending; then \
	    echo "FAIL the endpoint comparison passes, so its row in signoff/pending must go"; exit 1; fi; \
	elif grep -q '^eco2-endpoint-moves ' signoff/pending; then \
	  echo "OPEN eco2-endpoint-moves: endpoints moved by more than $(METAL_ENDPOINT_LIMIT_PS) ps, listed in signoff/pending"; \
	else exit 1; fi

# All of ECO 2
# The change is made on the routed top that make unit builds, its checks
# run on the changed top, and the whole sign-off follows with SIGNOFF_FLAGS.
.PHONY: eco2 eco2-signoff
eco2: eco2-design eco2-synth eco2-metal
	$(MAKE) --no-print-directory check-eco2-net-list check-eco2-net-list-selftest
	$(ECO2_METAL_MAKE) metal-endpoints-selftest
	$(MAKE) --no-print-directory eco2-bench eco2-bench-selftest eco2-flag-proof eco2-flag-proof-selftest
	$(MAKE) --no-print-directory eco2-handoff
	$(MAKE) --no-print-directory eco2-signoff
	$(MAKE) --no-print-directory eco2-checks

eco2-signoff:
	SDC_SCAN_FREE=0 SDC_PORT_DRIVERS=1 signoff run $(ECO2_CONFIG) $(SIGNOFF_FLAGS)
