# Detailed placement of rossland_esr
source $::env(FLOW_DIR)/setup.tcl
use_threads 1
load_stage global_place
read_constraints func
set_wires

# Legalize
step "detailed placement"
legalize
optimize_mirroring
check_placement -verbose

# Report timing on the placed wires
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Join the new cells to the supplies
global_connect

save_stage placed
