# Hand-off views of both levels

# Views
# Each level's views are built from its final layout into build/views/LEVEL.
# The tile's abstract and timing views are copies of those that the top was
# built and signed off against. The kit has one set of extraction rules, so
# one SPEF serves every corner.
VIEWS_BUILD := $(BUILD)/views
TILE_VIEWS_BUILD := $(VIEWS_BUILD)/$(TILE_TOP)
UNIT_VIEWS_BUILD := $(VIEWS_BUILD)/$(UNIT_TOP)
VIEW_MODES := func shift
VIEW_PHYSICAL_CELLS := FILLER* TAPCELL* DECAP*

# $(call view_files,LEVEL)
view_files = $(addprefix $(VIEWS_BUILD)/$(1)/$(1),.gds .lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) \
  .v _physical.v .spef $(foreach mode,$(VIEW_MODES),.$(mode).sdc))

.PHONY: views check-views check-views-selftest
views: $(call view_files,$(TILE_TOP)) $(call view_files,$(UNIT_TOP))

# $(call write_netlists,LAYOUT_BUILD,VIEWS_BUILD,LEVEL)
write_netlists = VIEW_ODB=$(1)/final.odb VIEW_PHYSICAL_CELLS="$(VIEW_PHYSICAL_CELLS)" \
  VIEW_NETLIST=$(2)/$(3).v VIEW_PHYSICAL_NETLIST=$(2)/$(3)_physical.v \
  $(call run_layout,flow/common/handoff_netlists.tcl,$(2)/netlists.log)

# Constraints as sign-off reads them, one mode a session
# $(call write_handoff_sdc,LAYOUT_BUILD,MODE_SDC,SLOW_BLOCK_LIBS,FAST_BLOCK_LIBS)
write_handoff_sdc = VIEW_ODB=$(1)/final.odb VIEW_SPEF=$(1)/final.spef VIEW_SDC=$(2) \
  VIEW_SLOW_BLOCK_LIBS="$(3)" VIEW_FAST_BLOCK_LIBS="$(4)" VIEW_OUT=$@ SDC_SCAN_FREE=0 SDC_PORT_DRIVERS=1 \
  $(call run_layout,flow/common/handoff_sdc.tcl,$(basename $@).log)

