# Release 1.0's abstracts and the pin comparison

# Release 1.0's abstracts
# The release's own tree is exported into build/release_1.0/src and built
# there by its own make, the tile's views first, because its top refuses to
# start without them. The export and the build are redone only when the
# commit that RELEASE_COMMIT names changes, which the commit stamp holds.
RELEASE_NAME := 1.0
RELEASE_COMMIT := 89d4b0f
RELEASE_BUILD := $(BUILD)/release_$(RELEASE_NAME)
RELEASE_SRC := $(RELEASE_BUILD)/src
RELEASE_VIEWS := $(RELEASE_BUILD)/views
RELEASE_TILE_LEF := $(RELEASE_VIEWS)/$(TILE_TOP).lef
RELEASE_UNIT_LEF := $(RELEASE_VIEWS)/$(UNIT_TOP).lef

# The release's make starts from the caller's own environment. The head
# exports its settings (VIX_GRADE, TILE_*, UNIT_* and more) and passes its
# command line in MAKEFLAGS, and the release's make would take any of them
# that it sets with ?= or reads only from the environment.
RELEASE_ENV_NAMES := $(filter-out MAKE% MFLAGS GNUMAKEFLAGS PWD OLDPWD BASH_FUNC_%,$(foreach name,$(.VARIABLES),$(if \
  $(filter environment,$(origin $(name))),$(name))))
release_make = env -i $(foreach name,$(RELEASE_ENV_NAMES),$(name)='$(subst ','\'',$(value $(name)))') \
  $(MAKE) -C $(RELEASE_SRC) THREADS=$(THREADS) UNIT_THREADS=$(UNIT_THREADS)

.PHONY: release-1.0-views
release-1.0-views: $(RELEASE_TILE_LEF) $(RELEASE_UNIT_LEF)

# Stamp the commit
$(RELEASE_BUILD)/commit: FORCE
	@mkdir -p $(@D)
	@commit=$$(git rev-parse --verify --quiet '$(RELEASE_COMMIT)^{commit}') \
	  || { echo "commit $(RELEASE_COMMIT) of release $(RELEASE_NAME) is not in this repository"; exit 1; }; \
	if [ "$$(cat $@ 2>/dev/null)" != "$$commit" ]; then \
	  echo "$$commit" > $@; echo "release $(RELEASE_NAME) is commit $$commit"; fi

# Export the release's tree
$(RELEASE_SRC)/exported: $(RELEASE_BUILD)/commit
	@echo "exporting commit $$(cat $<) into $(RELEASE_SRC)"
	rm -rf $(RELEASE_SRC) $(RELEASE_VIEWS)
	mkdir -p $(RELEASE_SRC)
	git archive --format=tar $$(cat $<) | tar -x -C $(RELEASE_SRC)
	cp $< $@

# Build both levels to their abstracts
$(RELEASE_TILE_LEF) $(RELEASE_UNIT_LEF) &: $(RELEASE_SRC)/exported
	@echo "building release $(RELEASE_NAME)'s views at $(THREADS) threads, the top's at $(UNIT_THREADS)"
	@date +%s > $(RELEASE_BUILD)/build.start
	@echo "make views-tile in $(RELEASE_SRC)"
	@$(release_make) views-tile
	@echo "make build/views/$(UNIT_TOP)/$(UNIT_TOP).lef in $(RELEASE_SRC)"
	@$(release_make) build/views/$(UNIT_TOP)/$(UNIT_TOP).lef
	@mkdir -p $(RELEASE_VIEWS)
	cp $(RELEASE_SRC)/build/$(TILE_TOP)/views/$(TILE_TOP).lef $(RELEASE_TILE_LEF)
	cp $(RELEASE_SRC)/build/views/$(UNIT_TOP)/$(UNIT_TOP).lef $(RELEASE_UNIT_LEF)
	@echo "release $(RELEASE_NAME)'s views built in $$(( $$(date +%s) - $$(cat $(RELEASE_BUILD)/build.start) )) s" \
	  | tee $(RELEASE_BUILD)/build.time

# Pins and outlines against release 1.0
# Each level's abstract is compared with release 1.0's. PINS_HEAD_BUILD
# names the build folder that holds the head's views, this one by default,
# where make builds them. A folder named otherwise is only read.
PINS_HEAD_BUILD ?= $(BUILD)
PINS_HEAD_TILE_LEF = $(PINS_HEAD_BUILD)/$(TILE_TOP)/views/$(TILE_TOP).lef
PINS_HEAD_UNIT_LEF = $(PINS_HEAD_BUILD)/views/$(UNIT_TOP)/$(UNIT_TOP).lef
PINS_BUILD := $(BUILD)/pins
COMPARE_PINS := $(PYTHON) scripts/compare_pins.py --labels "release $(RELEASE_NAME)" head

