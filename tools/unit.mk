# Top-level tool command lines

# The top keeps to four threads, so that it can run beside the tile's steps.
UNIT_THREADS := 4

# Run a layout script of the top
# $(call run_unit_layout,SCRIPT,LOG)
run_unit_layout = $(LAYPNR) -threads $(UNIT_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || $(call show_failure,$(2))

# Synthesize the top with the tile as a black box
# The tile's module is declared by its RTL and kept as an instance. Its
# Liberty view, read last among the libraries, times the paths through it.
# $(call run_unit_synthesis,SCRIPT,TILE_MODULE,LOG)
run_unit_synthesis = THREADS=$(UNIT_THREADS) $(GATESYN) --run-record $(basename $(3)).run.json \
  -e "read_rtl -blackbox $(2)" "source $(1)" > $(3) 2>&1 || $(call show_failure,$(3))
