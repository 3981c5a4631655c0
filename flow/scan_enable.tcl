# Scan enable tree
step "scan enable tree"

# Gather the enable's loads behind the buffers of the floorplan and of
# repair, and remove those buffers
set port_net [[$block findBTerm scan_en] getNet]
set enable_loads {}
set old_buffers {}
set pending [list $port_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]] && [[$inst findITerm A] getNet] eq $net} {
            lappend old_buffers $inst
            lappend pending [[$inst findITerm X] getNet]
        } else {
            lappend enable_loads $iterm
        }
    }
}
foreach inst $old_buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && ![llength [$output getBTerms]]} {
        odb::dbNet_destroy $output
    }
}
puts "Scan enable: [llength $enable_loads] loads, [llength $old_buffers] old buffers removed"

# Centre of a list of pins in um
proc enable_center {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Halve pins across the longer side of their box until each part holds no
# more than the given count
proc enable_split {iterms limit} {
    if {[llength $iterms] <= $limit} {
        return [list $iterms]
    }
    set keyed {}
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend keyed [list [$box xMin] [$box yMin] $iterm]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $keyed]
    set cut [expr {[llength $sorted] / 2}]
    set lower [lmap item [lrange $sorted 0 [expr {$cut - 1}]] {lindex $item 2}]
    set upper [lmap item [lrange $sorted $cut end] {lindex $item 2}]
    return [concat [enable_split $lower $limit] [enable_split $upper $limit]]
}

# Drive a list of pins from a new buffer at their centre, and return the
# buffer's input pin
proc enable_buffer {name cell iterms} {
    global block db enable_cells
    set master [$db findMaster sky130_fd_sc_hd__$cell]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    lassign [enable_center $iterms] x y
    set core [$block getCoreArea]
    set x [expr {round(min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]))}]
    set y [expr {round(min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend enable_cells $inst
    return [$inst findITerm A]
}

# Build the tree bottom up: leaves of at most 24 pins at the middle of
# their flops, a level of at most six leaves a buffer, then pairs, so that
# no wire of the upper levels spans more than half of the part below it.
# The pin's own net to the root is left to repair, which buffers it.
set enable_cells {}
set inputs {}
foreach part [enable_split $enable_loads 24] {
    lappend inputs [enable_buffer scan_en_leaf_[llength $inputs] buf_4 $part]
}
puts "Scan enable level 0: [llength $inputs] buf_4"
set level 0
while {[llength $inputs] > 1} {
    incr level
    set fanout [expr {$level == 1 ? 6 : 2}]
    set cell [expr {$level == 1 ? "buf_8" : "buf_16"}]
    set next {}
    foreach part [enable_split $inputs $fanout] {
        lappend next [enable_buffer scan_en_${level}_[llength $next] $cell $part]
    }
    set inputs $next
    puts "Scan enable level $level: [llength $inputs] $cell"
}
[lindex $inputs 0] connect $port_net

# Join the new buffers to the supplies, then hold the tree below its root
# from repair, in this stage and every later one; nothing connects to a
# held cell. The root stays free, so that repair can buffer the pin's net
# to it.
global_connect
set root [[lindex $inputs 0] getInst]
foreach inst $enable_cells {
    [[$inst findITerm X] getNet] setDoNotTouch 1
    if {$inst ne $root} {
        $inst setDoNotTouch 1
    }
}
puts "Scan enable: [llength $enable_cells] buffers in [expr {$level + 1}] levels, held from repair"
