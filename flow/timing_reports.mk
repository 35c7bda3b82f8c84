# Timing reports of the final layouts

# Reports
# The tile, the top with the tile's views and the flat unit are each timed
# in both modes at SS and FF, one corner a session, with sign-off's
# constraints. The margins are the SDC's: uncertainty and a 5% derate.
REPORTS_BUILD := $(BUILD)/reports
REPORT_LEVELS := tile unit flat
REPORT_MODES := func shift
REPORT_CORNERS := SS FF
REPORT_RUNS := $(foreach level,$(REPORT_LEVELS),$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(level)_$(mode)_$(corner))))

.PHONY: timing-reports timing-reports-selftest timing-excerpt
timing-reports: $(REPORTS_BUILD)/summary.tsv
	@cat $(REPORTS_BUILD)/summary.txt

# $(call timing_report,LEVEL,MODE_CORNER)
timing_report = REPORT_LEVEL=$(1) REPORT_MODE=$(word 1,$(subst _, ,$(2))) REPORT_CORNER=$(word 2,$(subst _, ,$(2))) \
  REPORT_LIBS="$(strip $(call kit_libs,$(word 2,$(subst _, ,$(2)))))" REPORT_OUT=$(REPORTS_BUILD)/$(1)_$(2) \
  SDC_SCAN_FREE=0 SDC_PORT_DRIVERS=1

$(REPORTS_BUILD)/tile_%.summary.tsv: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef \
  $(foreach mode,$(REPORT_MODES),constraints/$(TILE_TOP).$(mode).sdc) scripts/timing_report.tcl
	@mkdir -p $(@D)
	@echo "timing report of $(TILE_TOP), $(subst _, mode at ,$*)"
	@$(call timing_report,tile,$*) REPORT_ODB=$(TILE_BUILD)/final.odb REPORT_SPEF=$(TILE_BUILD)/final.spef \
	  REPORT_SDC=constraints/$(TILE_TOP).$(word 1,$(subst _, ,$*)).sdc REPORT_BLOCK_LIBS= \
	  $(call run_layout,scripts/timing_report.tcl,$(REPORTS_BUILD)/tile_$*.log)
	@grep -E "^timing report: (setup|max slew)" $(REPORTS_BUILD)/tile_$*.log

$(REPORTS_BUILD)/unit_%.summary.tsv: $(UNIT_BUILD)/final.odb $(UNIT_BUILD)/final.spef $(UNIT_TILE_VIEWS) \
  $(foreach mode,$(REPORT_MODES),constraints/$(UNIT_TOP).$(mode).sdc) scripts/timing_report.tcl
	@mkdir -p $(@D)
	@echo "timing report of $(UNIT_TOP), $(subst _, mode at ,$*)"
	@$(call timing_report,unit,$*) REPORT_ODB=$(UNIT_BUILD)/final.odb REPORT_SPEF=$(UNIT_BUILD)/final.spef \
	  REPORT_SDC=constraints/$(UNIT_TOP).$(word 1,$(subst _, ,$*)).sdc \
	  REPORT_BLOCK_LIBS=$(TILE_BUILD)/views/$(TILE_TOP)_$(word 2,$(subst _, ,$*)).lib \
	  $(call run_layout,scripts/timing_report.tcl,$(REPORTS_BUILD)/unit_$*.log)
	@grep -E "^timing report: (setup|max slew)" $(REPORTS_BUILD)/unit_$*.log

$(REPORTS_BUILD)/flat_%.summary.tsv: $(UNIT_BUILD)/final.odb $(UNIT_BUILD)/final.v $(UNIT_BUILD)/final.spef \
  $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef \
  $(foreach mode,$(REPORT_MODES),constraints/$(UNIT_TOP).$(mode).sdc) scripts/timing_report.tcl
	@mkdir -p $(@D)
	@echo "flat timing report of $(UNIT_TOP), $(subst _, mode at ,$*)"
	@$(call timing_report,flat,$*) REPORT_TOP=$(UNIT_TOP) REPORT_NETLIST=$(UNIT_BUILD)/final.v \
	  REPORT_SPEF=$(UNIT_BUILD)/final.spef REPORT_SDC=constraints/$(UNIT_TOP).$(word 1,$(subst _, ,$*)).sdc \
	  REPORT_TILE_MASTER=$(UNIT_TILE_MASTER) REPORT_TILE_COUNT=8 REPORT_TILE_NETLIST=$(TILE_BUILD)/final.v \
	  REPORT_TILE_SPEF=$(TILE_BUILD)/final.spef \
	  $(call run_layout,scripts/timing_report.tcl,$(REPORTS_BUILD)/flat_$*.log)
	@grep -E "^timing report: (setup|max slew)" $(REPORTS_BUILD)/flat_$*.log

