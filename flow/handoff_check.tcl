# Read-back of the hand-off views
set view $::env(CHECK_VIEW)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
puts "== $view: start"

# Run a command and return what it reported, so that a warning can fail the view
proc quietly {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} result]
    set messages [sta::redirect_string_end]
    if {$failed} {
        puts "FAIL $result"
        puts "DONE"
        exit 1
    }
    return $messages
}

# Report each warning of a tool message text as a failure
proc fail_on_warnings {messages what} {
    set count 0
    foreach line [split $messages \n] {
        if {[regexp -nocase {warning|error} $line]} {
            if {[incr count] <= 5} {
                puts "FAIL $what: [string trim $line]"
            }
        }
    }
    if {$count > 5} {
        puts "FAIL $what: [expr {$count - 5}] more warnings"
    }
    return $count
}

# Read the cells of a corner, the SRAM and the hand-off netlist into
# OpenSTA, and return what reading and linking reported
proc read_netlist {corner} {
    global cell_libs sram_lib
    read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
    read_liberty $sram_lib
    sta::redirect_string_begin
    set failed [catch {
        read_verilog $::env(CHECK_NETLIST)
        link_design rossland_esr
    } linked]
    set messages [sta::redirect_string_end]
    if {$failed || !$linked} {
        puts "FAIL the netlist does not link: [string range $linked 0 200]"
        puts "DONE"
        exit 1
    }
    return $messages
}

# Count the instances of the top level
proc instance_count {} {
    set count 0
    set children [[sta::top_instance] child_iterator]
    while {[$children has_next]} {
        $children next
        incr count
    }
    $children finish
    return $count
}

# Print the timing of one port as the sessions of both sides see it: the
# margin of a setup or hold arc from the pin, and the clock-to-output delay
proc port_timing {port direction} {
    set object [get_ports $port]
    foreach side {max min} {
        if {$direction eq "input"} {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            set ends [find_timing_paths -from $object -path_delay $side -group_path_count 1]
        } else {
            set check [expr {$side eq "max" ? "clock_to_output_latest" : "clock_to_output_earliest"}]
            set ends [find_timing_paths -to $object -path_delay $side -group_path_count 1]
        }
        if {![llength $ends]} {
            puts "VALUE $port $check - none"
            continue
        }
        set end [lindex $ends 0]
        if {$direction eq "input"} {
            set start [get_property [lindex [get_property $end points] 0] arrival]
            set data [expr {[$end data_arrival_time] * 1e9 - $start}]
            set latency [expr {[$end target_clk_delay] * 1e9}]
            set margin [expr {[$end margin] * 1e9}]
            set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
        } else {
            # Every clock rises at 0, so the output's arrival is its delay from the clock pin
            set value [expr {[$end data_arrival_time] * 1e9}]
        }
        puts [format "VALUE %s %s %s %.4f" $port $check [get_name [$end target_clk]] $value]
    }
}

