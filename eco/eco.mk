# Functional ECO on the routed top

# ECO name and folders
# An ECO is named on the command line, for example ECO_NAME=eco3. Its
# patches are eco/NAME_*.patch, its own edit steps eco/NAME_edit.tcl, its
# added bench runs eco/NAME_runs.txt, and its stages go to build/NAME.
# Without a name only the start-cell self-test runs.
ECO_NAME ?=
ECO_BUILD := $(BUILD)/$(or $(ECO_NAME),eco)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(if $(ECO_NAME),$(sort $(wildcard eco/$(ECO_NAME)_*.patch)))
ECO_EDIT := eco/$(ECO_NAME)_edit.tcl
ECO_COPIED := rtl tb model tests
export ECO_BUILD ECO_EDIT

# Require a name and its patches
eco_require_name = @[ -n "$(ECO_NAME)" ] || { echo "name the ECO, for example ECO_NAME=eco3"; exit 1; }; \
  [ -n "$(ECO_PATCHES)" ] || { echo "no patch eco/$(ECO_NAME)_*.patch"; exit 1; }

# Patched copy of the sources
# The sources stay as they are, and the patches apply to a copy that is laid
# anew whenever a source or a patch changes.
ECO_SOURCES := $(if $(ECO_NAME),$(shell find $(ECO_COPIED) -type f 2>/dev/null | sort))
.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_SOURCES) eco/eco.mk
	$(eco_require_name)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@sha256sum $(ECO_PATCHES) > $@

# Design file of the patched copy
# Sign-off reads the copy's sources and bench through it, with the bench runs
# that the ECO adds.
ECO_RUNS := $(wildcard eco/$(ECO_NAME)_runs.txt)
.PHONY: eco-design
eco-design: $(ECO_SRC)/applied
	$(PYTHON) scripts/eco_design.py design.json --source $(ECO_SRC) $(if $(ECO_RUNS),--runs $(ECO_RUNS)) \
	  --out $(ECO_BUILD)/design.json

ifneq ($(UNIT_BUILD),$(ECO_BUILD))

# Patched synthesis
# The patched top is synthesized as the top is, with the tile boxed. Its
# netlist is the source of the new cells and the netlist that sign-off's
# equivalence check reads.
ECO_SYNTH_BUILD := $(ECO_BUILD)/synth
ECO_RTL := $(addprefix $(ECO_SRC)/,$(UNIT_RTL))
.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_BUILD)/$(UNIT_TOP).v

$(ECO_SYNTH_BUILD)/synth.stamp: $(ECO_SRC)/applied FORCE
	$(unit_require_views)
	$(call stage_stamp,$(ECO_RTL) $(UNIT_TILE_LIB) tools/synth_tile.tcl tools/unit.mk $(UNIT_SDC),$(UNIT_SYNTH_SETTINGS))

$(ECO_SYNTH_BUILD)/$(UNIT_TOP).v: $(ECO_SYNTH_BUILD)/synth.stamp
	@echo "synthesis of the patched $(UNIT_TOP)"
	rm -rf $(ECO_SYNTH_BUILD)/$(UNIT_TOP).stages
	SYNTH_TOP=$(UNIT_TOP) SYNTH_OUT=$(ECO_SYNTH_BUILD) SYNTH_LIBS="$(SLOW_LIBS) $(UNIT_TILE_LIB)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_INCLUDE=$(ECO_SRC)/rtl/common SYNTH_RTL="$(ECO_RTL)" \
	  SYNTH_SDC=$(UNIT_SDC) SDC_SCAN_FREE=0 \
	  $(call run_unit_synthesis,tools/synth_tile.tcl,$(UNIT_TILE_MASTER),$(ECO_SYNTH_BUILD)/synth.log)
	@cat $(ECO_SYNTH_BUILD)/$(UNIT_TOP).counts

# Layout of the ECO
# The stages start from the routed top that make unit builds, and never
# rebuild it.
ECO_START := $(UNIT_BUILD)/final.odb
ECO_START_CHAINS := $(UNIT_SCAN_CHAINS)
ECO_CELLS := $(ECO_BUILD)/cells.tcl
ECO_SETTINGS := UNIT_LAYOUT_HOOK SLOW_LIBS FAST_LIBS UNIT_SIGNAL_LAYERS UNIT_CLOCK_LAYERS LAYOUT_DONT_USE
export ECO_START ECO_START_CHAINS ECO_CELLS

# Require the start layout
eco_require_start = @for file in $(ECO_START) $(ECO_START_CHAINS) $(UNIT_BUILD)/final.v; do \
  [ -s $$file ] || { echo "the routed top's $$file is missing: run make unit first"; exit 1; }; done

