# Floorplan and scan targets of rossland_esr
source $::env(FLOW_DIR)/setup.tcl
step "read $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc near {value wanted tolerance} {
    return [expr {abs($value - $wanted) <= $tolerance}]
}

proc microns {value} {
    global units
    return [expr {$value / $units}]
}

# Check the flow settings
step "settings"
foreach {name wanted} {
    DIE_WIDTH 3178.60 DIE_HEIGHT 1988.32 NORTH_STRIP 150 SOUTH_STRIP 60
    EAST_CLEARANCE 40 MACRO_GAP 60 MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4
} {
    if {$::env($name) ne $wanted} {
        fail "$name is $::env($name), not $wanted"
    }
}
if {$::env(MACRO_HALO) <= 0} {
    fail "SRAMs have no halo"
}

# Measure the utilization at the start, in the floorplan before placement
step "utilization"
set start [odb::dbDatabase_create]
odb::read_db $start $build/floorplan.odb
set start_block [[$start getChip] getBlock]
set area 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set core [$start_block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
puts [format "Utilization at the start %.2f%% (%.0f of %.0f um2)" $utilization $area $core_area]
if {![near $utilization 46.0 0.5]} {
    fail [format "utilization at the start is %.2f%%" $utilization]
}

# Check the outline fixed at RTL freeze
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
puts [format "Die %.2f x %.2f um, %.0f um2, aspect %.3f" [microns [$die dx]] [microns [$die dy]] $die_area $aspect]
if {![near $aspect 1.6 0.01]} {
    fail [format "die aspect is %.3f" $aspect]
}
if {$die_area > 6320074.0 || ![near [microns [$die dx]] 3178.60 0.005] || ![near [microns [$die dy]] 1988.32 0.005]} {
    fail [format "die is %.2f x %.2f um, not the frozen 3178.60 x 1988.32 um" [microns [$die dx]] [microns [$die dy]]]
}

# Check the SRAM rows, columns, orientations and clearances
step "SRAMs"
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        regexp {g_zone\\?\[(\d)} [$inst getName] -> zone
        set macro($zone) $inst
    }
}
if {[array size macro] != 8} {
    fail "[array size macro] SRAMs found, not 8"
}
foreach zone [lsort [array names macro]] {
    set inst $macro($zone)
    set box [$inst getBBox]
    set wanted [expr {$zone < 4 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
        fail "zone $zone SRAM is [$inst getOrient], not $wanted"
    }

    # The write data must face north in row 1 and south in row 2
    set write [[$inst findITerm din0\[0\]] getBBox]
    set read [[$inst findITerm dout1\[0\]] getBBox]
    set write_north [expr {[$write yMin] > [$read yMin]}]
    if {$write_north != ($zone < 4)} {
        fail "zone $zone SRAM has its write port on the wrong face"
    }

    # Same row as its neighbours, west to east by zone
    if {$zone % 4} {
        set west [$macro([expr {$zone - 1}]) getBBox]
        set gap [microns [expr {[$box xMin] - [$west xMax]}]]
        if {[$box yMin] != [$west yMin] || $gap < 60.0 || $gap > 61.0} {
            fail [format "zone %d SRAM is %.2f um east of zone %d" $zone $gap [expr {$zone - 1}]]
        }
    } else {
        set margin [microns [expr {[$box xMin] - [$core xMin]}]]
        puts [format "Row %d west margin %.1f um" [expr {$zone / 4 + 1}] $margin]
    }
    if {$zone % 4 == 3} {
        set east [microns [expr {[$core xMax] - [$box xMax]}]]
        if {$east < 40.0 || $east > 41.0} {
            fail [format "zone %d SRAM ends %.2f um short of the east core edge" $zone $east]
        }
    }
}
set channel [microns [expr {[[$macro(0) getBBox] yMin] - [[$macro(4) getBBox] yMax]}]]
set strip [microns [expr {[$core yMax] - [[$macro(0) getBBox] yMax]}]]
set south [microns [expr {[[$macro(4) getBBox] yMin] - [$core yMin]}]]
puts [format "North strip %.1f um, read channel %.1f um, south strip %.1f um" $strip $channel $south]
if {$strip < 150.0 || $strip > 157.0 || $south < 60.0 || $south > 67.0 || $channel < 880.0} {
    fail "a strip or the read channel is off its height"
}

# Check that no row lies in an SRAM halo, and that soft blockages covered
# the gaps in the floorplan; placement drops them once the regions hold
# the units
step "keep-outs"
set halo [expr {round($::env(MACRO_HALO) * $units) - 1}]
foreach zone [array names macro] {
    set box [$macro($zone) getBBox]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$area xMax] &&
            [$area yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$area yMax]} {
            fail "row [$row getName] lies in the halo of zone $zone"
            break
        }
    }
}
set soft {}
foreach blockage [$start_block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [$blockage getBBox]
    }
}
foreach zone {0 1 2 4 5 6} {
    set west [$macro($zone) getBBox]
    set east [$macro([expr {$zone + 1}]) getBBox]
    set covered 0
    foreach box $soft {
        if {[$box xMin] <= [$west xMax] && [$box xMax] >= [$east xMin] &&
            [$box yMin] <= [$west yMin] && [$box yMax] >= [$west yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "no soft blockage over the gap east of zone $zone"
    }
}
puts "Soft blockages: [llength $soft]"

# Check that each unit is held to its region of the plan, and once placed
# lies inside it. Free cells are the port buffers, the core reset
# synchronizer and the clock and repair buffers.
step "regions"
set unit_region {
    g_lane(*).u_lane north g_lane(*).u_rx_rst north g_lane(*).u_rx_clk_mux north
    u_deskew north u_router north g_zone([0-3]).u_slice north
    g_zone([4-7]).u_slice south
    g_pipe(0).* pipe0 g_zone(0).u_ram pipe0 g_zone(4).u_ram pipe0
    g_pipe(1).* pipe1 g_zone(1).u_ram pipe1 g_zone(5).u_ram pipe1
    g_pipe(2).* pipe2 g_zone(2).u_ram pipe2 g_zone(6).u_ram pipe2
    g_pipe(3).* pipe3 g_zone(3).u_ram pipe3 g_zone(7).u_ram pipe3
    u_record record u_rec_rst record
    u_ring ring u_ring_rst ring u_ring_clk_mux ring u_cfg_rst ring u_stat_rst ring
}
# The regions and their groups stand in the floorplan database; the placer
# drops them once it has placed the units. Every unit's cell of the
# floorplan must be held to its region there, and lie inside it in the
# database checked, where a legalized cell at a region's edge may be pushed
# a few rows over. Buffers added later belong to no unit.
set legal_step 10.0
foreach region [$start_block getRegions] {
    set boxes [$region getBoundaries]
    if {[llength $boxes] != 1} {
        fail "region [$region getName] has [llength $boxes] boxes"
        continue
    }
    set region_box([$region getName]) [lindex $boxes 0]
    foreach inst [[lindex [$region getGroups] 0] getInsts] {
        set planned([$inst getName]) [$region getName]
    }
}
foreach name {north south pipe0 pipe1 pipe2 pipe3 record ring} {
    if {![info exists region_box($name)]} {
        fail "region $name is missing"
    }
}
set held 0
set outside 0
set loose 0
set edge 0
set farthest 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set name [string map {\\ "" [ ( ] )} [$inst getName]]
    set slash [string first / $name]
    if {$slash < 0} {
        continue
    }
    set unit [string range $name 0 [expr {$slash - 1}]]
    set wanted ""
    foreach {pattern region} $unit_region {
        if {[string match $pattern $unit]} {
            set wanted $region
            break
        }
    }
    if {$wanted eq ""} {
        continue
    }
    incr held
    set name [$inst getName]
    if {![info exists planned($name)] || $planned($name) ne $wanted} {
        if {[incr loose] <= 5} {
            fail "$name is not held to region $wanted"
        }
        continue
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] ne "UNPLACED" && [info exists region_box($wanted)]} {
        set box [$inst getBBox]
        set fence $region_box($wanted)
        set beyond [microns [expr {max([$fence xMin] - [$box xMin], [$box xMax] - [$fence xMax],
                                       [$fence yMin] - [$box yMin], [$box yMax] - [$fence yMax], 0)}]]
        set farthest [expr {max($farthest, $beyond)}]
        if {$beyond > 0} {
            incr edge
        }
        if {$beyond > $legal_step && [incr outside] <= 5} {
            fail [format "%s lies %.1f um outside region %s" [$inst getName] $beyond $wanted]
        }
    }
}
puts [format "Region cells: %d held, %d not held, %d over the edge by up to %.2f um, %d beyond %.0f um" \
    $held $loose $edge $farthest $outside $legal_step]
