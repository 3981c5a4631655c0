# Global placement of rossland_esr
source $::env(FLOW_DIR)/setup.tcl
load_stage pdn
read_constraints func
set_wires

# Drop the soft blockages of the SRAM gaps, which lie outside every region.
# The placer counts every blockage against the free area of each region,
# and the smaller regions never spread with them in.
step "soft blockages"
set block [ord::get_db_block]
set dropped 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr dropped
    }
}
puts "Soft blockages dropped: $dropped"

# Place at a density that leaves room for repair buffers
step "global placement"
use_threads 8
set timing_driven [expr {$::env(PLACE_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Repair slews, loads and fanout on the placed wires
step "repair design"
use_threads 1
estimate_parasitics -placement
repair_design -verbose
report_worst_slack -max
report_tns

# Join the new cells to the supplies
global_connect

save_stage global_place
