# Scan shift exceptions and shift hold checks
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set output $::env(CHECK_OUTPUT)

# Read the cells, the SRAM and the design
suppress_message STA 1212
read_liberty $cell_lib
read_liberty $sram_lib
if {[info exists ::env(CHECK_DATABASE)]} {
    puts "== read $::env(CHECK_DATABASE)"
    read_db $::env(CHECK_DATABASE)
} else {
    set platform $::env(FLOW_HOME)/platforms/sky130hd
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
    puts "== read $::env(CHECK_NETLIST)"
    read_verilog $::env(CHECK_NETLIST)
    link_design rossland_esr
}

# Read the mode's constraints and count the names that match nothing
puts "== read $::env(CHECK_CONSTRAINTS)"
sta::redirect_string_begin
set failed [catch {read_sdc $::env(CHECK_CONSTRAINTS)} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
    error "reading the constraints failed: $result"
}
set unmatched [regexp -all -inline -line {^.*STA-\d+.*not found.*$} $messages]
puts "== names not found: [llength $unmatched]"

# Write the exceptions as the timer holds them
write_sdc -no_timestamp $output/scan_shift.sdc
puts "== wrote $output/scan_shift.sdc"

# Find the worst hold path into every scan data input. Its margin is the
# required time less the capture edge and its clock delay, which a
# multicycle path moves by whole periods.
set scan_data [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == SCD"]
set ends [find_timing_paths -to $scan_data -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
set file [open $output/shift_hold.txt w]
puts $file "unmatched [llength $unmatched]"
puts $file "scan_data [llength $scan_data]"
foreach end $ends {
    set start [[[$end path] start_path] pin]
    if {[$end is_path_delay]} {
        set kind min_delay
    } elseif {[$end is_check]} {
        set kind check
    } else {
        set kind other
    }
    set edge [$end target_clk_edge]
    set capture [expr {$edge eq "NULL" ? 0.0 : [$edge time] + [$end target_clk_delay]}]
    set margin [expr {([$end data_required_time] - $capture) * 1e9}]
    puts $file [format "hold %s %s %s %.3f" [get_full_name [$end pin]] [get_full_name $start] $kind $margin]
}
close $file
puts "== hold paths found: [llength $ends] of [llength $scan_data] scan data inputs"