$(ECO_CELLS): $(ECO_SYNTH_BUILD)/$(UNIT_TOP).v eco/eco_cells.py $(UNIT_BUILD)/final.v
	$(eco_require_start)
	$(PYTHON) eco/eco_cells.py --patched $< --routed $(UNIT_BUILD)/final.v --prefix $(ECO_NAME)_ \
	  $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --out $@

$(ECO_BUILD)/edit.stamp: $(ECO_CELLS) FORCE
	$(eco_require_start)
	@[ -s $(ECO_EDIT) ] || { echo "the ECO's own edit steps $(ECO_EDIT) are missing"; exit 1; }
	$(call stage_stamp,$(ECO_CELLS) $(ECO_START) $(ECO_START_CHAINS) $(ECO_EDIT) eco/edit.tcl eco/session.tcl \
	  flow/common/scan.tcl,$(ECO_SETTINGS))

$(ECO_BUILD)/1_edit.odb: $(ECO_BUILD)/edit.stamp
	@echo "ECO edit of $(UNIT_TOP)"
	$(call run_unit_layout,eco/edit.tcl,$(ECO_BUILD)/edit.log)
	@grep -E "^eco: " $(ECO_BUILD)/edit.log

# Repair, route and fill
# The repair keeps every start cell and every start net that the edit left
# alone. The margins are those that closed ECO 1 at 800 MHz, and an ECO may
# set its own on the command line. There a 10 ps hold margin left the new
# scan hop +2.3 ps in sign-off at FF, since sign-off's extraction read it
# 5 ps shorter than the flow's, and a count bit came out 1.3 ps over the
# 320 ps slew limit with no slew margin.
ECO_SETUP_MARGIN ?= 30
ECO_HOLD_MARGIN ?= 15
ECO_SLEW_MARGIN ?= 10
ECO_ROUTE_SETTINGS := $(ECO_SETTINGS) ECO_SLEW_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN UNIT_ROUTE_ITERATIONS UNIT_FILL_CELLS
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN

# Three rounds of repair and route
# The first repairs on wires estimated from the placement, the later ones on
# the extracted wires of the round before. A round's own new nets are timed
# without wire until the next round extracts them, so the third catches
# what the second's repairs cost once routed. Each round routes only what it
# changed.
# $(call eco_round,ROUND,SOURCE,REPAIRED,ROUTED,EXTRACT)
define eco_round
$$(ECO_BUILD)/repair_$(1).stamp: $$(ECO_BUILD)/$(2).odb FORCE
	$$(call stage_stamp,$$< eco/repair.tcl eco/session.tcl,$$(ECO_ROUTE_SETTINGS))

$$(ECO_BUILD)/$(3).odb: $$(ECO_BUILD)/repair_$(1).stamp
	@echo "ECO repair of $$(UNIT_TOP), round $(1)"
	ECO_REPAIR_SOURCE=$(2) ECO_REPAIR_RESULT=$(3) ECO_REPAIR_EXTRACT=$(5) \
	  $$(call run_unit_layout,eco/repair.tcl,$$(ECO_BUILD)/repair_$(1).log)
	@grep -E "^eco: |^worst slack" $$(ECO_BUILD)/repair_$(1).log

$$(ECO_BUILD)/route_$(1).stamp: $$(ECO_BUILD)/$(3).odb FORCE
	$$(call stage_stamp,$$< eco/route.tcl eco/session.tcl,$$(ECO_ROUTE_SETTINGS))

$$(ECO_BUILD)/$(4).odb: $$(ECO_BUILD)/route_$(1).stamp
	@echo "ECO route of $$(UNIT_TOP), round $(1)"
	ECO_ROUTE_SOURCE=$(3) ECO_ROUTE_RESULT=$(4) \
	  $$(call run_unit_layout,eco/route.tcl,$$(ECO_BUILD)/route_$(1).log)
	@grep -E "^eco: " $$(ECO_BUILD)/route_$(1).log
endef
$(eval $(call eco_round,1,1_edit,2_repair,3_route,0))
$(eval $(call eco_round,2,3_route,4_repair,5_route,1))
$(eval $(call eco_round,3,5_route,6_repair,7_route,1))

endif

# Final layout and its checks
# The top's own rules write the final layout, stream it and check it, in a
# second make with the top's build folder set to the ECO's. That make leaves
# the rules above out, so that it only reads the last round, and its checks
# read the chain list that the ECO's edit wrote.
ECO_FINAL_SOURCE := 7_route
ECO_MAKE = $(MAKE) --no-print-directory UNIT_BUILD=$(ECO_BUILD) UNIT_FINAL_SOURCE=$(ECO_FINAL_SOURCE) \
  UNIT_SCAN_CHAINS=$(ECO_BUILD)/scan_chains.tsv SCAN_BUILD=$(ECO_BUILD)/scan VIEWS_BUILD=$(ECO_BUILD)/views REPORTS_BUILD=$(ECO_BUILD)/reports