ifeq ($(abspath $(PINS_HEAD_BUILD)),$(abspath $(BUILD)))
PINS_HEAD_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(TILE_BUILD)/views/$(TILE_TOP)_$(corner).lib) \
  $(UNIT_VIEWS_BUILD)/$(UNIT_TOP).lef
endif

# $(call compare_pins,LEVEL,RELEASE_LEF,HEAD_LEF,HEAD_LAYOUT[,STAMP])
# An abstract older than its level's final layout is refused, because a
# view left from an earlier build would compare an old layout. The tile's
# views are rebuilt on content, so its abstract may be older than a layout
# rewritten with the same content, and it passes if the views' stamp holds
# the layout's present sum.
define compare_pins
	@[ -s $(3) ] || { echo "FAIL $(1): no view $(3)"; exit 1; }
	@[ -e $(4) ] || { echo "FAIL $(1): no layout $(4) to date the view by"; exit 1; }
	@[ ! $(4) -nt $(3) ] $(if $(5),|| grep -q "^$$(sha256sum < $(4) | cut -d' ' -f1)  $(4)$$" $(5)) \
	  || { echo "FAIL $(1): $(3) is older than $(4)$(if $(5), and $(5) holds another sum of it)"; exit 1; }
	@echo "pins of $(1): release $(RELEASE_NAME) against $(3)"
	@$(COMPARE_PINS) --macro $(1) $(2) $(3) > $(PINS_BUILD)/$(1).log 2>&1; status=$$?; \
	  sed '$$d' $(PINS_BUILD)/$(1).log | grep -E "^(FAIL|NOTE)" | head -n 40; \
	  tail -n 1 $(PINS_BUILD)/$(1).log; exit $$status
endef

.PHONY: check-pins check-pins-selftest
check-pins: $(RELEASE_TILE_LEF) $(RELEASE_UNIT_LEF) scripts/compare_pins.py $(PINS_HEAD_VIEWS)
	@mkdir -p $(PINS_BUILD)
	$(call compare_pins,$(TILE_TOP),$(RELEASE_TILE_LEF),$(PINS_HEAD_TILE_LEF),$(PINS_HEAD_BUILD)/$(TILE_TOP)/final.odb,$(PINS_HEAD_BUILD)/$(TILE_TOP)/views.stamp)
	$(call compare_pins,$(UNIT_TOP),$(RELEASE_UNIT_LEF),$(PINS_HEAD_UNIT_LEF),$(PINS_HEAD_BUILD)/$(UNIT_TOP)/final.odb)

# Show that the comparison fails on a moved pin
# A copy of the head's tile abstract gets clk moved one M5 track to the
# right and is compared with the head's own. Its neighbours are 0.12 um
# away, so the order along the edge holds and clk must be the one item that
# fails.
PINS_BAD_PIN := clk
PINS_BAD_LAYER := M5
PINS_BAD_SHIFT := 0.048
PINS_BAD := $(PINS_BUILD)/selftest
check-pins-selftest: scripts/compare_pins.py $(filter %_$(VIEW_ABSTRACT_CORNER).lib,$(PINS_HEAD_VIEWS))
	@mkdir -p $(PINS_BAD)
	@[ -s $(PINS_HEAD_TILE_LEF) ] || { echo "no view $(PINS_HEAD_TILE_LEF)"; exit 1; }
	awk -v pin='$(PINS_BAD_PIN)' -v layer='$(PINS_BAD_LAYER)' -v shift=$(PINS_BAD_SHIFT) \
	  '$$1 == "PIN" && $$2 == pin { inside = 1 } $$1 == "END" && $$2 == pin { inside = 0 } \
	  inside && $$1 == "LAYER" { on_layer = ($$2 == layer) } \
	  inside && on_layer && $$1 == "RECT" { $$2 += shift; $$4 += shift; moved++ } { print } \
	  END { if (moved != 1) { print "moved " moved + 0 " shapes of " pin > "/dev/stderr"; exit 1 } }' \
	  $(PINS_HEAD_TILE_LEF) > $(PINS_BAD)/$(TILE_TOP).lef
	@if $(PYTHON) scripts/compare_pins.py --labels head "moved copy" --macro $(TILE_TOP) \
	    $(PINS_HEAD_TILE_LEF) $(PINS_BAD)/$(TILE_TOP).lef \
	    > $(PINS_BAD)/compare.log 2>&1; then \
	  tail -n 20 $(PINS_BAD)/compare.log; echo "the comparison passed a moved pin"; exit 1; fi
	@grep "^FAIL" $(PINS_BAD)/compare.log
	@[ $$(grep -c "^FAIL" $(PINS_BAD)/compare.log) -eq 2 ] \
	  && grep -q "^FAIL pin $(PINS_BAD_PIN): " $(PINS_BAD)/compare.log \
	  && tail -n 1 $(PINS_BAD)/compare.log | grep -q "^FAIL $(TILE_TOP): 1 of " \
	  || { echo "the comparison failed other than on $(PINS_BAD_PIN) alone"; exit 1; }
	@echo "the comparison fails on $(PINS_BAD_PIN) moved by one $(PINS_BAD_LAYER) track as expected"

