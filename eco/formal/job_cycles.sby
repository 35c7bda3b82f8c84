[options]
mode prove
# A job reaches DONE ten steps after reset, so the base case holds a whole job
depth 12
timeout 120

[engines]
smtbmc z3

[script]
read_slang --top vix_job_control vix_pkg.sv vix_sync.sv vix_clock_gate.sv kit_cells.sv vix_job_control.sv vix_job_control_props.sv
prep -top vix_job_control

# Cut the length and sum registers, then the clock gates
cutpoint w:length_a_q w:length_b_q w:list_sum_q
cutpoint -blackbox

[files]
vix_pkg.sv
vix_sync.sv
vix_clock_gate.sv
vix_job_control.sv
kit_cells.sv
vix_job_control_props.sv
