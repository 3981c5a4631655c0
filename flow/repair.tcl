# Timing repair of rossland_esr on the built clock trees
set corners {ss_100C_1v60 ff_n40C_1v95}
source $::env(FLOW_DIR)/setup.tcl
use_threads 1
load_stage shift_hold
set ::clock_tree_built 1
read_constraints func
set_wires
estimate_parasitics -placement

# Repair setup, then hold at both corners
step "repair setup"
report_worst_slack -max
report_tns
repair_timing -setup -setup_margin 0.05

step "repair hold"
report_worst_slack -min
repair_timing -hold -hold_margin 0.05

step "detailed placement"
legalize
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_latency -digits 3
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage repaired
