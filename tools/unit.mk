# Top-level tool command lines

# The top keeps to four threads, so that it can run beside the tile's steps.
UNIT_THREADS := 4

# Layout tool settings kept in the database
# The layout scripts run this line once the design is read. Without it the
# repair buffers every net that crosses a tile against crosstalk from its
# neighbours, which no limit asks for: after global routing it put 7,256
# buffers on the lane nets over the tiles and overflowed the spine.
UNIT_LAYOUT_HOOK := set_signoff_parts -noise_cures 0
export UNIT_LAYOUT_HOOK

# Hold repair options
# Without -hold_missed_only, hold repair also pads every end that meets the
# margin narrowly: at global route it put 1,261 buffers where 9 brought the
# missed ends to the margin, most of them on store outputs with 21 ps of
# hold to spare.
UNIT_HOLD_REPAIR_OPTIONS := -hold_missed_only
export UNIT_HOLD_REPAIR_OPTIONS

# Run a layout script of the top
# $(call run_unit_layout,SCRIPT,LOG)
run_unit_layout = $(LAYPNR) -threads $(UNIT_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || $(call show_failure,$(2))

# Run a layout script of the top and keep its exit status
# $(call run_unit_layout_status,SCRIPT,LOG)
run_unit_layout_status = $(LAYPNR) -threads $(UNIT_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Synthesize the top with the tile as a black box
# The tile's module is declared by its RTL and kept as an instance. Its
# Liberty view, read last among the libraries, times the paths through it.
# $(call run_unit_synthesis,SCRIPT,TILE_MODULE,LOG)
run_unit_synthesis = THREADS=$(UNIT_THREADS) $(GATESYN) --run-record $(basename $(3)).run.json \
  -e "read_rtl -blackbox $(2)" "source $(1)" > $(3) 2>&1 || $(call show_failure,$(3))
