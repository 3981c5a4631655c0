# Scan chains of rossland_esr
source $::env(FLOW_DIR)/setup.tcl
use_threads 1
load_stage placed
read_constraints func
set_wires
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Give every scan flop on a clock net the net's domain, following the net
# through clock gates and buffers
proc mark_domain {net domain} {
    global flop_domain
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match *__sdlclkp_* $master] && $pin eq "CLK"} {
            mark_domain [[$inst findITerm GCLK] getNet] $domain
        } elseif {[regexp {__(clk)?buf_\d+$} $master]} {
            mark_domain [[$inst findITerm X] getNet] $domain
        } elseif {[string match *__sdf* $master] && $pin eq "CLK"} {
            set flop_domain([$inst getName]) $domain
        }
    }
}

# Find the domains from the clock pin and the test clock muxes
step "clock domains"
mark_domain [[$block findBTerm core_clk] getNet] core_clk
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^g_lane\\\[(\d)\\\]\.u_rx_clk_mux/u_mux$} $name -> lane]} {
        mark_domain [[$inst findITerm X] getNet] rx_clk$lane
    } elseif {$name eq "u_ring_clk_mux/u_mux"} {
        mark_domain [[$inst findITerm X] getNet] ring_clk
    }
}

set members {}
set loose 0
foreach inst [$block getInsts] {
    if {![string match *__sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {![info exists flop_domain($name)]} {
        puts "ERROR scan flop $name is on no known clock"
        incr loose
        continue
    }
    dict lappend members $flop_domain($name) $inst
}
if {$loose} {
    error "$loose scan flops have no domain"
}
dict for {domain flops} $members {
    puts [format "Domain %-9s %6d flops" $domain [llength $flops]]
}

# Order flops along horizontal bands, alternating the direction, from south
# to north, or north to south when asked
proc band_order {flops northward} {
    if {![llength $flops]} {
        return {}
    }
    set xs {}
    set ys {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]

    # The band height that makes the band sweeps and the hops inside a band
    # about equally long
    set width [expr {max($right - $left, 1)}]
    set height [expr {max($top - $bottom, 1)}]
    set band [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
    set band [expr {max($band, 2720.0)}]

    set keyed {}
    foreach inst $flops x $xs y $ys {
        set row [expr {int(($y - $bottom) / $band)}]
        set along [expr {$row % 2 ? $right - $x : $x - $left}]
        lappend keyed [list [expr {$row * 1.0e8 + $along}] $inst]
    }
    set order {}
    foreach item [lsort -real -index 0 $keyed] {
        lappend order [lindex $item 1]
    }
    if {!$northward} {
        set order [lreverse $order]
    }
    return $order
}

# Run a chain north through the west half of its flops and back south
# through the east half, so that both ends lie at the south, near the pins
proc chain_order {flops} {
    set keyed {}
    foreach inst $flops {
        lappend keyed [list [lindex [$inst getLocation] 0] $inst]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $item 1]
    }
    set half [expr {[llength $sorted] / 2}]
    set west [band_order [lrange $sorted 0 [expr {$half - 1}]] 1]
    set east [band_order [lrange $sorted $half end] 0]
    return [concat $west $east]
}

proc first_stage {inst} {
    return [regexp {/stage1(\\\[[0-9]+\\\])?\$} [$inst getName]]
}

# Swap a synchronizer's first stage at either end of a chain with the
# nearest flop that is not one, since a crossing must feed its second stage
# and nothing else
proc clear_ends {order} {
    set last [expr {[llength $order] - 1}]
    foreach {end step} [list 0 1 $last -1] {
        if {![first_stage [lindex $order $end]]} {
            continue
        }
        for {set index [expr {$end + $step}]} {$index >= 0 && $index <= $last} {incr index $step} {
            if {![first_stage [lindex $order $index]]} {
                set swap [lindex $order $index]
                lset order $index [lindex $order $end]
                lset order $end $swap
                break
            }
        }
    }
    return $order
}

# Chains 0 to 3 for the lanes, 4 for the ring and 5 to 11 for the core,
# whose flops are cut into strips of equal count from west to east
step "chain order"
set chains {}
foreach lane {0 1 2 3} {
    lappend chains rx_clk$lane [chain_order [dict get $members rx_clk$lane]]
}
lappend chains ring_clk [chain_order [dict get $members ring_clk]]

set core_chains 7
set keyed {}
foreach inst [dict get $members core_clk] {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
}
set sorted {}
foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
}
set count [llength $sorted]
for {set strip 0} {$strip < $core_chains} {incr strip} {
    set first [expr {$strip * $count / $core_chains}]
    set last [expr {($strip + 1) * $count / $core_chains - 1}]
    lappend chains core_clk [chain_order [lrange $sorted $first $last]]
}

# Connect each chain from its scan_in pin through every flop's scan data
# input to its scan_out pin, with a buffer at each pin
step "stitch"
set buffer [$db findMaster sky130_fd_sc_hd__buf_4]
set core [$block getCoreArea]
file mkdir $build/reports
set report [open $build/reports/scan_chains.rpt w]
set listing [open $build/reports/scan_chains.tsv w]
puts $report [format "%-5s %-9s %6s %10s  %s" chain domain length "wire (mm)" "first and last flop"]
puts $listing "chain\tposition\tdomain\tinstance"

# Find a bit of a port bus, named plainly or, where synthesis split the
# bus, as an escaped name
proc port_bit {name index} {
    global block
    foreach candidate [list "$name\[$index\]" "$name\\\[$index\\\]"] {
        set bterm [$block findBTerm $candidate]
        if {$bterm ne "NULL"} {
            return $bterm
        }
    }
    error "no port $name\[$index\]"
}

# Place a pin buffer at the pin's place on the core edge
proc place_at_pin {inst bterm} {
    global core units
    set box [$bterm getBBox]
    set inside [expr {10 * $units}]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $inside)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $inside)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set index 0