# A box as its layer and corners
proc shape {box} {
    return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

switch $view {
    database {
        set corners ss_100C_1v60
        source $::env(FLOW_DIR)/setup.tcl
        read_db $::env(CHECK_DATABASE)
        puts "INSTANCES [llength [[ord::get_db_block] getInsts]]"
    }
    abstract {
        source $::env(FLOW_DIR)/setup.tcl
        read_db $::env(CHECK_DATABASE)
        set block [ord::get_db_block]
        set messages [quietly {read_lef $::env(CHECK_LEF)}]
        fail_on_warnings $messages "reading the LEF"
        set master [[ord::get_db] findMaster rossland_esr]
        if {$master eq "NULL"} {
            puts "FAIL the LEF has no macro rossland_esr"
            puts "DONE"
            exit 1
        }

        # Compare the outline
        set die [$block getDieArea]
        if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
            puts "FAIL the macro is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy]"
        }

        # Compare every signal pin's layer and rectangles with the database
        set signals 0
        set names {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            lappend names $name
            set mterm [$master findMTerm $name]
            if {$mterm eq "NULL"} {
                puts "FAIL pin $name is not in the LEF"
                continue
            }
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            set expected {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend expected [shape $box]
                }
            }
            set found {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend found [shape $box]
                }
            }
            if {[lsort $expected] ne [lsort $found]} {
                puts "FAIL pin $name: the LEF has {$found}, the database {$expected}"
                continue
            }
            incr signals
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getName] ni $names} {
                puts "FAIL the LEF has pin [$mterm getName], which the database lacks"
            }
        }
        puts "COUNT signal_pins $signals"

        # Hold the supply pins to the met5 straps
        foreach {net use} {VPWR POWER VGND GROUND} {
            set mterm [$master findMTerm $net]
            if {$mterm eq "NULL"} {
                puts "FAIL supply pin $net is not in the LEF"
                continue
            }
            if {[$mterm getSigType] ne $use} {
                puts "FAIL supply pin $net is [$mterm getSigType], not $use"
            }
            set shapes 0
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ne "met5"} {
                        puts "FAIL supply pin $net has a shape on $layer"
                    }
                    incr shapes
                }
            }
            set straps 0
            foreach swire [[$block findNet $net] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
                        incr straps
                    }
                }
            }
            if {$shapes != $straps} {
                puts "FAIL supply pin $net has $shapes shapes on met5, the database $straps straps"
            }
            puts "COUNT ${net}_straps $shapes"
        }

        # Obstruct met1 to met4 over the whole block, and leave met5 open
        set obstructed {}
        foreach box [$master getObstructions] {
            set layer [[$box getTechLayer] getName]
            if {$layer eq "met5"} {
                puts "FAIL the LEF obstructs met5, where the supply pins are"
            }
            if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
                lappend obstructed $layer
            }
        }
        foreach layer {met1 met2 met3 met4} {
            if {$layer ni $obstructed} {
                puts "FAIL the LEF does not obstruct $layer over the whole block"
            }
        }
        puts "COUNT obstructed_layers [llength [lsort -unique $obstructed]]"
    }
    netlist {
        set messages [read_netlist ss_100C_1v60]

        # Only the kit's physical cells, which have no Liberty view, may stay black boxes
        set boxes 0
        foreach line [split $messages \n] {
            if {[regexp {module (\S+) not found} $line -> module]} {
                if {![regexp {^sky130_fd_sc_hd__(fill_\d+|tapvpwrvgnd_1)$} $module]} {
                    puts "FAIL [string trim $line]"
                }
                incr boxes
            } elseif {[regexp -nocase {warning|error} $line]} {
                puts "FAIL [string trim $line]"
            }
        }
        puts "COUNT black_box_modules $boxes"
        puts "INSTANCES [instance_count]"
    }
    parasitics {
        read_netlist $::env(CHECK_CORNER)
        set messages [quietly {read_spef $::env(CHECK_SPEF)}]
        fail_on_warnings $messages "reading the SPEF"

        # Pass a driver without parasitics only where it has nothing to time:
        # a tie cell, or an output that drives no pin
        set report [quietly {report_parasitic_annotation -report_unannotated}]
        set unannotated 0
        set allowed 0
        set partial -1
        foreach line [split $report \n] {
            set line [string trim $line]
            if {$line eq ""} {
                continue
            }
            if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
                set unannotated $count
            } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
                set partial $count
            } else {
                set pin [get_pins -quiet $line]
                if {![llength $pin]} {
                    puts "FAIL unannotated driver $line is not a pin of the netlist"
                    continue
                }
                set cell [get_property [get_cells -of_objects $pin] ref_name]
                set net [get_nets -quiet -of_objects $pin]
                set loads 0
                if {[llength $net]} {
                    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                }
                if {[string match sky130_fd_sc_hd__conb_* $cell] || $loads == 0} {
                    incr allowed
                } else {
                    puts "FAIL $line ($cell) drives $loads pins and has no parasitics"
                }
            }
        }
        if {$partial != 0} {
            puts "FAIL $partial drivers are partly annotated"
        }
        if {$allowed != $unannotated} {
            puts "FAIL $unannotated drivers have no parasitics, of which $allowed are ties or unloaded"
        }
        puts "COUNT unannotated_drivers $unannotated"
        puts "COUNT unannotated_ties_or_unloaded $allowed"
    }
    constraints {
        read_netlist ss_100C_1v60
        set messages [quietly {read_sdc $::env(CHECK_SDC)}]
        fail_on_warnings $messages "reading the SDC"
        puts "CLOCKS [lsort [lmap clock [all_clocks] { get_name $clock }]]"
    }
    flat {
        set corners [list $::env(CHECK_CORNER)]
        source $::env(FLOW_DIR)/setup.tcl
        read_db $::env(CHECK_DATABASE)
        set messages [quietly {read_spef $::env(CHECK_SPEF)}]
        fail_on_warnings $messages "reading the SPEF"

        # Time the block as its model was written, from the func constraints
        # without driving cells and without derates, which the model leaves out
        set ::clock_tree_built 1
        set ::timing_model 1
        read_constraints func
        unset_timing_derate
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set report [quietly [list report_clock_latency -clock $name -digits 4]]
            if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency} $report -> early late]} {
                puts "FAIL no latency of $name"
                continue
            }
            puts "VALUE $name clock_tree_earliest $name $early"
            puts "VALUE $name clock_tree_latest $name $late"
        }
        foreach {port direction} $::env(CHECK_PORTS) {
            port_timing $port $direction
        }
    }
    model {
        set messages [quietly {read_liberty $::env(CHECK_LIBERTY)}]
        fail_on_warnings $messages "reading the Liberty"
        quietly {read_verilog $::env(CHECK_WRAPPER)}
        if {![link_design rossland_esr_top]} {
            puts "FAIL the model does not link"
        }

        # Clock the model's clock pins. Propagate the clocks, since with ideal
        # ones OpenSTA takes the model's clock tree arcs off its clock-to-output arcs.
        set clocks [lsort -unique [lmap {port direction clock} $::env(CHECK_PORTS) { set clock }]]
        foreach clock $clocks {
            create_clock -name $clock -period 100 [get_ports $clock]
        }
        set_propagated_clock [all_clocks]
        set_case_analysis 0 [get_ports {test_mode scan_en}]
        set_load 0.020 [all_outputs]

        # Constrain each port against the clock that the flat block times it with
        foreach {port direction clock} $::env(CHECK_PORTS) {
            if {$direction eq "input"} {
                set_input_delay 0 -clock $clock [get_ports $port]
            } else {
                set_output_delay 0 -clock $clock [get_ports $port]
            }
        }
        foreach {port direction clock} $::env(CHECK_PORTS) {
            port_timing $port $direction
        }
    }
    default {
        puts "FAIL unknown view $view"
    }
}
puts "DONE"
