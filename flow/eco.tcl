# Timing ECO round on the routed rossland_esr, in one mode: func repairs
# slew, setup and hold on the routed database, scan_shift slew and hold on
# the result, and a last round slew and capacitance alone
set corners {ss_100C_1v60 ff_n40C_1v95}
source $::env(FLOW_DIR)/setup.tcl
use_threads 1
set mode $::env(ECO_MODE)
load_stage $::env(ECO_FROM)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints [expr {$mode eq "electrical" ? "func" : $mode}]
set_wires
set reports $build/reports
file mkdir $reports

# Time with the parasitics extracted from the routed layout
step "read parasitics"
foreach corner $corners {
    read_spef -corner $corner $build/eco/$::env(ECO_FROM)_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators > $reports/eco_${mode}_electrical_before.rpt

# Note each cell's master and place before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

step "repair"
global_route -start_incremental

# Repair slew and capacitance with the case analysis on the scan enable and
# test mode lifted, which would otherwise leave their nets out; set it again
# after
if {$mode eq "scan_shift"} {
    set held {test_mode 1}
} else {
    set held {test_mode 0 scan_en 0}
}
foreach {port value} $held {
    unset_case_analysis [get_ports $port]
}
repair_design
foreach {port value} $held {
    set_case_analysis $value [get_ports $port]
}
if {$mode eq "func"} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
if {$mode ne "electrical"} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

# Legalize the new and resized cells alone, the others locked where they
# are, so that no routed pin of theirs loses its access (DRT-1231 stopped the
# router when legalizing moved neighbours). The conb_1 padding is left out,
# since the legalizer does not keep it against locked cells: a new cell
# beside a tie cell is then left to the rule deck.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "ECO cells changed or added: $changed"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Drop the wires of every net whose pins changed or moved, and route them
step "reroute"
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
# Drop the wires of every cell on those nets as well: the router finds
# no way into a pin that wires routed before hem in (DRT-1231)
set cells {}
dict for {name net} $nets {
    foreach iterm [$net getITerms] {
        dict set cells [[$iterm getInst] getName] [$iterm getInst]
    }
}
dict for {name inst} $cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO nets rerouted: [dict size $nets]"
global_route -end_incremental
global_connect
if {[dict size $nets]} {
    # The router can stop on a pin without an access point (DRT-1231), where
    # the wires already routed round a pin of a rerouted net leave it no
    # way in. Drop the wires of every cell on that net too, so that its
    # other pins get room as well, and route again, six times at most.
    use_threads 8
    set dropped {}
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $reports/eco_${mode}_drc.rpt -droute_end_iter 64 -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {![llength $pins] || $attempt >= 6} {
            error "detailed route, attempt $attempt: $message"
        }
        foreach {- pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} {
                set iterm [$block findITerm [string map {\\ {}} $pin]]
            }
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "detailed route: $pin is no connected pin"
            }
            set cells 0
            foreach member [[$iterm getNet] getITerms] {
                set inst [$member getInst]
                if {[$inst getName] in $dropped} {
                    continue
                }
                foreach other [$inst getITerms] {
                    set net [$other getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                    }
                }
                lappend dropped [$inst getName]
                incr cells
            }
            puts "Route attempt $attempt stopped at $pin without an access point; wires of $cells cells on its net dropped"
        }
    }
    use_threads 1
    # Protect the gates of the rerouted nets, in two rounds at most
    set count [check_antennas -report_file $reports/eco_${mode}_antennas.rpt]
    puts "Antenna violations after the ECO: $count"
    for {set round 1} {$count > 0 && $round <= 2} {incr round} {
        protect_gates
        global_connect
        use_threads 8
        detailed_route -output_drc $reports/eco_${mode}_antenna_${round}_drc.rpt -droute_end_iter 64 -verbose 1
        use_threads 1
        set count [check_antennas -report_file $reports/eco_${mode}_antennas.rpt]
        puts "Antenna violations after ECO repair $round: $count"
    }
}

save_stage $::env(ECO_TO)
