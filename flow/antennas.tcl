# Antenna repair on the detailed routes of rossland_esr

# Read the pins that break an antenna rule from a check_antennas report:
# each pin block whose layers hold a VIOLATED line
proc antenna_pins {report} {
    set pins {}
    set pin ""
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*Net:} $line]} {
            set pin ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [string match *VIOLATED* $line] && $pin ni $pins} {
            lappend pins $pin
        }
    }
    close $file
    return $pins
}

# Find a cell's pin by the name that a report gives it, with or without the
# escapes of a flat name
proc find_report_iterm {block name} {
    set split [string last / $name]
    set inst_name [string range $name 0 [expr {$split - 1}]]
    set pin_name [string range $name [expr {$split + 1}] end]
    foreach candidate [list $inst_name [string map {\\ {}} $inst_name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm $pin_name]
            if {$iterm ne "NULL"} {
                return $iterm
            }
        }
    }
    error "antenna report names $name, which is no pin of the design"
}

# Protect the gates that break an antenna rule on the detailed routes with
# diodes beside them, and legalize the diodes alone. repair_antennas judges
# the global routes instead: in run r15 it found 251 nets over the rule on
# them where check_antennas found 108 on the detailed routes, and three
# rounds of it left 9 of those, zone_map[94] among them without a diode.
# A pin that breaks the rule again in a later round gets one diode more
# than the round before. Returns the number of diodes put in.
proc protect_routed_gates {report round} {
    global diode_rounds
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set pins [antenna_pins $report]
    if {![llength $pins]} {
        error "$report names no pin over an antenna rule"
    }
    set diode_width [$master getWidth]
    # Lock every placed cell but the decoupling cells, which have no pin
    # but the rails, so that the legalizer can shift them to make room
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" &&
            ![string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend placed $inst
        }
    }
    global_route -start_incremental
    set added 0
    foreach name $pins {
        set iterm [find_report_iterm $block $name]
        set net [$iterm getNet]
        set inst [$iterm getInst]
        if {![info exists diode_rounds($name)]} {
            set diode_rounds($name) 0
        }
        set count [incr diode_rounds($name)]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        # Start beside the pin itself, which for an SRAM lies far from the
        # macro's origin, and let the legalizer find the nearest free site
        set box [$iterm getBBox]
        set x [$box xMin]
        set y [$box yMin]
        for {set i 0} {$i < $count} {incr i} {
            set diode [odb::dbInst_create $block $master ANTENNA_ROUTED_${round}_$added]
            $diode setOrient [$inst getOrient]
            $diode setLocation [expr {$x - ($i + 1) * $diode_width}] $y
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
            incr added
        }
        $net setDoNotTouch $held
    }
    legalize
    foreach inst $placed {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    global_connect
    puts "Antenna round $round: [llength $pins] pins, $added diodes"
    return $added
}
