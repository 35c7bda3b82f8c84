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