# Tile views
$(TILE_VIEWS_BUILD)/$(TILE_TOP).gds: $(TILE_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(TILE_VIEWS_BUILD)/$(TILE_TOP).spef: $(TILE_BUILD)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(TILE_VIEWS_BUILD)/$(TILE_TOP).lef: $(TILE_BUILD)/views/$(TILE_TOP)_$(VIEW_ABSTRACT_CORNER).lib
	@mkdir -p $(@D)
	cp $(TILE_BUILD)/views/$(TILE_TOP).lef $@

$(TILE_VIEWS_BUILD)/$(TILE_TOP)_%.lib: $(TILE_BUILD)/views/$(TILE_TOP)_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(TILE_VIEWS_BUILD)/$(TILE_TOP).v $(TILE_VIEWS_BUILD)/$(TILE_TOP)_physical.v &: $(TILE_BUILD)/final.odb \
  flow/common/handoff_netlists.tcl
	@mkdir -p $(@D)
	@echo "netlists of $(TILE_TOP)"
	$(call write_netlists,$(TILE_BUILD),$(TILE_VIEWS_BUILD),$(TILE_TOP))

$(TILE_VIEWS_BUILD)/$(TILE_TOP).%.sdc: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef constraints/$(TILE_TOP).%.sdc \
  flow/common/handoff_sdc.tcl
	@mkdir -p $(@D)
	@echo "$* constraints of $(TILE_TOP)"
	$(call write_handoff_sdc,$(TILE_BUILD),constraints/$(TILE_TOP).$*.sdc,,)
	@grep "^handoff sdc:" $(basename $@).log

# Unit views
$(UNIT_VIEWS_BUILD)/$(UNIT_TOP).gds: $(UNIT_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(UNIT_VIEWS_BUILD)/$(UNIT_TOP).spef: $(UNIT_BUILD)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# Timing view of the whole unit, one corner a session
# The tile instances are timed by the tile's view of the same corner.
$(UNIT_VIEWS_BUILD)/$(UNIT_TOP)_%.lib: $(UNIT_BUILD)/final.odb $(UNIT_BUILD)/final.spef $(UNIT_TILE_VIEWS) \
  $(UNIT_SDC) flow/unit/views.tcl
	@mkdir -p $(@D)
	@echo "timing view of $(UNIT_TOP) at $*"
	VIEW_CORNER=$* VIEW_LIBS="$(strip $(call kit_libs,$*))" VIEW_TILE_LIB=$(TILE_BUILD)/views/$(TILE_TOP)_$*.lib \
	  VIEW_OUT=$(@D) SDC_PORT_DRIVERS=0 SDC_SCAN_FREE=0 \
	  $(call run_layout,flow/unit/views.tcl,$(@D)/$(UNIT_TOP)_$*.log)
	@grep "^views:" $(@D)/$(UNIT_TOP)_$*.log

# The abstract is written in the session of the abstract corner
$(UNIT_VIEWS_BUILD)/$(UNIT_TOP).lef: $(UNIT_VIEWS_BUILD)/$(UNIT_TOP)_$(VIEW_ABSTRACT_CORNER).lib
	@[ -s $@ ] || { echo "$@ is missing: remove $< and run make views again"; exit 1; }

$(UNIT_VIEWS_BUILD)/$(UNIT_TOP).v $(UNIT_VIEWS_BUILD)/$(UNIT_TOP)_physical.v &: $(UNIT_BUILD)/final.odb \
  flow/common/handoff_netlists.tcl
	@mkdir -p $(@D)
	@echo "netlists of $(UNIT_TOP)"
	$(call write_netlists,$(UNIT_BUILD),$(UNIT_VIEWS_BUILD),$(UNIT_TOP))

$(UNIT_VIEWS_BUILD)/$(UNIT_TOP).%.sdc: $(UNIT_BUILD)/final.odb $(UNIT_BUILD)/final.spef $(UNIT_TILE_VIEWS) \
  constraints/$(UNIT_TOP).%.sdc flow/common/handoff_sdc.tcl
	@mkdir -p $(@D)
	@echo "$* constraints of $(UNIT_TOP)"
	$(call write_handoff_sdc,$(UNIT_BUILD),constraints/$(UNIT_TOP).$*.sdc,$(UNIT_TILE_LIB),$(UNIT_TILE_FAST_LIB))
	@grep "^handoff sdc:" $(basename $@).log

# View read-back
# Each level's views are read into the router's database and the timer,
# linked, and compared with the level's routed layout. The top's netlist is
# linked with the tile's hand-off view at SS.
# $(call check_views,LEVEL,VIEWS,LAYOUT_BUILD,BLOCK_LIBS)
check_views = CHECK_LEVEL=$(1) CHECK_VIEWS=$(2) CHECK_ODB=$(3)/final.odb CHECK_LIBS="$(SLOW_LIBS)" \
  CHECK_BLOCK_LIBS="$(4)" CHECK_CORNERS="$(VIEW_CORNERS)" CHECK_MODES="$(VIEW_MODES)" \
  CHECK_PHYSICAL_CELLS="$(VIEW_PHYSICAL_CELLS)"

check-views: $(TILE_VIEWS_BUILD)/check.passed $(UNIT_VIEWS_BUILD)/check.passed

$(TILE_VIEWS_BUILD)/check.passed: $(call view_files,$(TILE_TOP)) scripts/check_views.tcl
	@rm -f $@
	@echo "view read-back of $(TILE_TOP)"
	@$(call check_views,$(TILE_TOP),$(TILE_VIEWS_BUILD),$(TILE_BUILD),) \
	  $(call run_layout,scripts/check_views.tcl,$(TILE_VIEWS_BUILD)/check.log)
	@grep -E "^(check views|PASS|FAIL)" $(TILE_VIEWS_BUILD)/check.log
	touch $@

$(UNIT_VIEWS_BUILD)/check.passed: $(call view_files,$(UNIT_TOP)) $(TILE_VIEWS_BUILD)/$(TILE_TOP)_SS.lib \
  scripts/check_views.tcl
	@rm -f $@
	@echo "view read-back of $(UNIT_TOP)"
	@$(call check_views,$(UNIT_TOP),$(UNIT_VIEWS_BUILD),$(UNIT_BUILD),$(TILE_VIEWS_BUILD)/$(TILE_TOP)_SS.lib) \
	  $(call run_layout,scripts/check_views.tcl,$(UNIT_VIEWS_BUILD)/check.log)
	@grep -E "^(check views|PASS|FAIL)" $(UNIT_VIEWS_BUILD)/check.log
	touch $@

# Show that the read-back fails on damaged views
# A copy of the tile's views gets the clk pin moved 0.1 um along the edge
# in its abstract and the lane_done pin dropped from its TT view.
VIEWS_BAD := $(VIEWS_BUILD)/selftest
VIEWS_BAD_LOG := $(VIEWS_BAD)/check.log
check-views-selftest: $(call view_files,$(TILE_TOP))
	@rm -rf $(VIEWS_BAD)
	@mkdir -p $(VIEWS_BAD)
	cp $(filter-out %.gds %.lef %_TT.lib,$^) $(VIEWS_BAD)
	awk '/^  PIN clk$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.1; $$4 += 0.1; pin = 0 } { print }' \
	  $(TILE_VIEWS_BUILD)/$(TILE_TOP).lef > $(VIEWS_BAD)/$(TILE_TOP).lef
	awk '/^    pin\("lane_done"\) \{$$/ { skip = 1 } skip { if ($$0 ~ /^    \}$$/) skip = 0; next } { print }' \
	  $(TILE_VIEWS_BUILD)/$(TILE_TOP)_TT.lib > $(VIEWS_BAD)/$(TILE_TOP)_TT.lib
	@! cmp -s $(TILE_VIEWS_BUILD)/$(TILE_TOP).lef $(VIEWS_BAD)/$(TILE_TOP).lef || { echo "the LEF pin was not moved"; exit 1; }
	@! cmp -s $(TILE_VIEWS_BUILD)/$(TILE_TOP)_TT.lib $(VIEWS_BAD)/$(TILE_TOP)_TT.lib || { echo "the Liberty pin was not dropped"; exit 1; }
	@if $(call check_views,$(TILE_TOP),$(VIEWS_BAD),$(TILE_BUILD),) \
	    $(call layout_command,scripts/check_views.tcl) > $(VIEWS_BAD_LOG) 2>&1; then \
	  cat $(VIEWS_BAD_LOG); echo "the view check passed damaged views"; exit 1; fi
	@grep -E "^FAIL" $(VIEWS_BAD_LOG)
	@grep -q "^FAIL lef pin clk: " $(VIEWS_BAD_LOG) || { tail -n 20 $(VIEWS_BAD_LOG); echo "the view check missed the moved pin"; exit 1; }
	@grep -q "^FAIL liberty TT: no pin lane_done" $(VIEWS_BAD_LOG) \
	  || { tail -n 20 $(VIEWS_BAD_LOG); echo "the view check missed the dropped pin"; exit 1; }
	@[ $$(grep -c "^FAIL" $(VIEWS_BAD_LOG)) -eq 2 ] || { echo "the view check failed for another cause too"; exit 1; }
	@echo "the view check fails on a moved LEF pin and a dropped Liberty pin as expected"
