# Account of the virus power

# Each level's power check leaves its table of instances, netlist,
# extraction and activity in its sign-off run. The account splits the tile's
# power by kind of cell, module and size, and the top's by crossing group
# and kind of cell, and takes the largest load on each tile output group at
# SS. Point ACCOUNT_TILE_RUN and ACCOUNT_UNIT_RUN at the runs to account for.
ACCOUNT_BUILD := $(BUILD)/power_account
ACCOUNT_TILE_RUN ?= $(TILE_SIGNOFF_RUN)
ACCOUNT_UNIT_RUN ?= $(UNIT_SIGNOFF_RUN)

# $(call power_crossings,CORNER,LIBS,OUT)
power_crossings = ACCOUNT_RUN=$(ACCOUNT_UNIT_RUN) ACCOUNT_CORNER=$(1) ACCOUNT_LIBS="$(2)" ACCOUNT_OUT=$(3) \
  openroad -no_init -no_splash -threads 1 -exit scripts/power_crossings.tcl > $(basename $(3)).log 2>&1 \
  || $(call show_failure,$(basename $(3)).log)

.PHONY: power-account
power-account: scripts/power_account.py scripts/power_crossings.tcl
	@mkdir -p $(ACCOUNT_BUILD)
	$(PYTHON) scripts/power_account.py tile --instances $(ACCOUNT_TILE_RUN)/power/instances.tsv \
	  --netlist $(ACCOUNT_TILE_RUN)/layout/final.v --report $(ACCOUNT_TILE_RUN)/report.json \
	  --out $(ACCOUNT_BUILD)/tile.tsv
	$(call power_crossings,TT,$(TYPICAL_LIBS) $(TILE_BUILD)/views/$(TILE_TOP)_TT.lib,$(ACCOUNT_BUILD)/crossings_TT.tsv)
	$(call power_crossings,SS,$(SLOW_LIBS) $(TILE_BUILD)/views/$(TILE_TOP)_SS.lib,$(ACCOUNT_BUILD)/crossings_SS.tsv)
	$(PYTHON) scripts/power_account.py unit --instances $(ACCOUNT_UNIT_RUN)/power/instances.tsv \
	  --crossings $(ACCOUNT_BUILD)/crossings_TT.tsv --activity $(ACCOUNT_UNIT_RUN)/activity/activity.tcl --loads $(ACCOUNT_BUILD)/crossings_SS.tsv \
	  --out $(ACCOUNT_BUILD)/unit.tsv
