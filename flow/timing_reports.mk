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