# Summary table
$(REPORTS_BUILD)/summary.tsv: $(foreach run,$(REPORT_RUNS),$(REPORTS_BUILD)/$(run).summary.tsv) scripts/timing_summary.tcl
	tclsh scripts/timing_summary.tcl $(REPORTS_BUILD) $@ $(REPORT_RUNS) > $(REPORTS_BUILD)/summary.log 2>&1 \
	  || $(call show_failure,$(REPORTS_BUILD)/summary.log)

# Show that the summary fails on a missing report and an unreadable line
REPORTS_BAD := $(REPORTS_BUILD)/selftest
timing-reports-selftest: $(REPORTS_BUILD)/summary.tsv
	@rm -rf $(REPORTS_BAD)
	@mkdir -p $(REPORTS_BAD)
	cp $(REPORTS_BUILD)/tile_func_SS.* $(REPORTS_BUILD)/tile_shift_SS.* $(REPORTS_BAD)
	rm $(REPORTS_BAD)/tile_shift_SS.hold.rpt
	sed -i 's/^\(hold_tns_ps\tall\t\).*/\1-1.2.3/' $(REPORTS_BAD)/tile_func_SS.summary.tsv
	@if tclsh scripts/timing_summary.tcl $(REPORTS_BAD) $(REPORTS_BAD)/summary.tsv tile_func_SS tile_shift_SS \
	    > $(REPORTS_BAD)/summary.log 2>&1; then \
	  cat $(REPORTS_BAD)/summary.log; echo "the summary passed damaged reports"; exit 1; fi
	@grep -E "^FAIL" $(REPORTS_BAD)/summary.log
	@grep -q "^FAIL tile_func_SS.summary.tsv line 6: " $(REPORTS_BAD)/summary.log \
	  || { cat $(REPORTS_BAD)/summary.log; echo "the summary missed the unreadable line"; exit 1; }
	@grep -q "^FAIL tile_shift_SS.hold.rpt: missing" $(REPORTS_BAD)/summary.log \
	  || { cat $(REPORTS_BAD)/summary.log; echo "the summary missed the missing report"; exit 1; }
	@echo "the timing summary fails on a missing report and an unreadable line as expected"

# Excerpts for the run records
# The table and each level's worst setup and hold path, trimmed.
timing-excerpt: $(REPORTS_BUILD)/summary.tsv scripts/timing_excerpt.tcl
	tclsh scripts/timing_excerpt.tcl $(REPORTS_BUILD) $(REPORTS_BUILD)/excerpt.txt
	@cat $(REPORTS_BUILD)/excerpt.txt

# Path of a tile instance in both views
# One path of the tile is reported alone and in one instance of the flat
# unit, each with its level's sign-off constraints, and the two are compared
# pin by pin. The default is the worst flat path at SS. Both reports run on
# every call, since the path is given by settings and not by files. Point
# TRACE_TILE_BUILD and TRACE_UNIT_BUILD at other layouts to compare those.
TRACE_BUILD := $(REPORTS_BUILD)/trace
TRACE_INSTANCE ?= u_tile_4
TRACE_FROM ?= u_frontier.step_hit[4]$$_SDFF_PP0_/CLK
TRACE_TO ?= u_store.port_data_q[31]$$_DFF_P_/D
TRACE_MODE ?= func
TRACE_CORNER ?= SS
TRACE_TILE_BUILD ?= $(TILE_BUILD)
TRACE_UNIT_BUILD ?= $(UNIT_BUILD)

.PHONY: path-compare path-compare-selftest
path-compare: $(TRACE_BUILD)/compare.tsv

# $(call path_report,LEVEL,REPORT,TO)
path_report = TRACE_LEVEL=$(1) TRACE_MODE=$(TRACE_MODE) TRACE_CORNER=$(TRACE_CORNER) \
  TRACE_LIBS="$(strip $(call kit_libs,$(TRACE_CORNER)))" TRACE_FROM='$(TRACE_FROM)' TRACE_TO='$(or $(3),$(TRACE_TO))' \
  TRACE_OUT=$(2) SDC_SCAN_FREE=0 SDC_PORT_DRIVERS=1
tile_path_inputs = TRACE_ODB=$(TRACE_TILE_BUILD)/final.odb TRACE_SPEF=$(TRACE_TILE_BUILD)/final.spef \
  TRACE_SDC=constraints/$(TILE_TOP).$(TRACE_MODE).sdc

$(TRACE_BUILD)/tile.rpt: $(TRACE_TILE_BUILD)/final.odb $(TRACE_TILE_BUILD)/final.spef scripts/path_report.tcl FORCE
	@mkdir -p $(@D)
	@echo "path report of $(TILE_TOP) alone, $(TRACE_MODE) mode at $(TRACE_CORNER)"
	@$(call path_report,tile,$@) $(tile_path_inputs) $(call run_layout,scripts/path_report.tcl,$(TRACE_BUILD)/tile.log)
	@grep "^path report: slack" $(TRACE_BUILD)/tile.log

