# Detailed routing of rossland_esr
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/antennas.tcl
use_threads 1
load_stage route_hold
set ::clock_tree_built 1
read_constraints func
set_wires
set reports $build/reports
file mkdir $reports

# Rename each net that shares its name with a cell, as the clock nets do,
# since neither a Verilog netlist nor a SPEF file can hold both
step "net names"
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "Nets renamed: $renamed"

# Place decoupling cells where the static drop is highest, before the
# wires, since a cell added after routing can break spacing to them. The
# capacitance of each cell is its gate area at 8.4 fF/um2.
step "decoupling cells"
set_pdnsim_net_voltage -net VPWR -voltage 1.6
set_pdnsim_net_voltage -net VGND -voltage 0.0
analyze_power_grid -net VPWR
insert_decap -target_cap $::env(DECAP_TARGET) -cells {
    sky130_fd_sc_hd__decap_12 56.4
    sky130_fd_sc_hd__decap_8 34.5
    sky130_fd_sc_hd__decap_6 23.5
    sky130_fd_sc_hd__decap_4 12.5
    sky130_fd_sc_hd__decap_3 7.0
}
global_connect

# Route, then put diodes beside the gates that still break an antenna rule
# and route again, four times at most; the ECO stage repairs what its own
# routing adds
step "detailed route"
proc route {name} {
    global reports
    use_threads 8
    detailed_route -output_drc $reports/${name}_drc.rpt -droute_end_iter 64 -verbose 1
    use_threads 1
}
route route

# Count the nets that break an antenna rule
proc antenna_nets {} {
    global reports
    set count [check_antennas -report_file $reports/antennas.rpt]
    if {![string is integer -strict $count]} {
        error "check_antennas gave no count: $count"
    }
    return $count
}

step "antennas"
set violations [antenna_nets]
puts "Antenna violations after routing: $violations"
set round 0
while {$violations > 0 && $round < 4} {
    incr round
    protect_routed_gates $reports/antennas.rpt $round
    route route_antenna_$round
    set violations [antenna_nets]
    puts "Antenna violations after repair $round: $violations"
}

save_stage routed
