# ECO 2 hand-off: views, masks, spare table and pictures of the changed top

# Changed top
# The metal stages of ECO 2 write the changed top into this folder. The
# rules below only read it, and never write a layout.
ECO2_UNIT ?= $(ECO2_BUILD)/metal/$(UNIT_TOP)
ECO2_HANDOFF := $(ECO2_BUILD)/handoff
ECO2_VIEWS := $(ECO2_BUILD)/views/$(UNIT_TOP)

.PHONY: eco2-handoff eco2-views eco2-views-selftest eco2-check-pins eco2-layers eco2-layers-selftest eco2-spares
.PHONY: eco2-tables check-eco2-tables eco2-images eco2-image
eco2-handoff: eco2-views eco2-views-selftest eco2-layers eco2-layers-selftest eco2-spares check-eco2-tables eco2-images

# Views of the changed top
# The rules of flow/views.mk run on the changed top's own layout, with the
# tile's views of release 2.1. A second make with UNIT_BUILD set to the
# changed top, as eco-views runs, would let the top's final rule write its
# final.odb again from a stage that the metal stages do not have, so the
# rules are repeated here for its folder.
ECO2_VIEW_FILES := $(patsubst $(UNIT_VIEWS_BUILD)/%,$(ECO2_VIEWS)/%,$(call view_files,$(UNIT_TOP)))

eco2-views: $(ECO2_VIEWS)/check.passed $(ECO2_VIEWS)/changes.passed eco2-check-pins

$(ECO2_VIEWS)/$(UNIT_TOP).gds: $(ECO2_UNIT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_VIEWS)/$(UNIT_TOP).spef: $(ECO2_UNIT)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# Timing view, one corner a session, and the abstract in the abstract corner's
$(ECO2_VIEWS)/$(UNIT_TOP)_%.lib: $(ECO2_UNIT)/final.odb $(ECO2_UNIT)/final.spef $(UNIT_TILE_VIEWS) $(UNIT_SDC) \
  flow/unit/views.tcl
	@mkdir -p $(@D)
	@echo "timing view of the changed $(UNIT_TOP) at $*"
	UNIT_BUILD=$(ECO2_UNIT) VIEW_CORNER=$* VIEW_LIBS="$(strip $(call kit_libs,$*))" \
	  VIEW_TILE_LIB=$(TILE_BUILD)/views/$(TILE_TOP)_$*.lib VIEW_OUT=$(@D) SDC_PORT_DRIVERS=0 SDC_SCAN_FREE=0 \
	  $(call run_unit_layout,flow/unit/views.tcl,$(@D)/$(UNIT_TOP)_$*.log)
	@grep "^views:" $(@D)/$(UNIT_TOP)_$*.log

$(ECO2_VIEWS)/$(UNIT_TOP).lef: $(ECO2_VIEWS)/$(UNIT_TOP)_$(VIEW_ABSTRACT_CORNER).lib
	@[ -s $@ ] || { echo "$@ is missing: remove $< and run make eco2-views again"; exit 1; }

$(ECO2_VIEWS)/$(UNIT_TOP).v $(ECO2_VIEWS)/$(UNIT_TOP)_physical.v &: $(ECO2_UNIT)/final.odb \
  flow/common/handoff_netlists.tcl
	@mkdir -p $(@D)
	@echo "netlists of the changed $(UNIT_TOP)"
	$(call write_netlists,$(ECO2_UNIT),$(ECO2_VIEWS),$(UNIT_TOP))

$(ECO2_VIEWS)/$(UNIT_TOP).%.sdc: $(ECO2_UNIT)/final.odb $(ECO2_UNIT)/final.spef $(UNIT_TILE_VIEWS) \
  constraints/$(UNIT_TOP).%.sdc flow/common/handoff_sdc.tcl
	@mkdir -p $(@D)
	@echo "$* constraints of the changed $(UNIT_TOP)"
	$(call write_handoff_sdc,$(ECO2_UNIT),constraints/$(UNIT_TOP).$*.sdc,$(UNIT_TILE_LIB),$(UNIT_TILE_FAST_LIB))
	@grep "^handoff sdc:" $(basename $@).log

# Read the views back against the changed top
$(ECO2_VIEWS)/check.passed: $(ECO2_VIEW_FILES) $(TILE_VIEWS_BUILD)/$(TILE_TOP)_SS.lib scripts/check_views.tcl
	@rm -f $@
	@echo "view read-back of the changed $(UNIT_TOP)"
	@$(call check_views,$(UNIT_TOP),$(ECO2_VIEWS),$(ECO2_UNIT),$(TILE_VIEWS_BUILD)/$(TILE_TOP)_SS.lib) \
	  $(call run_unit_layout,scripts/check_views.tcl,$(ECO2_VIEWS)/check.log)
	@grep -E "^(check views|PASS|FAIL)" $(ECO2_VIEWS)/check.log
	touch $@

