# Late ECO on the routed rossland_esr: long test-clock feeds and setup misses
set corners {ss_100C_1v60}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/antennas.tcl
use_threads 1
load_stage eco
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints func
set_wires
set reports $build/reports
file mkdir $reports

# Time with the parasitics extracted at ss with the kit's maximum RC rules
step "read parasitics"
read_spef $build/eco/eco_ss_100C_1v60.spef
# Read the constraints again, so that the port budgets take the mean clock
# arrival on these parasitics, as sign-off's do. Read before them, the
# record port's budget in run r25 showed +0.018 ns where sign-off read
# -0.039 ns.
read_constraints func
report_worst_slack -max
report_tns

# Note each cell's master before the repair, and lock the placed cells, so
# that only the new and resized cells move in legalizing
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Repeat each lane clock mux's test feed halfway when it spans more than
# CLOCK_FEED_SPAN. The feeds come from the channel at mid-die and reach the
# north strip on one wire: in run r25 the feeds of lanes 0 and 1 ran about
# 1.3 mm and read 1.205 and 0.909 ns of slew at the mux at ss. The diodes
# on a feed go, since the wire that they guarded is cut.
step "test clock feeds"
proc find_inst {block name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "late ECO: no instance $name"
}
set touched {}
set repeated 0
for {set lane 0} {$lane < 4} {incr lane} {
    set mux [find_inst $block "g_lane\[$lane\].u_rx_clk_mux/u_mux"]
    set net [[$mux findITerm A1] getNet]
    set driver ""
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
            lappend diodes [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "late ECO: the test feed of lane $lane has no driver"
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [$mux getLocation] mux_x mux_y
    set span [expr {(abs($mux_x - $driver_x) + abs($mux_y - $driver_y)) / double($units)}]
    if {$span <= $::env(CLOCK_FEED_SPAN)} {
        puts [format "Test feed of lane %d: %.0f um, kept" $lane $span]
        continue
    }
    $net setDoNotTouch 0
    foreach diode $diodes {
        odb::dbInst_destroy $diode
    }
    set x [expr {($driver_x + $mux_x) / 2.0 / $units}]
    set y [expr {($driver_y + $mux_y) / 2.0 / $units}]
    set name [$net getName]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins [$mux getName]/A1] \
        -location [list $x $y] -buffer_name eco_feed_buffer_$lane -net_name eco_feed_$lane
    lappend touched [$block findNet $name] [$block findNet eco_feed_$lane]
    puts [format "Test feed of lane %d: %.0f um, clkbuf_16 at (%.1f, %.1f), %d diodes removed" \
        $lane $span $x $y [llength $diodes]]
    incr repeated
}

