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
	$(PYTHON) scripts/eco_design.py design.json --source $(ECO2_SRC) --out $(ECO2_DESIGN)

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
ECO2_METAL := $(ECO2_BUILD)/metal
ECO2_UNIT := $(ECO2_METAL)/$(UNIT_TOP)
ECO2_METAL_MAKE = $(MAKE) --no-print-directory METAL_BUILD=$(ECO2_METAL) METAL_CHANGE=eco/eco2_change.tcl \
  METAL_CHANGE_INPUTS=eco/eco2_map.tsv METAL_UNIT_SYNTH=$(ECO2_BUILD)/synth
.PHONY: eco2-layout eco2-metal
eco2-layout:
	$(ECO2_METAL_MAKE) metal-final-unit $(ECO2_UNIT)/final.gds

eco2-metal: eco2-layout
	$(ECO2_METAL_MAKE) metal-nets-unit metal-slack-unit metal-flat-unit
