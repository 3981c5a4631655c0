# Functional mode of rossland_esr
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 12.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# The reset pins take the clock of their domain only so that the
# synchronizer inputs count as constrained. Their bound follows below.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]

# Lane clocks
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 50.0 [get_ports rx_clk$lane]
    set_clock_uncertainty -setup 1.5 [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold 0.05 [get_clocks rx_clk$lane]
    set_input_delay 0.0 -clock rx_clk$lane [get_ports rx_rst_n$lane]
}

# Ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Select every functional clock at the test muxes
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, as nothing shifts in this mode. Scan shift times the
# shift paths and the scan enable tree.
set_case_analysis 0 [get_ports scan_en]
set test_inputs [get_cells {g_lane*.u_rx_clk_mux/u_mux u_ring_clk_mux/u_mux}]
# Cut the core clock input of each test mux as well, since the timer still
# sees both clocks behind a mux under case analysis
set_disable_timing -from A1 -to X $test_inputs

source [file join [file dirname [info script]] common.tcl]

# Asynchronous resets
set resets [get_ports {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 ring_rst_n}]
# Bound each reset pin, since its assertion is asynchronous to every clock
set_max_delay 10 -from $resets
# Drop the hold check of the reset pins, whose release passes a synchronizer
set_false_path -hold -from $resets

# Record port, against the mean core clock arrival
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 5.5 [get_ports {rec_valid rec_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {rec_valid rec_data*}]
set_input_delay {*}$outside -max 6.0 [get_ports rec_ready]
set_input_delay {*}$outside -min 0.0 [get_ports rec_ready]

# Scan ports, a fifth of the core period
set budget [expr {0.2 * 12.5}]
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Chains 0 to 4 shift the lane and ring domains, which run on core_clk only
# in scan_shift. Their scan data inputs are still timed here.
set other_clocks [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}]
set chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
# Bound those chains' pins against the lane and ring clocks, by the wires
# alone as for the other crossings
set_max_delay 10 -ignore_clock_latency -from $chain_inputs -to $other_clocks
set_max_delay 10 -ignore_clock_latency -from $other_clocks -to $chain_outputs
# Drop their hold checks, as the chains do not shift in this mode
set_false_path -hold -from $chain_inputs -to $other_clocks
set_false_path -hold -from $other_clocks -to $chain_outputs

# Lane ports, against each lane clock at its pin
foreach lane {0 1 2 3} {
    set words [get_ports "rx_data$lane* rx_ctrl$lane*"]
    set_input_delay -clock rx_clk$lane -max 22.0 $words
    set_input_delay -clock rx_clk$lane -min 0.0 $words
}

# Ring port, against the ring clock at its pin
set commands [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay -clock ring_clk -max 18.0 $commands
set_input_delay -clock ring_clk -min 0.0 $commands
set_output_delay -clock ring_clk -max 18.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]