ECO_CHECKS := final-unit gds-unit flat-unit check-final-unit check-clock-unit scan-sim-unit \
  $(ECO_BUILD)/$(UNIT_TOP)_route.png
.PHONY: eco eco-layout eco-views
eco-layout: $(ECO_BUILD)/$(ECO_FINAL_SOURCE).odb
eco: eco-layout
	$(ECO_MAKE) $(ECO_CHECKS)

# Hand-off views of the ECO, read back, in build/NAME/views
eco-views: eco-layout
	$(ECO_MAKE) final-unit views check-views

# Show that the start-cell check fails on a start cell moved by one site
# The routed top is the start, and its copy with the cell moved must fail.
ECO_SELFTEST_BUILD := $(BUILD)/eco/start_selftest
.PHONY: eco-start-selftest
eco-start-selftest: $(UNIT_BUILD)/final.def $(UNIT_TILE_LEF)
	@rm -rf $(ECO_SELFTEST_BUILD) && mkdir -p $(ECO_SELFTEST_BUILD)
	ECO_SELFTEST_STEP=start ECO_SELFTEST_BUILD=$(ECO_SELFTEST_BUILD) ECO_START_DEF=$(UNIT_BUILD)/final.def \
	  $(call run_unit_layout,eco/start_places_selftest.tcl,$(ECO_SELFTEST_BUILD)/start.log)
	@grep -E "^(eco|selftest): " $(ECO_SELFTEST_BUILD)/start.log
	ECO_SELFTEST_STEP=moved ECO_SELFTEST_BUILD=$(ECO_SELFTEST_BUILD) \
	  $(call run_unit_layout,eco/start_places_selftest.tcl,$(ECO_SELFTEST_BUILD)/moved.log)
	@grep -E "^(eco|selftest): " $(ECO_SELFTEST_BUILD)/moved.log

# Untouched nets that the ECO's route moved, against the routed top
# ECO_MAX_MOVED is the number that the ECO's plan allows.
ECO_MAX_MOVED ?= 0
.PHONY: eco-moved-nets eco-moved-nets-selftest
eco-moved-nets:
	$(eco_require_name)
	$(PYTHON) scripts/eco_moved_nets.py $(UNIT_BUILD)/final.def $(ECO_BUILD)/$(ECO_FINAL_SOURCE).def \
	  --changed $(ECO_BUILD)/changed_nets.txt --max-moved $(ECO_MAX_MOVED) --out $(ECO_BUILD)/moved_nets.tsv

# Show that the check passes the routed top against itself and fails on a
# copy with one wire of one net moved by a site
ECO_MOVED_BAD := $(BUILD)/eco/moved_selftest
eco-moved-nets-selftest: $(UNIT_BUILD)/final.def
	@rm -rf $(ECO_MOVED_BAD) && mkdir -p $(ECO_MOVED_BAD)
	@: > $(ECO_MOVED_BAD)/changed_nets.txt
	$(PYTHON) scripts/eco_moved_nets.py $< $< --changed $(ECO_MOVED_BAD)/changed_nets.txt --max-moved 0
	@awk '/^NETS / { nets = 1 } nets && /^ *- / { name = $$2 } \
	  nets && !done && /\+ ROUTED/ && match($$0, /\( [0-9]+ /) { \
	    x = substr($$0, RSTART + 2, RLENGTH - 3); \
	    $$0 = substr($$0, 1, RSTART + 1) (x + 54) substr($$0, RSTART + RLENGTH - 1); \
	    done = 1; print name > "$(ECO_MOVED_BAD)/moved_net.txt" } { print }' $< > $(ECO_MOVED_BAD)/moved.def
	@echo "eco-moved-nets-selftest: one wire of $$(cat $(ECO_MOVED_BAD)/moved_net.txt) moved by a site"
	@if $(PYTHON) scripts/eco_moved_nets.py $< $(ECO_MOVED_BAD)/moved.def --changed $(ECO_MOVED_BAD)/changed_nets.txt \
	    --max-moved 0 > $(ECO_MOVED_BAD)/moved.log 2>&1; then \
	  cat $(ECO_MOVED_BAD)/moved.log; echo "eco_moved_nets passed a moved net"; exit 1; fi
	@grep -q "^FAIL 1 untouched nets moved" $(ECO_MOVED_BAD)/moved.log \
	  || { cat $(ECO_MOVED_BAD)/moved.log; echo "eco_moved_nets failed for another cause"; exit 1; }
	@grep "^FAIL" $(ECO_MOVED_BAD)/moved.log
	@echo "eco_moved_nets fails on the moved copy as expected"
