# Hand-off views of rossland_esr
set view $::env(VIEW)
switch $view {
    timing {
        set corners [list $::env(CORNER)]
    }
    sdc {
        set corners {ss_100C_1v60 ff_n40C_1v95}
    }
}
source $::env(FLOW_DIR)/setup.tcl
load_stage final
set handoff $build/handoff
file mkdir $handoff
set ::clock_tree_built 1
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Microns of a database distance
proc um {distance} {
    global units
    return [expr {double($distance) / $units}]
}

switch $view {
    abstract {
        step "abstract"
        write_abstract_lef -bloat_occupied_layers $handoff/$design.lef.full

        # Drop the writer's met5 obstruction, which covers the whole block
        # and so the supply straps that the chip grid must join on met5
        set input [open $handoff/$design.lef.full]
        set text [read $input]
        close $input
        set start [string first "\n  OBS\n" $text]
        if {$start < 0} {
            error "the abstract has no obstructions"
        }
        set obstructions [regsub {    LAYER met5 ;\n( +RECT [^\n]*\n)+} [string range $text $start end] {}]
        set output [open $handoff/$design.lef w]
        puts -nonewline $output "[string range $text 0 [expr {$start - 1}]]$obstructions"
        close $output
        file delete $handoff/$design.lef.full
        puts "Wrote $handoff/$design.lef"

        step "netlist"
        write_verilog $handoff/$design.v
        puts "Wrote $handoff/$design.v"

        step "pin places"
        set width [um [[$block getDieArea] xMax]]
        set height [um [[$block getDieArea] yMax]]
        set groups {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            switch -regexp -matchvar found -- $name {
                {^rx_\D+(\d)} { set group "lane [lindex $found 1]" }
                {^rec_} { set group record }
                {^ring_} { set group ring }
                {^core_} { set group "core clock and reset" }
                default { set group test }
            }
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    set x0 [um [$box xMin]]
                    set y0 [um [$box yMin]]
                    set x1 [um [$box xMax]]
                    set y1 [um [$box yMax]]
                    if {$y1 >= $height} {
                        set edge north
                        set along [expr {($x0 + $x1) / 2}]
                    } elseif {$y0 <= 0} {
                        set edge south
                        set along [expr {($x0 + $x1) / 2}]
                    } elseif {$x1 >= $width} {
                        set edge east
                        set along [expr {($y0 + $y1) / 2}]
                    } elseif {$x0 <= 0} {
                        set edge west
                        set along [expr {($y0 + $y1) / 2}]
                    } else {
                        error "pin $name lies inside the block"
                    }
                    dict lappend groups $group [list $name $edge $layer $along \
                        [format "%.2f x %.2f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]]
                }
            }
        }

        # Write one line for each group, edge and layer, with its span along the edge
        set output [open $handoff/${design}_pins.txt w]
        puts $output "Pins of $build/final.odb, die [format %.2f $width] x [format %.2f $height] um"
        puts $output "Spans run west to east on the north and south edges, south to north on the east and west edges."
        puts $output ""
        puts $output [format "%-22s %5s %-6s %-6s %9s %9s %10s  %-13s %s" \
            group pins edge layer from to pitch size "first and last pin"]
        foreach group [lsort [dict keys $groups]] {
            set pins [dict get $groups $group]
            set parts {}
            foreach pin $pins {
                dict lappend parts [lrange $pin 1 2] $pin
            }
            dict for {place members} $parts {
                set members [lsort -real -index 3 $members]
                set positions [lmap member $members { lindex $member 3 }]
                set pitch {}
                foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
                    lappend pitch [expr {$b - $a}]
                }
                set pitch [expr {[llength $pitch] ? [format %.2f [tcl::mathfunc::min {*}$pitch]] : "-"}]
                puts $output [format "%-22s %5d %-6s %-6s %9.2f %9.2f %10s  %-13s %s %s" $group [llength $members] \
                    {*}$place [lindex $positions 0] [lindex $positions end] $pitch [lindex $members 0 4] \
                    [lindex $members 0 0] [lindex $members end 0]]
            }
        }

        # Write the met5 straps of each supply, which are its pins
        puts $output ""
        puts $output [format "%-5s %-6s %7s %7s %9s %9s %9s %9s" net layer straps width first last pitch length]
        foreach net {VPWR VGND} {
            set centres {}
            set widths {}
            set lengths {}
            foreach swire [[$block findNet $net] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
                        continue
                    }
                    lappend centres [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
                    lappend widths [expr {[um [$box yMax]] - [um [$box yMin]]}]
                    lappend lengths [expr {[um [$box xMax]] - [um [$box xMin]]}]
                }
            }
            set centres [lsort -real -unique $centres]
            set steps {}
            foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
                lappend steps [format %.2f [expr {$b - $a}]]
            }
            puts $output [format "%-5s %-6s %7d %7.2f %9.2f %9.2f %9s %9.2f" $net met5 [llength $centres] \
                [tcl::mathfunc::min {*}$widths] [lindex $centres 0] [lindex $centres end] \
                [join [lsort -unique $steps] /] [tcl::mathfunc::min {*}$lengths]]
        }
        close $output
        puts "Wrote $handoff/${design}_pins.txt"
    }
    timing {
        # Time one corner alone in this session, since with two loaded the
        # fast view takes the slow corner's clock to output. The model's
        # arcs start at the pins, without the constraints' driving cells.
        set corner $::env(CORNER)
        step "parasitics at $corner"

        # Extract as sign-off does, with the rules of the corner's RC extreme
        # and the kit's cut resistances, which the technology LEF leaves out
        dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        set extreme [expr {[string match ss_* $corner] ? "max" : "min"}]
        set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extreme.calibre
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $handoff/${design}_$corner.spef
        puts "Wrote $handoff/${design}_$corner.spef"

        # Read the parasitics back, since extraction leaves the timer without them
        read_spef $handoff/${design}_$corner.spef

        step "timing model at $corner"
        set ::timing_model 1
        read_constraints func
        write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
        puts "Wrote $handoff/${design}_$corner.lib"
    }
    sdc {
        set mode $::env(MODE)
        step "parasitics of both corners"
        foreach corner $corners {
            read_spef -corner $corner $handoff/${design}_$corner.spef
        }

        # The port budgets pick their reference register with both corners
        # loaded, so it lies near the mean arrival at each
        step "constraints of $mode"
        read_constraints $mode
        write_sdc $handoff/${design}_$mode.sdc
        puts "Wrote $handoff/${design}_$mode.sdc"

        # Measure each tree as the port budgets see it, from the pin behind
        # the SDC's driving cell to the register arrivals midway between
        # early and late
        step "clock insertion in $mode"
        set output [open $handoff/${design}_${mode}_clocks.txt w]
        puts $output "Clock insertion of $build/final.odb in $mode, with the SDC and the SPEF of each corner"
        puts $output "Rising edges in ns, from the clock pin driven by the SDC's sky130_fd_sc_hd__buf_4 to the register"
        puts $output "clock pins, SRAMs and clock gates left out. Budgets against the mean arrival count from the mean."
        puts $output ""
        puts $output [format "%-9s %-13s %9s %9s %9s %9s %7s" clock corner registers earliest mean latest spread]
        # Take the arrivals from the budget helper that the constraints
        # source, so that the mean is the one the budgets count from
        set sinks [::clock_arrival::latencies [::clock_arrival::macros]]
        foreach clock [get_clocks *] {
            set name [get_name $clock]
            if {![dict exists $sinks $name]} {
                error "clock $name reaches no register"
            }
            foreach corner $corners {
                set times {}
                dict for {pin arrivals} [dict get $sinks $name] {
                    if {[dict exists $arrivals $corner]} {
                        lappend times [expr {[dict get $arrivals $corner] * 1e9}]
                    }
                }
                set earliest [tcl::mathfunc::min {*}$times]
                set latest [tcl::mathfunc::max {*}$times]
                set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                puts $output [format "%-9s %-13s %9d %9.3f %9.3f %9.3f %7.3f" $name $corner [llength $times] \
                    $earliest $mean $latest [expr {$latest - $earliest}]]
            }
        }
        close $output
        puts "Wrote $handoff/${design}_${mode}_clocks.txt"
    }
    default {
        error "unknown view $view"
    }
}