# Show that an older abstract passes only on the layout's own sum
# The case holds a small abstract as both the release's and the head's, a
# layout and the views' stamp, with the head's abstract dated a day before
# the layout. With another sum of the layout in the stamp the comparison
# must fail on the date, before it reads a pin, and with the layout's own
# sum it must go on to pass the pins. The case runs in a make of its own,
# with its logs in the case folder.
PINS_STAMP_BAD := $(BUILD)/pins/stamp_selftest
PINS_STAMP_LEF := tests/cases/check_floorplan_unit_bad/tile.lef
.PHONY: check-pins-stamp-selftest pins-stamp-case
pins-stamp-case:
	$(call compare_pins,$(TILE_TOP),$(PINS_STAMP_BAD)/release.lef,$(PINS_STAMP_BAD)/head.lef,$(PINS_STAMP_BAD)/final.odb,$(PINS_STAMP_BAD)/views.stamp)

check-pins-stamp-selftest: $(PINS_STAMP_LEF) scripts/compare_pins.py
	@rm -rf $(PINS_STAMP_BAD) && mkdir -p $(PINS_STAMP_BAD)
	@cp $(PINS_STAMP_LEF) $(PINS_STAMP_BAD)/release.lef
	@cp $(PINS_STAMP_LEF) $(PINS_STAMP_BAD)/head.lef
	@echo "layout of the stamp self-test" > $(PINS_STAMP_BAD)/final.odb
	@touch -d '1 day ago' $(PINS_STAMP_BAD)/head.lef
	@echo "check-pins-stamp-selftest: the stamp holds another sum of the layout"
	@printf '%s  %s\n' "$$(echo 'an earlier layout' | sha256sum | cut -d' ' -f1)" $(PINS_STAMP_BAD)/final.odb \
	  > $(PINS_STAMP_BAD)/views.stamp
	@if $(MAKE) --no-print-directory PINS_BUILD=$(PINS_STAMP_BAD) pins-stamp-case > $(PINS_STAMP_BAD)/other_sum.log 2>&1; then \
	  cat $(PINS_STAMP_BAD)/other_sum.log; echo "the comparison passed an older abstract on another sum"; exit 1; fi
	@grep -qxF "FAIL $(TILE_TOP): $(PINS_STAMP_BAD)/head.lef is older than $(PINS_STAMP_BAD)/final.odb and $(PINS_STAMP_BAD)/views.stamp holds another sum of it" \
	  $(PINS_STAMP_BAD)/other_sum.log && ! grep -q "^pins of " $(PINS_STAMP_BAD)/other_sum.log \
	  || { cat $(PINS_STAMP_BAD)/other_sum.log; echo "the comparison failed for another cause"; exit 1; }
	@grep "^FAIL" $(PINS_STAMP_BAD)/other_sum.log
	@echo "check-pins-stamp-selftest: the stamp holds the layout's own sum"
	@sha256sum $(PINS_STAMP_BAD)/final.odb > $(PINS_STAMP_BAD)/views.stamp
	@$(MAKE) --no-print-directory PINS_BUILD=$(PINS_STAMP_BAD) pins-stamp-case > $(PINS_STAMP_BAD)/own_sum.log 2>&1 \
	  || { cat $(PINS_STAMP_BAD)/own_sum.log; echo "the comparison refused an older abstract on the layout's own sum"; exit 1; }
	@grep -q "^PASS $(TILE_TOP): " $(PINS_STAMP_BAD)/own_sum.log \
	  || { cat $(PINS_STAMP_BAD)/own_sum.log; echo "the comparison passed without comparing the pins"; exit 1; }
	@echo "the comparison refuses an older abstract on another sum of the layout and takes it on its own, as expected"
