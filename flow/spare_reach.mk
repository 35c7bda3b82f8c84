# Reach of a change in metal

# Class slacks
# Each level is timed at SS in func mode as sign-off times it, on its routed
# layout with sign-off's own extraction. Point REACH_TILE_RUN and
# REACH_UNIT_RUN at the sign-off runs of the layouts in TILE_BUILD and
# UNIT_BUILD. The targets never build a layout, and they run on every call,
# since a run folder can be given anew. A class is a name, its starts (any,
# clock:NAME or register patterns) and its end registers.
REACH_BUILD := $(BUILD)/reach
REACH_TILE_RUN ?= $(TILE_SIGNOFF_RUN)
REACH_UNIT_RUN ?= $(UNIT_SIGNOFF_RUN)

REACH_TILE_CLASSES := \
  frontier_step any {u_staging_a.read_q* u_staging_b.read_q* u_frontier.step_count_* u_frontier.step_edge*} \
  window_compare any {u_frontier.step_hit* u_frontier.g_partner*} \
  compaction {u_frontier.step_hit* u_frontier.g_partner* u_frontier.step_edge*} {u_store.*} \
  position_adder {u_compact.position_* u_frontier.step_count_*} {u_store.* u_compact.position_*} \
  staging any {u_staging_?.ready_q* u_staging_?.remaining_q* u_staging_?.written_q* u_staging_?.write_group_q* \
    u_staging_?.complete_q* u_staging_?.g_group*} \
  tile_control any {u_control.* u_reset_sync.*}

REACH_UNIT_CLASSES := \
  job_control any {u_job_control.*} \
  register_block clock:reg_clk {u_register_block.*} \
  register_block_in clock:clk {u_register_block.*} \
  register_block_out {u_register_block.*} {u_job_control.* u_core_reset_sync.*} \
  searchers any {g_search*} \
  probe_arbiter any {u_probe_arbiter.*} \
  count_collector any {u_count_collector.*} \
  segment_writer any {u_segment_writer.*} \
  lane_ports any {g_lane*}

# $(call reach_slack,LEVEL,CLASSES,OUT)
reach_slack = VIX_GRADE=$(GRADE) SDC_SCAN_FREE=0 SDC_PORT_DRIVERS=1 REACH_LEVEL=$(1) REACH_LIBS="$(SLOW_LIBS)" \
  REACH_CLASSES='$(2)' REACH_OUT=$(3)
reach_tile_inputs = REACH_ODB=$(TILE_BUILD)/final.odb REACH_SPEF=$(REACH_TILE_RUN)/parasitics/SS.spef \
  REACH_BLOCK_LIBS= REACH_SOURCE='the sign-off run $(notdir $(abspath $(REACH_TILE_RUN)))' \
  REACH_SDCS='constraints/$(TILE_TOP).func.sdc constraints/$(TILE_TOP).context.sdc constraints/$(TILE_TOP).func.slews.sdc'
reach_unit_inputs = REACH_ODB=$(UNIT_BUILD)/final.odb REACH_SPEF=$(REACH_UNIT_RUN)/parasitics/SS.spef \
  REACH_BLOCK_LIBS=$(TILE_BUILD)/views/$(TILE_TOP)_SS.lib \
  REACH_SOURCE='the sign-off run $(notdir $(abspath $(REACH_UNIT_RUN)))' REACH_SDCS=constraints/$(UNIT_TOP).func.sdc

.PHONY: spare-reach-slack
spare-reach-slack: $(REACH_BUILD)/tile_slack.tsv $(REACH_BUILD)/unit_slack.tsv

$(REACH_BUILD)/tile_slack.tsv: scripts/spare_reach_slack.tcl FORCE
	@mkdir -p $(@D)
	@echo "class slacks of $(TILE_TOP) at SS"
	@$(call reach_slack,tile,$(REACH_TILE_CLASSES),$@) $(reach_tile_inputs) \
	  $(call run_layout,scripts/spare_reach_slack.tcl,$(REACH_BUILD)/tile_slack.log)
	@grep "^spare reach slack" $(REACH_BUILD)/tile_slack.log

$(REACH_BUILD)/unit_slack.tsv: scripts/spare_reach_slack.tcl FORCE
	@mkdir -p $(@D)
	@echo "class slacks of $(UNIT_TOP) at SS"
	@$(call reach_slack,unit,$(REACH_UNIT_CLASSES),$@) $(reach_unit_inputs) \
	  $(call run_layout,scripts/spare_reach_slack.tcl,$(REACH_BUILD)/unit_slack.log)
	@grep "^spare reach slack" $(REACH_BUILD)/unit_slack.log