if {$loose > 5 || $outside > 5} {
    fail "[expr {$loose + $outside}] cells in all are not held to their regions"
}
if {$held < 30000} {
    fail "only $held cells are held to regions"
}

# Check that each pin group is on its side and every pin on met2 or met3
step "pins"
proc side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box xMin] <= [$die xMin]} { return west }
    return inside
}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni {met2 met3}} {
        fail "$name is on $layer"
    }
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    switch -regexp -matchvar match -- $name {
        {^rx_[a-z_]+(\d)} {
            set column [$macro([lindex $match 1]) getBBox]
            set wanted north
            set within [expr {$x >= [microns [$column xMin]] && $x <= [microns [$column xMax]]}]
        }
        {^rec_} {
            set wanted east
            set within 1
        }
        {^ring_} {
            set wanted west
            set within 1
        }
        {^(core_|test_mode|scan_)} {
            set wanted south
            set within [expr {$x < [microns [$core xMin]] + 250.0}]
        }
        default {
            set wanted unknown
            set within 0
        }
    }
    if {[side $bterm] ne $wanted || !$within} {
        fail "$name is on the [side $bterm] side at x = [format %.1f $x] um"
        incr misplaced
    }
}
puts "Pins checked: [llength [$block getBTerms]], misplaced $misplaced"

# Check the scan flops, and the chains once they are stitched
step "scan"

# The flop or port that drives a pin, looking through buffers
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return port
        }
        set inst [$driver getInst]
        if {![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return none
}

set plain 0
set scan 0
set stitched 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__(df|edf|dfb)} $master]} {
        incr plain
    } elseif {[regexp {__sdf} $master]} {
        incr scan
        if {[scan_source [$inst findITerm SCD]] ne $inst} {
            incr stitched
        }
    }
}
puts "Scan flops $scan, plain flops $plain, stitched $stitched"
if {$plain || !$scan} {
    fail "$plain flops are not scan flops"
}
if {$stitched && $stitched != $scan} {
    fail "[expr {$scan - $stitched}] scan flops are left out of the chains"
}
if {!$stitched} {
    puts "Chains are not stitched yet"
}

if {$failures} {
    error "$failures floorplan targets missed"
}
puts "PASS floorplan targets"