# Show that the netlists hold the change
# Release 2.1's hand-off netlists would pass the read-back against the
# changed top as well, since no cell or port changed. The nets whose
# connections differ from theirs must be exactly the change's list.
ECO2_NETLISTS := $(UNIT_TOP).v $(UNIT_TOP)_physical.v

# $(call netlist_changes,CHANGED_VIEWS,NETLIST)
netlist_changes = $(PYTHON) scripts/netlist_changes.py $(UNIT_VIEWS_BUILD)/$(2) $(1)/$(2) --top $(UNIT_TOP) \
  --nets $(ECO2_UNIT)/changed_nets.txt

$(ECO2_VIEWS)/changes.passed: $(addprefix $(ECO2_VIEWS)/,$(ECO2_NETLISTS)) $(addprefix $(UNIT_VIEWS_BUILD)/,$(ECO2_NETLISTS)) \
  $(ECO2_UNIT)/changed_nets.txt scripts/netlist_changes.py
	@rm -f $@
	@for netlist in $(ECO2_NETLISTS); do \
	  echo "nets of $$netlist: release 2.1 against the changed top"; \
	  $(call netlist_changes,$(ECO2_VIEWS),$$netlist) || exit 1; done
	touch $@

# Show that the comparison fails on release 2.1's own netlists
eco2-views-selftest: $(addprefix $(UNIT_VIEWS_BUILD)/,$(ECO2_NETLISTS)) $(ECO2_UNIT)/changed_nets.txt scripts/netlist_changes.py
	@mkdir -p $(ECO2_HANDOFF)
	@for netlist in $(ECO2_NETLISTS); do \
	  if $(call netlist_changes,$(UNIT_VIEWS_BUILD),$$netlist) > $(ECO2_HANDOFF)/netlist_selftest.log 2>&1; then \
	    cat $(ECO2_HANDOFF)/netlist_selftest.log; echo "the netlist comparison passed release 2.1's $$netlist"; exit 1; fi; \
	  grep "^FAIL" $(ECO2_HANDOFF)/netlist_selftest.log; \
	  [ $$(grep -c "^FAIL" $(ECO2_HANDOFF)/netlist_selftest.log) -eq 1 ] \
	    && grep -q "^FAIL \([0-9]*\) of the change's \1 nets kept their connections" $(ECO2_HANDOFF)/netlist_selftest.log \
	    || { echo "the netlist comparison failed other than on the change's nets"; exit 1; }; done
	@echo "the netlist comparison fails on release 2.1's netlists as expected"

# Compare the changed top's abstract with release 1.0's
eco2-check-pins: private PINS_BUILD := $(ECO2_HANDOFF)/pins
eco2-check-pins: $(RELEASE_UNIT_LEF) scripts/compare_pins.py $(ECO2_VIEWS)/$(UNIT_TOP).lef
	@mkdir -p $(PINS_BUILD)
	$(call compare_pins,$(UNIT_TOP),$(RELEASE_UNIT_LEF),$(ECO2_VIEWS)/$(UNIT_TOP).lef,$(ECO2_UNIT)/final.odb)

# Layers that the change alters
# Release 2.1's top stream is compared with the changed one cell by cell,
# through the tile and every kit cell, shapes layer by layer and instances
# by cell and placement. Only the interconnect above the cells may differ.
# V0 joins M1 to the cells' own local interconnect, so it counts among the
# base layers with everything below it.
ECO2_CHANGE_LAYERS := $(foreach level,1 2 3 4 5 6 7 8 9,M$(level) V$(level))
ECO2_LAYER_NAMES := $(PLATFORM_DIR)/KLayout/asap7.lyp
ECO2_LAYERS := $(ECO2_HANDOFF)/$(UNIT_TOP)_layers_eco2.tsv

# $(call compare_layers,CHANGED_GDS,LABEL,OUT)
compare_layers = $(PYTHON) scripts/compare_gds_layers.py $(UNIT_BUILD)/final.gds $(1) --labels "release 2.1" "$(2)" \
  --lyp $(ECO2_LAYER_NAMES) --change-layers $(ECO2_CHANGE_LAYERS) --target eco2-tables --out $(3)

eco2-layers: $(ECO2_LAYERS)

