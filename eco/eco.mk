# ECO 1: job cycle count

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/eco1_rtl.patch $(filter-out eco/eco1_rtl.patch,$(sort $(wildcard eco/eco1_*.patch)))
ECO_COPIED := rtl tb model tests

# Patched copy of the sources
# The released sources stay as they are, and the patches apply to a copy
# that is laid anew whenever a source or a patch changes.
ECO_SOURCES := $(shell find $(ECO_COPIED) -type f 2>/dev/null | sort)
.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_SOURCES) eco/eco.mk
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@sha256sum $(ECO_PATCHES) > $@

# Patched testbench in both simulators
# The runs start in the patched copy, so they read its own tb, model and tests.
ECO_BENCH := $(abspath $(ECO_BUILD))/bench
.PHONY: eco-bench
eco-bench: eco-src
	cd $(ECO_SRC) && tb/run_bench.sh check-cases
	cd $(ECO_SRC) && BENCH_BUILD=$(ECO_BENCH) tb/run_bench.sh all

ifneq ($(UNIT_BUILD),$(ECO_BUILD))

# Patched synthesis
# The patched top is synthesized as the release's top is, with the tile
# boxed. Its netlist is the source of the new cells and the netlist that
# sign-off's equivalence check reads.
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
ECO_START_CHAINS := $(UNIT_BUILD)/scan_chains.tsv
ECO_CELLS := $(ECO_BUILD)/cells.tcl
ECO_SETTINGS := UNIT_LAYOUT_HOOK SLOW_LIBS FAST_LIBS UNIT_SIGNAL_LAYERS UNIT_CLOCK_LAYERS LAYOUT_DONT_USE
export ECO_BUILD ECO_START ECO_START_CHAINS ECO_CELLS

# Require the start layout
eco_require_start = @for file in $(ECO_START) $(ECO_START_CHAINS) $(UNIT_BUILD)/final.v; do \
  [ -s $$file ] || { echo "the routed top's $$file is missing: run make unit first"; exit 1; }; done

$(ECO_CELLS): $(ECO_SYNTH_BUILD)/$(UNIT_TOP).v eco/eco_cells.py $(UNIT_BUILD)/final.v
	$(eco_require_start)
	$(PYTHON) eco/eco_cells.py --patched $< --routed $(UNIT_BUILD)/final.v \
	  $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --out $@

$(ECO_BUILD)/edit.stamp: $(ECO_CELLS) FORCE
	$(eco_require_start)
	$(call stage_stamp,$(ECO_CELLS) $(ECO_START) $(ECO_START_CHAINS) eco/edit.tcl eco/session.tcl flow/common/scan.tcl,$(ECO_SETTINGS))

$(ECO_BUILD)/1_edit.odb: $(ECO_BUILD)/edit.stamp
	@echo "ECO edit of $(UNIT_TOP)"
	$(call run_unit_layout,eco/edit.tcl,$(ECO_BUILD)/edit.log)
	@grep -E "^eco: " $(ECO_BUILD)/edit.log

# Repair, route and fill
# The repair keeps every start cell and every start net that the edit left
# alone. The setup margin keeps the new counter, whose carry chain is the
# longest new path, well clear of the slow corner once it is routed. The
# hold margin is 15 ps, since sign-off's extraction read the new scan hop
# from the last counter bit 5 ps shorter than the flow's at FF, where a
# 10 ps margin left it +2.3 ps. Slew and load keep 10% in hand, since the
# count bits run from the job controller to the read data registers, and one
# came out 1.3 ps over the 320 ps slew limit with none.
ECO_SETUP_MARGIN := 30
ECO_HOLD_MARGIN := 15
ECO_SLEW_MARGIN := 10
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
# The release's own rules write the final layout, stream it and check it,
# in a second make with the top's build folder set to the ECO's. That make
# leaves the rules above out, so that it only reads the last round.
ECO_FINAL_SOURCE := 7_route
ECO_MAKE = $(MAKE) --no-print-directory UNIT_BUILD=$(ECO_BUILD) UNIT_FINAL_SOURCE=$(ECO_FINAL_SOURCE) \
  SCAN_BUILD=$(ECO_BUILD)/scan VIEWS_BUILD=$(ECO_BUILD)/views REPORTS_BUILD=$(ECO_BUILD)/reports
ECO_CHECKS := final-unit gds-unit flat-unit check-final-unit check-clock-unit scan-sim-unit \
  $(ECO_BUILD)/$(UNIT_TOP)_route.png
.PHONY: eco eco-layout eco-final eco-views
eco-layout: $(ECO_BUILD)/$(ECO_FINAL_SOURCE).odb
eco-final: eco-layout
	$(ECO_MAKE) final-unit gds-unit
eco: eco-layout
	$(ECO_MAKE) $(ECO_CHECKS)

# Hand-off views of release 1.1, read back, in build/eco/views
eco-views: eco-final
	$(ECO_MAKE) views check-views

# Sign-off of the ECO
# The ECO's layout and its checks, the self-test of its start-cell check,
# the patched bench in both simulators, the proof and the four-state runs on
# its netlist, the whole sign-off of its configuration, and its IR maps,
# hand-off views, timing reports and workload power.
ECO_SIGNOFF_RUN := $(BUILD)/signoff/vix_unit_eco1
.PHONY: eco-signoff
eco-signoff: eco eco-start-selftest eco-bench
	SDC_SCAN_FREE=0 SDC_PORT_DRIVERS=1 signoff run signoff/vix_unit_eco1.toml $(SIGNOFF_FLAGS)
	$(MAKE) ir-maps IR_UNIT_RUN=$(ECO_SIGNOFF_RUN) IR_OUT=$(ECO_BUILD)/ir
	$(MAKE) eco-views
	$(ECO_MAKE) timing-reports
	$(MAKE) workload-power-eco


# Show that the start-cell check of the ECO's stages fails on a moved cell
.PHONY: eco-start-selftest
eco-start-selftest: eco-layout
	ECO_FINAL_SOURCE=$(ECO_FINAL_SOURCE) $(call run_unit_layout,eco/start_places_selftest.tcl,$(ECO_BUILD)/start_selftest.log)
	@grep -E "^(eco|selftest): " $(ECO_BUILD)/start_selftest.log
