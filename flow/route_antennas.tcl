# Further antenna rounds on the routed rossland_esr
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/antennas.tcl
use_threads 1
load_stage routed
set ::clock_tree_built 1
read_constraints func
set_wires
set reports $build/reports
file mkdir $reports

# The routed stage stops after four rounds of diodes. In run r18 they took
# the nets over the rule from 110 to 16, 5, 3 and 2: a reset pin whose met1
# piece reads 424 against 400, with no diode joined below met2, and a
# register input at 5,938 against 5,582 on met3 after ten diodes. Each pin
# that still breaks the rule starts here at two diodes and gets one more in
# each round that names it again, four rounds at most.
proc routed_antenna_nets {} {
    global reports
    set count [check_antennas -report_file $reports/late_antennas.rpt]
    if {![string is integer -strict $count]} {
        error "check_antennas gave no count: $count"
    }
    return $count
}

# Route, and where the router stops on a pin without an access point
# (DRT-1231), drop the wires of that pin's net and route again, six times
# at most. A session that reads the routed database computes pin access
# again, and in run r18 it found none for
# g_zone[6].u_slice/count[18]$_DFFE_PN0P_/RESET_B, as the ECO probe on run
# r15's database had.
proc route_again {name} {
    global reports
    set block [ord::get_db_block]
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
}

step "antennas"
set violations [routed_antenna_nets]
puts "Antenna violations after the routed stage: $violations"
foreach pin [antenna_pins $reports/late_antennas.rpt] {
    set diode_rounds($pin) 1
}
set round 0
while {$violations > 0 && $round < 4} {
    incr round
    protect_routed_gates $reports/late_antennas.rpt late_$round
    route_again late_antenna_$round
    set violations [routed_antenna_nets]
    puts "Antenna violations after late repair $round: $violations"
}

save_stage antennas
