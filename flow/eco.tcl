# Timing ECO round on the routed rossland_esr, in one mode: func repairs
# slew, setup and hold on the routed database, scan_shift slew and hold on
# the result, and a last round slew and capacitance alone
set corners {ss_100C_1v60 ff_n40C_1v95}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/antennas.tcl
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
# Release the scan enable tree, held from repair since the scan stage, for
# this repair alone, as the global-route stage does, and hold it again after
set held_objects {}
foreach object [concat [$block getNets] [$block getInsts]] {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held_objects $object
    }
}
repair_design
foreach object $held_objects {
    $object setDoNotTouch 1
}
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
# The decoupling cells, which have no pin but the rails, stay free, so that
# the legalizer can shift them to make room near the new cells.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED" &&
              ![string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} {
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

# Drop the wires of every signal net and route the whole block again on the
# global routes, which the incremental global route has brought up to date
# for the nets that changed. In run r15, and again on r15's database with
# only the changed nets' wires dropped, the router left 9,881 and then
# 5,419 violations that further iterations did not remove, most of them
# shorts on met1 and met2 in the north strip round nets with up to 44
# diodes; the route stage, which routes every net at once, ends with none.
step "reroute"
set nets {}
if {$changed} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
}
puts "ECO nets rerouted: [dict size $nets]"
global_route -end_incremental
global_connect
if {[dict size $nets]} {
    # The router can stop on a pin without an access point (DRT-1231). Drop
    # the wires of the nets that it names, if any are left, and route again,
    # six times at most.
    use_threads 8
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
            set net [$iterm getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "Route attempt $attempt stopped at $pin without an access point; wires of [$net getName] dropped"
        }
    }
    use_threads 1
    # Protect the gates of the rerouted nets, in three rounds at most
    set count [check_antennas -report_file $reports/eco_${mode}_antennas.rpt]
    puts "Antenna violations after the ECO: $count"
    for {set round 1} {$count > 0 && $round <= 3} {incr round} {
        protect_routed_gates $reports/eco_${mode}_antennas.rpt eco_${mode}_$round
        use_threads 8
        detailed_route -output_drc $reports/eco_${mode}_antenna_${round}_drc.rpt -droute_end_iter 64 -verbose 1
        use_threads 1
        set count [check_antennas -report_file $reports/eco_${mode}_antennas.rpt]
        puts "Antenna violations after ECO repair $round: $count"
    }
}

save_stage $::env(ECO_TO)
