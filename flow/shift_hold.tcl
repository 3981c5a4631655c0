# Hold repair of rossland_esr in scan shift
set corners {ss_100C_1v60 ff_n40C_1v95}
source $::env(FLOW_DIR)/setup.tcl
use_threads 1
load_stage cts
set ::clock_tree_built 1
read_constraints scan_shift
set_wires
estimate_parasitics -placement

# Buffer the scan enable and test mode nets, which span the die from their
# pins. Neither mode's repair sees them otherwise: func holds both by case
# analysis, and scan_shift holds test_mode. The case is lifted for this
# step alone and set again after it.
step "repair design"
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement

# Repair hold at both corners before the functional repair, which then
# keeps the last word on the functional paths
step "repair hold"
report_worst_slack -min
repair_timing -hold -hold_margin 0.05

step "detailed placement"
legalize
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage shift_hold
