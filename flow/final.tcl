# Final database of rossland_esr
set corners {ss_100C_1v60 ff_n40C_1v95}
source $::env(FLOW_DIR)/setup.tcl
use_threads 1
load_stage late_eco
set ::clock_tree_built 1
read_constraints func
set_wires
set reports $build/reports

# Fill the rows, whose cells have no metal but the rails
step "fill"
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose


# Write the database and the DEF before extraction, which drops the
# router's patches from the wires in memory
write_def $build/final.def
write_verilog $build/final.v
save_stage final

# Check the routes and time the extracted layout at both corners
step "checks"
set violations [check_antennas -report_file $reports/final_antennas.rpt]
puts "Antenna violations: $violations"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_clock_latency -digits 3
report_worst_slack -max
report_worst_slack -min
report_tns
