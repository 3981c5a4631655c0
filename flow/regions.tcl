# Placement regions
step "placement regions"

# Region outlines in um, from the SRAM rows and columns. Pipe p takes the
# read channel between SRAM p and SRAM p + 4 out to the middle of each gap,
# and the record unit the channel's east end beside the record pins.
set halo $::env(MACRO_HALO)
set half_gap [expr {$::env(MACRO_GAP) / 2.0}]
set channel_bottom [expr {$row_top(2) + $halo}]
set channel_top [expr {$row_top(1) - $sram_height - $halo}]
set record_west [expr {$core_right - $::env(RECORD_WIDTH)}]

set outline(north) [list [expr {$column_left(0) - $half_gap}] [expr {$row_top(1) + $halo}] $core_right $core_top]
set outline(south) [list [expr {$column_left(0) - $half_gap}] $core_bottom $core_right [expr {$row_top(2) - $sram_height - $halo}]]
set outline(ring) [list $core_left $channel_bottom [expr {$column_left(0) - $half_gap}] $channel_top]
foreach pipe {0 1 2 3} {
    set west [expr {$column_left($pipe) - $half_gap}]
    set east [expr {$pipe < 3 ? $column_left($pipe) + $sram_width + $half_gap : $record_west}]
    set outline(pipe$pipe) [list $west $channel_bottom $east $channel_top]
}
set outline(record) [list $record_west $channel_bottom $core_right $channel_top]

# Units of each region, as patterns on the first level of the hierarchy,
# with the brackets of generate names read as parentheses
# The port buffers, the core reset synchronizer and the clock and repair
# buffers stay free.
set unit_patterns(north) {g_lane(*).u_lane g_lane(*).u_rx_rst g_lane(*).u_rx_clk_mux u_deskew u_router g_zone([0-3]).u_slice}
set unit_patterns(south) {g_zone([4-7]).u_slice}
set unit_patterns(ring) {u_ring u_ring_rst u_ring_clk_mux u_cfg_rst u_stat_rst}
foreach pipe {0 1 2 3} {
    set unit_patterns(pipe$pipe) [list g_pipe($pipe).* g_zone($pipe).u_ram g_zone([expr {$pipe + 4}]).u_ram]
}
set unit_patterns(record) {u_record u_rec_rst}

# Find each standard cell's unit by the first level of its name
proc region_of {unit} {
    global unit_patterns
    foreach region [array names unit_patterns] {
        foreach pattern $unit_patterns($region) {
            if {[string match $pattern $unit]} {
                return $region
            }
        }
    }
    return ""
}

set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]
foreach region [array names outline] {
    set members($region) {}
    set region_cell_area($region) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set name [string map {\\ "" [ ( ] )} [$inst getName]]
    set slash [string first / $name]
    if {$slash < 0} {
        continue
    }
    set region [region_of [string range $name 0 [expr {$slash - 1}]]]
    if {$region ne ""} {
        lappend members($region) $inst
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units_per_um / $units_per_um}]
        set region_cell_area($region) [expr {$region_cell_area($region) + $area}]
    }
}

# Make each region and its group. The global placer holds every group to its
# region. The clock, repair and port buffers belong to no group.
foreach region [lsort [array names outline]] {
    lassign $outline($region) x0 y0 x1 y1
    set dbu [lmap value $outline($region) {expr {round($value * $units_per_um)}}]
    set db_region [odb::dbRegion_create $block $region]
    $db_region setRegionType INCLUSIVE
    odb::dbBox_create $db_region {*}$dbu
    set group [odb::dbGroup_create $db_region $region]
    foreach inst $members($region) {
        $group addInst $inst
    }
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    puts [format "Region %-7s %7.1f x %6.1f um at (%7.1f, %7.1f): %5d cells, %7.0f of %7.0f um2, density %4.1f%%" \
        $region [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 [llength $members($region)] \
        $region_cell_area($region) $area [expr {100.0 * $region_cell_area($region) / $area}]]
}