# Rebuild every output port's buffer chain that detours. The global placer
# takes the port buffers as free cells and spreads them where room is left:
# in run r25 rec_data[55]'s port buffer stood at the north edge, 1.6 mm from
# both its pin and its record mux, and the wire buffers of the repair
# followed it there and back, 4.2 mm of wire and 4 ns at ss. A chain is the
# run of single-load buffers that ends at the port; where it runs more than
# PORT_DETOUR beyond the straight distance from the logic that drives it to
# the pin, its buffers go: a buffer stands beside the driving cell, the port
# buffer beside the pin, and repeaters on the straight line between them, so
# that no wire spans more than REPAIR_MAX_WIRE. The buffer beside the driver
# keeps the new wire off the driver's other loads: without it, a scan_out
# chain's first repeater 640 um from its lane register read 1.14 ns of slew
# at ss.
step "port buffer chains"
proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] &&
            ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc drop_diodes {net} {
    set dropped 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match *__diode_* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr dropped
        }
    }
    return $dropped
}
set db [ord::get_db]
set port_master [$db findMaster sky130_fd_sc_hd__buf_4]
set repeater_master [$db findMaster sky130_fd_sc_hd__buf_8]
set core_box [$block getCoreArea]
set rebuilt 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set port_net [$bterm getNet]
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    # Walk back from the pin through the chain
    set chain {}
    set length 0
    lassign [list $pin_x $pin_y] last_x last_y
    set net $port_net
    set source_net ""
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "late ECO: [$net getName] on the way to port [$bterm getName] has no driver"
        }
        set inst [$driver getInst]
        lassign [inst_center $inst] x y
        set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
        lassign [list $x $y] last_x last_y
        if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
            set source_net $net
            break
        }
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
        if {[llength [signal_loads $net]] != 1 || [llength [$net getBTerms]] > 0} {
            set source_net $net
            set driver [net_driver $net]
            if {$driver eq ""} {
                error "late ECO: [$net getName] on the way to port [$bterm getName] has no driver"
            }
            lassign [inst_center [$driver getInst]] x y
            set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
            break
        }
    }
    set direct [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set detour [expr {($length - $direct) / double($units)}]
    if {![llength $chain] || $detour <= $::env(PORT_DETOUR)} {
        continue
    }
    # Take the chain out, with the diodes of its nets and of the source net
    set diodes [drop_diodes $source_net]
    foreach inst $chain {
        set out_net [[$inst findITerm X] getNet]
        incr diodes [drop_diodes $out_net]
        odb::dbInst_destroy $inst
        if {$out_net ne $port_net} {
            odb::dbNet_destroy $out_net
        }
    }
    # The port buffer beside the pin, inside the core, and repeaters between
    set inside_x [expr {min(max($pin_x, [$core_box xMin] + 5 * $units), [$core_box xMax] - 5 * $units)}]
    set inside_y [expr {min(max($pin_y, [$core_box yMin] + 5 * $units), [$core_box yMax] - 5 * $units)}]
    set segments [expr {max(1, int(ceil($direct / double($units) / $::env(REPAIR_MAX_WIRE))))}]
    set port_name [$bterm getName]
    set index $rebuilt
    set net $source_net
    for {set k 0} {$k <= $segments} {incr k} {
        set last [expr {$k == $segments}]
        set fraction [expr {double($k) / $segments}]
        set bx [expr {round($x + ($inside_x - $x) * $fraction)}]
        set by [expr {round($y + ($inside_y - $y) * $fraction)}]
        set buffer [odb::dbInst_create $block [expr {$last ? $port_master : $repeater_master}] eco_port_${index}_$k]
        $buffer setLocation $bx $by
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        if {$last} {
            set net $port_net
        } else {
            set net [odb::dbNet_create $block eco_port_net_${index}_$k]
        }
        [$buffer findITerm X] connect $net
    }
    lappend touched $source_net $port_net
    puts [format "Port %s: %d chain buffers, %.0f um of chain against %.0f um straight, %d diodes removed, %d new buffers" \
        $port_name [llength $chain] [expr {$length / double($units)}] [expr {$direct / double($units)}] $diodes [expr {$segments + 1}]]
    incr rebuilt
}
puts "Port chains rebuilt: $rebuilt"

# Repair what still misses setup, ports included
step "repair setup"
repair_timing -setup -setup_margin 0.02

# Legalize the new and resized cells alone
step "legalize"
set changed {}
set placed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED" &&
              ![string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
    }
}
puts "Late ECO cells changed or added: [llength $changed], test feeds repeated: $repeated"
legalize
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the nets of the changed cells again
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched $net
        }
    }
}
foreach net [lsort -unique $touched] {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion
global_connect

step "route"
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
route_changed late_eco

# Diodes where the new wires break an antenna rule, four rounds at most
step "antennas"
proc antenna_nets {} {
    global reports
    set count [check_antennas -report_file $reports/late_eco_antennas.rpt]
    if {![string is integer -strict $count]} {
        error "check_antennas gave no count: $count"
    }
    return $count
}
set violations [antenna_nets]
puts "Antenna violations after the late ECO: $violations"
set round 0
while {$violations > 0 && $round < 4} {
    incr round
    protect_routed_gates $reports/late_eco_antennas.rpt late_eco_$round
    route_changed late_eco_antenna_$round
    set violations [antenna_nets]
    puts "Antenna violations after late ECO round $round: $violations"
}

step "timing"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

save_stage late_eco