$(ECO2_LAYERS): $(UNIT_BUILD)/final.gds $(ECO2_UNIT)/final.gds scripts/compare_gds_layers.py
	@mkdir -p $(@D)
	@echo "layers of $(UNIT_TOP): release 2.1 against $(ECO2_UNIT)/final.gds"
	@$(call compare_layers,$(ECO2_UNIT)/final.gds,release 2.2,$@) > $(ECO2_HANDOFF)/layers.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|layer)" $(ECO2_HANDOFF)/layers.log; tail -n 1 $(ECO2_HANDOFF)/layers.log; exit $$status

# Show that the comparison fails on a moved cell
# A copy of the changed top's stream has one spare moved by one site. Every
# base layer that fails must name that instance, and nothing else may fail.
# The spare stands in orientation N, so its stream placement is its origin.
ECO2_LAYERS_BAD := $(ECO2_HANDOFF)/layers_selftest
ECO2_MOVED_SPARE := spare_c00_nand2_0
ECO2_MOVE_UM := 0.054
eco2-layers-selftest: $(UNIT_BUILD)/final.gds $(ECO2_UNIT)/final.gds $(UNIT_SPARE_TABLE) scripts/compare_gds_layers.py \
  tests/gds/move_instance.py
	@rm -rf $(ECO2_LAYERS_BAD) && mkdir -p $(ECO2_LAYERS_BAD)
	@awk -F'\t' '$$1 == "$(ECO2_MOVED_SPARE)" && $$7 == "N" { print $$2, $$5, $$6 }' $(UNIT_SPARE_TABLE) \
	  > $(ECO2_LAYERS_BAD)/spare.txt
	@[ -s $(ECO2_LAYERS_BAD)/spare.txt ] \
	  || { echo "$(UNIT_SPARE_TABLE) has no $(ECO2_MOVED_SPARE) in orientation N"; exit 1; }
	@read -r cell x y < $(ECO2_LAYERS_BAD)/spare.txt; \
	$(PYTHON) tests/gds/move_instance.py $(ECO2_UNIT)/final.gds $(ECO2_LAYERS_BAD)/moved.gds \
	  --cell $$cell --at $$x $$y --by $(ECO2_MOVE_UM) 0 || exit 1; \
	if $(call compare_layers,$(ECO2_LAYERS_BAD)/moved.gds,the moved copy,$(ECO2_LAYERS_BAD)/layers.tsv) \
	    > $(ECO2_LAYERS_BAD)/compare.log 2>&1; then \
	  cat $(ECO2_LAYERS_BAD)/compare.log; echo "the layer comparison passed a moved cell"; exit 1; fi; \
	grep "^FAIL" $(ECO2_LAYERS_BAD)/compare.log | cut -c 1-160; \
	tail -n 1 $(ECO2_LAYERS_BAD)/compare.log; \
	where="$$cell at ($$x, $$y)"; \
	[ $$(grep -c "^FAIL base layer " $(ECO2_LAYERS_BAD)/compare.log) -gt 0 ] \
	  && ! grep "^FAIL" $(ECO2_LAYERS_BAD)/compare.log | grep -v "^FAIL base layer .*$$where" \
	  || { echo "the layer comparison failed other than on $$where alone"; exit 1; }
	@echo "the layer comparison fails on $(ECO2_MOVED_SPARE) moved by one site as expected"

# Spares of the changed top
# Every spare must stand as release 2.1's spare table has it, and every
# cluster must keep its cells, clock and scan enable. A spare that the
# change connected counts as used, and the reach that the free ones leave
# goes to a table.
ECO2_FREE_REACH := $(ECO2_HANDOFF)/free_reach.tsv
eco2-spares: $(ECO2_HANDOFF)/spares.passed

$(ECO2_HANDOFF)/spares.passed: $(ECO2_UNIT)/final.odb $(UNIT_SPARE_PLAN) $(UNIT_SPARE_TABLE) $(CHECK_SPARES_INPUTS)
	$(unit_require_views)
	@rm -f $@
	@mkdir -p $(@D)
	@echo "spare check of the changed $(UNIT_TOP) against $(UNIT_SPARE_TABLE)"
	@$(call check_spares_unit,$(UNIT_SPARE_PLAN)) --def $(ECO2_UNIT)/final.def --reference $(UNIT_SPARE_TABLE) \
	  --changed --free-reach $(ECO2_FREE_REACH) > $(ECO2_HANDOFF)/spares.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|NOTE)" $(ECO2_HANDOFF)/spares.log; tail -n 1 $(ECO2_HANDOFF)/spares.log; exit $$status
	@touch $@