set stitched 0
foreach {domain order} $chains {
    set order [clear_ends $order]
    if {[first_stage [lindex $order 0]] || [first_stage [lindex $order end]]} {
        error "chain $index ends on a synchronizer's first stage"
    }

    # Buffer the chain input
    set pin [port_bit scan_in $index]
    if {[$pin getNet] eq "NULL"} {
        $pin connect [odb::dbNet_create $block scan_in_$index]
    }
    set input [odb::dbInst_create $block $buffer scan_in_buffer_$index]
    set net [odb::dbNet_create $block scan_in_buffered_$index]
    [$input findITerm A] connect [$pin getNet]
    [$input findITerm X] connect $net
    place_at_pin $input $pin

    # Shift through the flops in order
    set wire 0
    set previous [lindex $order 0]
    foreach inst $order {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $net
        set net [[$inst findITerm Q] getNet]
        lassign [$previous getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        set previous $inst
        puts $listing "$index\t[incr position($index)]\t$domain\t[$inst getName]"
        incr stitched
    }

    # Take the chain output off its tie, which may hold other pins too, and
    # drive it from a buffer. A tie left with nothing to drive goes.
    set pin [port_bit scan_out $index]
    set tie_net [$pin getNet]
    set tie_pin [$tie_net getFirstOutput]
    set tie [$tie_pin getInst]
    if {![string match *__conb_* [[$tie getMaster] getName]]} {
        error "scan_out\[$index\] is driven by [$tie getName], not a tie"
    }
    $pin disconnect
    set out_net [odb::dbNet_create $block scan_out_$index]
    $pin connect $out_net
    if {![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
        $tie_pin disconnect
        odb::dbNet_destroy $tie_net
        if {[[$tie findITerm HI] getNet] eq "NULL"} {
            odb::dbInst_destroy $tie
        }
    }
    set output [odb::dbInst_create $block $buffer scan_out_buffer_$index]
    [$output findITerm A] connect $net
    [$output findITerm X] connect $out_net
    place_at_pin $output $pin

    puts $report [format "%-5d %-9s %6d %10.1f  %s %s" $index $domain [llength $order] \
        [expr {$wire / 1000.0 / $units}] [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr index
}
close $report
close $listing

set input [open $build/reports/scan_chains.rpt]
puts [read $input]
close $input
puts "Chains $index, $stitched flops stitched"

# Rebuild the scan enable by location
source $::env(FLOW_DIR)/scan_enable.tcl

# Buffer the long pin nets and legalize the new cells
step "repair design"
estimate_parasitics -placement
repair_design
global_connect

step "detailed placement"
legalize
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage scan
