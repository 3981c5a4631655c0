# Slew ECO on the routed rossland_esr
set corners {ss_100C_1v60}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/antennas.tcl
use_threads 1
load_stage antennas
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints func
set_wires
set reports $build/reports
file mkdir $reports

# Time with the parasitics extracted at ss with the kit's maximum RC rules
step "read parasitics"
read_spef $build/eco/antennas_ss_100C_1v60.spef
report_check_types -max_slew -violators > $reports/slew_eco_before.rpt

# Collect the signal nets with a pin over the slew limit. repair_design
# mends none of them: on run r18's routed database it found 17 nets over on
# these parasitics and changed no cell, since it sizes its buffers on
# estimated wires. In run r19 they were a tie net of a reset synchronizer,
# 58 diodes on a wire from a conb_1 at the die's edge, and long wires behind
# a weak gate, a long-wire buffer and a hold buffer.
set nets {}
set file [open $reports/slew_eco_before.rpt]
while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
}
close $file
puts "Slew ECO nets: [llength $nets]"
if {![llength $nets]} {
    save_stage eco
    return
}

proc is_diode {iterm} {
    return [string match *__diode_* [[[$iterm getInst] getMaster] getName]]
}

proc center {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

# Lock the placed cells, so that only the new cells move in legalizing
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" &&
        ![string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
    }
}
global_route -start_incremental

# Mend each net. The diodes of the global-route stage go, since the wire
# that they guarded is cut, and the late antenna rounds below put diodes
# back where the new wires need them. A tie net gets a tie cell beside each
# load. Any other net gets a buffer halfway from its driver to the middle of
# its loads, which halves the long wire, or beside its driver where the
# driver's own output is slower than half the limit: in run r20 a weak gate
# still read 0.807 ns at its output with the buffer halfway. The cells that go are destroyed
# only after legalizing: destroyed before it, in a first run, they left a
# database on which filler placement ran without end.
set doomed_cells {}
set doomed_nets {}
set tie_index 0
set buffer_index 0
set touched {}
foreach net $nets {
    set driver ""
    set loads {}
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[is_diode $iterm]} {
            lappend diodes [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        error "slew ECO: [$net getName] has no driver or no load"
    }
    $net setDoNotTouch 0
    lappend doomed_cells {*}$diodes
    set driver_master [[$driver getInst] getMaster]
    if {[string match *__conb_* [$driver_master getName]]} {
        foreach load $loads {
            set tie [odb::dbInst_create $block $driver_master eco_tie_$tie_index]
            set tie_net [odb::dbNet_create $block eco_tie_net_$tie_index]
            [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
            $load disconnect
            $load connect $tie_net
            lassign [center [list $load]] x y
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            lappend touched $tie_net
            incr tie_index
        }
        puts "Slew ECO: [$net getName], $tie_index tie cells so far, [llength $diodes] diodes removed"
        lappend doomed_cells [$driver getInst]
        lappend doomed_nets $net
        continue
    }
    lassign [center [list $driver]] driver_x driver_y
    lassign [center $loads] load_x load_y
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set driver_slew [get_property $driver_pin slew_max]
    set share [expr {$driver_slew > 0.375 ? 0.0 : 0.5}]
    set x [expr {($driver_x + $share * ($load_x - $driver_x)) / $units}]
    set y [expr {($driver_y + $share * ($load_y - $driver_y)) / $units}]
    set pins {}
    set load_cap 0.0
    foreach load $loads {
        set master [[$load getInst] getMaster]
        lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        set cap 0.0
        foreach lib_pin [get_lib_pins -quiet */[$master getName]/[[$load getMTerm] getName]] {
            set cap [expr {max($cap, [get_property $lib_pin capacitance])}]
        }
        set load_cap [expr {$load_cap + $cap}]
    }
    # Size the buffer beside a slow driver by its loads. A buf_16's input
    # (0.0133 pF) outweighs a gate input or two: in run r24 a buf_16 beside
    # an a222oi_1 that drove one nand2_4 input (0.0088 pF) a few um away
    # took its output from 0.79 to 0.996 ns. A buf_4 (0.0024 pF) goes there
    # when the loads' pins hold less than a buf_16's input and lie within
    # 50 um of the driver.
    set distance [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($units)}]
    set buffer_cell sky130_fd_sc_hd__buf_16
    if {$share == 0.0 && $load_cap < 0.0133 && $distance < 50.0} {
        set buffer_cell sky130_fd_sc_hd__buf_4
    }
    set name [$net getName]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
        -buffer_name eco_slew_buffer_$buffer_index -net_name eco_slew_$buffer_index
    lappend touched [$block findNet $name] [$block findNet eco_slew_$buffer_index]
    puts [format "Slew ECO: %s, driver at %.3f ns, loads %.4f pF at %.1f um, %s at (%.1f, %.1f), %d diodes removed" \
        $name $driver_slew $load_cap $distance [string map {sky130_fd_sc_hd__ {}} $buffer_cell] $x $y [llength $diodes]]
    incr buffer_index
}

# Legalize the new cells alone and route what changed
step "legalize"
legalize
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
foreach inst $doomed_cells {
    odb::dbInst_destroy $inst
}
foreach net $doomed_nets {
    odb::dbNet_destroy $net
}
check_placement -verbose
foreach net $touched {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion
global_connect

# Route, and where the router stops on a pin without an access point
# (DRT-1231), drop the wires of that pin's net and route again, six times
# at most, as the late antenna stage does
proc route_changed {name} {
    global reports block
    use_threads 8
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $reports/${name}_drc.rpt -droute_end_iter 64 -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {![llength $pins] || $attempt >= 6} {
            error "detailed route, attempt $attempt: $message"
        }
        foreach {- pin} $pins {
            set iterm [find_report_iterm $block $pin]
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "Route attempt $attempt stopped at $pin without an access point; wires of [$net getName] dropped"
        }
    }
    use_threads 1
}

step "route"
route_changed slew_eco

# Diodes where the new wires break an antenna rule, four rounds at most
step "antennas"
proc antenna_nets {} {
    global reports
    set count [check_antennas -report_file $reports/slew_eco_antennas.rpt]
    if {![string is integer -strict $count]} {
        error "check_antennas gave no count: $count"
    }
    return $count
}
set violations [antenna_nets]
puts "Antenna violations after the slew ECO: $violations"
set round 0
while {$violations > 0 && $round < 4} {
    incr round
    protect_routed_gates $reports/slew_eco_antennas.rpt slew_eco_$round
    route_changed slew_eco_antenna_$round
    set violations [antenna_nets]
    puts "Antenna violations after slew ECO round $round: $violations"
}

step "timing"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

save_stage eco