# Release 2.2's hand-off tables
# The spare table marks the spares that the change used, and the layer
# table lists the layers that differ from release 2.1, which are the masks
# that the change needs. check-eco2-tables fails where a committed table
# is stale. Release 2.1's spare table stays as it is.
ECO2_SPARE_TABLE := $(ECO2_HANDOFF)/$(UNIT_TOP)_spares_eco2.tsv
ECO2_TABLES := $(ECO2_SPARE_TABLE) $(ECO2_LAYERS)

$(ECO2_SPARE_TABLE): $(ECO2_HANDOFF)/spares.passed scripts/spare_table.py
	$(PYTHON) scripts/spare_table.py $(foreach lef,$(UNIT_LEFS),--lef $(lef)) --def $(ECO2_UNIT)/final.def \
	  --source $(ECO2_UNIT)/final.def --changed --target eco2-tables --out $@

eco2-tables: $(ECO2_TABLES)
	@for table in $(ECO2_TABLES); do cp $$table $(HANDOFF)/ && echo "copied $$table to $(HANDOFF)" || exit 1; done

check-eco2-tables: $(ECO2_TABLES)
	@for table in $(ECO2_TABLES); do \
	  diff $(HANDOFF)/$$(basename $$table) $$table \
	    || { echo "$(HANDOFF)/$$(basename $$table) is stale: run make eco2-tables"; exit 1; }; done
	@echo "the tables of release 2.2 give the changed top's spares and layers"

# Placement pictures with the spare clusters marked
# Each level is drawn from the placement that its own picture shows, which
# a change in metal leaves as it is. The top marks the spares that the
# change used, from its spare table. Highlights and labels are drawn only
# in the layout window, so these pictures are saved from a window on an
# offscreen display.
ECO2_IMAGE_SETTINGS := IMAGE_FREE_GROUP=1 IMAGE_USED_GROUP=4 IMAGE_USED_COLOR=red IMAGE_LABEL_COLOR=white \
  IMAGE_LABEL_SIZE=10 IMAGE_MARGIN=0.02
ECO2_IMAGES := $(ECO2_HANDOFF)/$(TILE_TOP)_spares.png $(ECO2_HANDOFF)/$(UNIT_TOP)_spares_eco2.png

# $(call spare_image,DEF,BLOCK_LEFS,USED,RESOLUTION,HIDE,LOG)
spare_image = QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_BLOCK_LEFS="$(2)" IMAGE_USED=$(3) IMAGE_RESOLUTION=$(4) \
  IMAGE_HIDE="$(5)" IMAGE_PNG=$@ $(ECO2_IMAGE_SETTINGS) \
  openroad -gui -no_init -no_splash -threads $(UNIT_THREADS) flow/common/spare_image.tcl > $(6) 2>&1 \
  || $(call show_failure,$(6))

eco2-images: $(ECO2_IMAGES)

$(ECO2_HANDOFF)/$(TILE_TOP)_spares.png: $(TILE_BUILD)/6_place.odb flow/common/spare_image.tcl
	@mkdir -p $(@D)
	$(call spare_image,$(TILE_BUILD)/6_place.def,,,$(IMAGE_RESOLUTION),M1 M2,$(ECO2_HANDOFF)/$(TILE_TOP)_image.log)
	@grep "^spare image:" $(ECO2_HANDOFF)/$(TILE_TOP)_image.log

$(ECO2_HANDOFF)/$(UNIT_TOP)_spares_eco2.png: $(UNIT_BUILD)/6_detail_place.odb $(ECO2_SPARE_TABLE) flow/common/spare_image.tcl
	awk -F'\t' 'NR > 2 && $$8 == "used" { print $$1 }' $(ECO2_SPARE_TABLE) > $(ECO2_HANDOFF)/used_spares.txt
	$(call spare_image,$(UNIT_BUILD)/6_detail_place.def,$(UNIT_TILE_LEF),$(ECO2_HANDOFF)/used_spares.txt,$(UNIT_IMAGE_RESOLUTION),$(UNIT_PLACE_IMAGE_HIDE),$(ECO2_HANDOFF)/$(UNIT_TOP)_image.log)
	@grep "^spare image:" $(ECO2_HANDOFF)/$(UNIT_TOP)_image.log

# Pictures for the documents
eco2-image: $(ECO2_IMAGES)
	@for image in $(ECO2_IMAGES); do cp $$image doc/images/ && echo "copied $$image to doc/images" || exit 1; done
