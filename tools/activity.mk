# Workload activity for synthesis

# The tile's synthesis weighs power by what moves at the tile's ports in the
# bench's virus run (TILE_SYNTH_POWER, set by the part's file). The run is
# the RTL in the simulator at the grade's period, dumped whole. The dump
# holds no date, so a rerun writes the same bytes and the synthesis stamp,
# which sums them, stays as it was.
ACTIVITY_BUILD = $(BUILD)/activity
ACTIVITY_SOURCES = rtl/common/vix_pkg.sv $(filter-out rtl/common/vix_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/tile/*.sv rtl/unit/*.sv)) $(sort $(wildcard tb/cells/*.v)) $(sort $(wildcard tb/*.sv))

$(ACTIVITY_BUILD)/virus.vcd: $(ACTIVITY_SOURCES) tools/simulator.sh tools/activity.mk
	@mkdir -p $(@D)
	@echo "virus activity of the RTL"
	printf '%s\n' $(ACTIVITY_SOURCES) > $(@D)/files.f
	BENCH_BUILD=$(ACTIVITY_BUILD) tools/simulator.sh $(@D)/files.f vix_unit_tb +period_ns=$(BENCH_PERIOD_NS) +test=virus \
	  -vcd $@.part > $(@D)/virus.log 2>&1 || $(call show_failure,$(@D)/virus.log)
	@grep -qx 'BENCH PASS' $(@D)/virus.log || $(call show_failure,$(@D)/virus.log)
	@mv $@.part $@