$(TRACE_BUILD)/flat.rpt: $(TRACE_UNIT_BUILD)/final.v $(TRACE_UNIT_BUILD)/final.spef $(TRACE_TILE_BUILD)/final.v \
  $(TRACE_TILE_BUILD)/final.spef scripts/path_report.tcl FORCE
	@mkdir -p $(@D)
	@echo "path report of $(TRACE_INSTANCE) in the flat $(UNIT_TOP), $(TRACE_MODE) mode at $(TRACE_CORNER)"
	@$(call path_report,flat,$@) TRACE_TOP=$(UNIT_TOP) TRACE_NETLIST=$(TRACE_UNIT_BUILD)/final.v \
	  TRACE_SPEF=$(TRACE_UNIT_BUILD)/final.spef TRACE_SDC=constraints/$(UNIT_TOP).$(TRACE_MODE).sdc \
	  TRACE_TILE_MASTER=$(UNIT_TILE_MASTER) TRACE_INSTANCE=$(TRACE_INSTANCE) \
	  TRACE_TILE_NETLIST=$(TRACE_TILE_BUILD)/final.v TRACE_TILE_SPEF=$(TRACE_TILE_BUILD)/final.spef \
	  $(call run_layout,scripts/path_report.tcl,$(TRACE_BUILD)/flat.log)
	@grep "^path report: slack" $(TRACE_BUILD)/flat.log

$(TRACE_BUILD)/compare.tsv: $(TRACE_BUILD)/tile.rpt $(TRACE_BUILD)/flat.rpt scripts/path_compare.tcl
	tclsh scripts/path_compare.tcl $(TRACE_BUILD)/tile.rpt $(TRACE_BUILD)/flat.rpt $(TRACE_INSTANCE) $@ \
	  > $(TRACE_BUILD)/compare.log 2>&1 || $(call show_failure,$(TRACE_BUILD)/compare.log)
	@cat $(TRACE_BUILD)/compare.log

# Show that the comparison fails on a missing report, on views that part
# and on a path that does not exist
# The parted view is the flat report without the path's endpoint. No path
# runs from the frontier's register to the reset synchronizer.
TRACE_BAD := $(TRACE_BUILD)/selftest
TRACE_NO_PATH_TO := u_reset_sync.stage_q[0]$$_DFF_P_/D
path-compare-selftest: $(TRACE_BUILD)/compare.tsv
	@rm -rf $(TRACE_BAD)
	@mkdir -p $(TRACE_BAD)
	@if tclsh scripts/path_compare.tcl $(TRACE_BAD)/tile.rpt $(TRACE_BUILD)/flat.rpt $(TRACE_INSTANCE) \
	    $(TRACE_BAD)/missing.tsv > $(TRACE_BAD)/missing.log 2>&1; then \
	  cat $(TRACE_BAD)/missing.log; echo "the comparison passed a missing report"; exit 1; fi
	@grep -q "tile.rpt is missing" $(TRACE_BAD)/missing.log \
	  || { cat $(TRACE_BAD)/missing.log; echo "the comparison failed for another cause"; exit 1; }
	@awk '{line[NR] = $$0} /data arrival time/ && !end {end = NR - 1} \
	  END {for (number = 1; number <= NR; number++) if (number != end) print line[number]}' \
	  $(TRACE_BUILD)/flat.rpt > $(TRACE_BAD)/parted.rpt
	@if tclsh scripts/path_compare.tcl $(TRACE_BUILD)/tile.rpt $(TRACE_BAD)/parted.rpt $(TRACE_INSTANCE) \
	    $(TRACE_BAD)/parted.tsv > $(TRACE_BAD)/parted.log 2>&1; then \
	  cat $(TRACE_BAD)/parted.log; echo "the comparison passed views that part"; exit 1; fi
	@grep -q "the views part at point" $(TRACE_BAD)/parted.log \
	  || { cat $(TRACE_BAD)/parted.log; echo "the comparison failed for another cause"; exit 1; }
	@if $(call path_report,tile,$(TRACE_BAD)/no_path.rpt,$(TRACE_NO_PATH_TO)) $(tile_path_inputs) \
	    $(call layout_command,scripts/path_report.tcl) > $(TRACE_BAD)/no_path.log 2>&1; then \
	  tail -n 5 $(TRACE_BAD)/no_path.log; echo "the path report found a path that does not exist"; exit 1; fi
	@grep -q "path report: no path from" $(TRACE_BAD)/no_path.log \
	  || { tail -n 20 $(TRACE_BAD)/no_path.log; echo "the path report failed for another cause"; exit 1; }
	@grep -h "^path compare: .* is missing\|^path compare: the views part\|path report: no path" $(TRACE_BAD)/*.log
	@echo "the path comparison fails on a missing report, on views that part and on a path that does not exist as expected"
