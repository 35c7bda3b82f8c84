# Tool command lines

empty :=
space := $(empty) $(empty)
comma := ,
join_commas = $(subst $(space),$(comma)$(space),$(strip $(1)))

GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck
POPPY := poppy

# Show the end of a failed step's log
# $(call show_failure,LOG)
show_failure = { echo "failed, see $(1):"; tail -n 25 $(1); exit 1; }

# Run a synthesis script
# $(call run_synthesis,SCRIPT,LOG)
run_synthesis = $(GATESYN) --run-record $(basename $(2)).run.json $(1) > $(2) 2>&1 || $(call show_failure,$(2))

# Write the reference of the RTL for the equivalence check
# $(call write_reference,TOP,REFERENCE,FINDINGS,REMOVED_PORTS,INCLUDE,LIBS,FILES,LOG)
write_reference = $(GATESYN) ref --threads $(THREADS) --top $(1) -o $(2) --findings $(3) \
  $(foreach port,$(4),--remove-port $(port)) -I $(5) $(foreach lib,$(6),--lib $(lib)) $(7) > $(8) 2>&1 \
  || $(call show_failure,$(8))

# Time as sign-off's timer does
# The layout tool's timer adds a delay for inputs that switch together, a
# term that sign-off's timer lacks. Scripts that compare with sign-off run
# this line once the constraints are read.
SIGNOFF_TIMER_HOOK := set_joint_inputs 0
export SIGNOFF_TIMER_HOOK

# Tile hold repair options
# Without -hold_missed_only, hold repair also pads the ends that meet the
# margin narrowly. At the tile's global route at 1.0 ns it found 18 ends
# that missed and put in 158 buffers (tile-hold-1).
TILE_HOLD_REPAIR_OPTIONS := -hold_missed_only
export TILE_HOLD_REPAIR_OPTIONS

# Run a layout script
# $(call run_layout,SCRIPT,LOG)
run_layout = $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || $(call show_failure,$(2))

# Run an equivalence job in its own real folder
# eqcheck refuses paths through links and inputs in its working folder, so
# the job runs in the folder's real path with its inputs one level below.
# $(call run_equivalence,FOLDER)
run_equivalence = cd $(realpath $(1)) && { $(EQCHECK) --config job.yaml > run.log 2>&1 || $(call show_failure,run.log); }

# Write an equivalence job for a netlist against the RTL reference
# $(call equivalence_job,TOP,REFERENCE,NETLIST,LIBS,CLOCK,HELD_INPUTS,HINTS)
define equivalence_job
input_paths:
  - ['$(2)', '$(2).boxes']
  - ['$(3)', '$(2).boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(call join_commas,$(foreach lib,$(4),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['$(5)']
constants: {$(subst @, ,$(call join_commas,$(foreach held,$(6),$(held):@0)))}
hints: ['$(7)']
threads: $(THREADS)
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# A layout script's command alone, for a check whose failure is expected
# $(call layout_command,SCRIPT)
layout_command = $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1)
