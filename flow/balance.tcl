# Clock taps of rossland_esr sized on global routes
set corners {ss_100C_1v60 ff_n40C_1v95}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
use_threads 1
load_stage repaired
set ::clock_tree_built 1
read_constraints func
set_wires
source $::env(FLOW_DIR)/grt_settings.tcl

# Size the taps again on global routes, which go round the SRAMs where the
# placement estimate goes straight through them. The stage ends here, since
# the swaps leave parasitics that a repair in the same session refuses.
step "global route"
route_globally balance
step "balance taps on global routes"
set tap_records [find_tap_records]
balance_taps 16 0.04 global_routing
foreach corner $corners {
    puts "Clock trees at $corner"
    report_clock_latency -scenes $corner -digits 3
}

save_stage balanced
