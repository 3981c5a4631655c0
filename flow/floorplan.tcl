# Floorplan of rossland_esr
source $::env(FLOW_DIR)/setup.tcl
use_threads 1

# Read the netlist
step "read netlist"
read_verilog $build/synth.v
link_design $design
set_dont_use {*/*probe* */*lpflow*}
read_constraints func

# Swap every flop for a scan flop
step "scan flops"
source $::env(FLOW_DIR)/scan.tcl

# Measure the cells and the SRAMs
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Cells %.0f um2, %d SRAMs %.0f um2" $cell_area [llength $macros] $macro_area]

# Take the outline fixed at RTL freeze, which was sized for 46% at the start,
# and put the core inside it on the site grid
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
set row_height 2.72
set site_width 0.46
set left [expr {ceil($margin / $site_width) * $site_width}]
set bottom [expr {ceil($margin / $row_height) * $row_height}]
set width [expr {floor(($die_width - 2 * $left) / $site_width + 1e-6) * $site_width}]
set height [expr {floor(($die_height - 2 * $bottom) / $row_height + 1e-6) * $row_height}]
puts [format "Core %.2f x %.2f um at (%.2f, %.2f), die %.2f x %.2f um, aspect %.3f" \
    $width $height $left $bottom $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "Utilization at the start %.1f%%" \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
source $platform/make_tracks.tcl

# Place the SRAMs and the pins
source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl

# Cut rows around the SRAMs and place taps
step "taps"
set halo $::env(MACRO_HALO)
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo

# Split the tie cells and buffer the ports
step "ties and port buffers"
set_wires
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# buffer_ports leaves out inputs under case analysis
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net test_mode -buffer_name input_test_mode

# Hold every unit to its region of the plan
source $::env(FLOW_DIR)/regions.tcl

save_stage floorplan
