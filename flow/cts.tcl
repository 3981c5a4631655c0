# Clock trees of rossland_esr
set corners {ss_100C_1v60 ff_n40C_1v95}
source $::env(FLOW_DIR)/setup.tcl
use_threads 1
load_stage scan
read_constraints func
set_wires

# Build the trunks, taps and clusters, then size the taps on the built trees
step "clock trees"
source $::env(FLOW_DIR)/clock_tree.tcl
set ::clock_tree_built 1
read_constraints func
step "balance taps"
balance_taps 16 0.04 placement

# Insertion delay and skew of every tree at each corner
proc report_trees {stage} {
    global build corners
    file mkdir $build/reports
    set output $build/reports/${stage}_clocks.rpt
    file delete $output
    foreach corner $corners {
        puts "Clock trees at $corner"
        report_clock_latency -scenes $corner -digits 3 >> $output
        report_clock_skew -setup -scenes $corner -digits 3 >> $output
        report_clock_latency -scenes $corner -digits 3
        report_clock_skew -setup -scenes $corner -digits 3
    }
}

step "trees"
report_trees cts
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect
save_stage cts
