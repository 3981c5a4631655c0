# SRAM placement
step "place SRAMs"

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]

set sram_master [[lindex $macros 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($units)}]
set sram_height [expr {[$sram_master getHeight] / double($units)}]

# Put each top edge 0.8 um above a multiple of 6.9 um, at that offset the
# wires to the SRAM pins route cleanly. Row 1 sits at or below the north
# strip's height, row 2 at or above the south strip's, and the read channel
# takes the rest.
proc top_edge {wanted direction} {
    set steps [expr {($wanted - 0.8) / 6.9}]
    set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
    return [expr {$steps * 6.9 + 0.8}]
}
set core_bottom [expr {[$core yMin] / double($units)}]
set row_top(1) [top_edge [expr {$core_top - $::env(NORTH_STRIP)}] down]
set row_top(2) [top_edge [expr {$core_bottom + $::env(SOUTH_STRIP) + $sram_height}] up]
puts [format "Read channel %.1f um" [expr {$row_top(1) - $sram_height - $row_top(2)}]]

# Columns from the east, short of the core edge for the read pins on the
# SRAM's east side, each on the site grid and never closer than the gap
proc site_floor {x} {
    return [expr {floor($x / 0.46) * 0.46}]
}
set column_left(3) [site_floor [expr {$core_right - $::env(EAST_CLEARANCE) - $sram_width}]]
foreach column {2 1 0} {
    set east_column $column_left([expr {$column + 1}])
    set column_left($column) [site_floor [expr {$east_column - $::env(MACRO_GAP) - $sram_width}]]
}
puts [format "West margin %.1f um" [expr {$column_left(0) - $core_left}]]

# Place zones 0 to 3 flipped in row 1, with the write port north, and zones
# 4 to 7 upright in row 2, with the read port north into the channel
foreach inst $macros {
    regexp {g_zone\\?\[(\d)} [$inst getName] -> zone
    set row [expr {$zone < 4 ? 1 : 2}]
    set column [expr {$zone % 4}]
    set orientation [expr {$row == 1 ? "MX" : "R0"}]
    set x $column_left($column)
    set y [expr {$row_top($row) - $sram_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "%-24s %-2s at (%.2f, %.2f)" [$inst getName] $orientation $x $y]
}

# Keep the placer out of the gaps between SRAMs and east of each row, which
# carry the SRAM control and address wires
foreach row {1 2} {
    set y0 [expr {$row_top($row) - $sram_height}]
    set y1 $row_top($row)
    foreach column {0 1 2} {
        set x0 [expr {$column_left($column) + $sram_width}]
        set x1 $column_left([expr {$column + 1}])
        create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    }
    create_blockage -region [list [expr {$column_left(3) + $sram_width}] $y0 $core_right $y1] -soft
}

# Keep the placer back from the mouths of the gaps as well, where the wires
# through a gap spread out and global routing overflows otherwise
set mouth 30
set flare 20
foreach row {1 2} {
    set y0 [expr {$row_top($row) - $sram_height}]
    set y1 $row_top($row)
    foreach column {0 1 2} {
        set x0 [expr {$column_left($column) + $sram_width - $flare}]
        set x1 [expr {$column_left([expr {$column + 1}]) + $flare}]
        create_blockage -region [list $x0 [expr {$y0 - $mouth}] $x1 $y0] -soft
        create_blockage -region [list $x0 $y1 $x1 [expr {$y1 + $mouth}]] -soft
    }
}
