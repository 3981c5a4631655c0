# Flow setup for rossland_esr
set design rossland_esr
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# Time the slow corner alone unless a script names more, since the resizer
# takes twice as long with two
if {![info exists corners]} {
    set corners ss_100C_1v60
}

# Read technology, cells and the SRAM
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $build/views/$sram.lef

# The SRAM has a typical view only
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $build/views/$sram.lib
}

# Report every step on the terminal
proc step {text} {
    puts "\n== [clock format [clock seconds] -format %H:%M:%S] $text"
}

# Read a stage database, keeping the probe and low-power cells out of repair
proc load_stage {name} {
    global build
    step "read $name"
    read_db $build/$name.odb
    set_dont_use {*/*probe* */*lpflow*}
}

# Write a stage database under a temporary name and rename it once whole,
# so that a stopped stage never leaves a database that make would take
proc save_stage {name} {
    global build
    step "write $name"
    write_db $build/$name.odb.partial
    file rename -force $build/$name.odb.partial $build/$name.odb
}

# Read a mode's constraints, and stop on any name that matches nothing
proc read_constraints {mode} {
    step "read constraints $mode"
    sta::redirect_string_begin
    set failed [catch {uplevel #0 [list read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc]} result]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
        error "$mode.sdc: $result"
    }
    set unmatched [regexp -all -inline -line {^.*STA-\d+.*not found.*$} $messages]
    if {[llength $unmatched]} {
        error "$mode.sdc names [llength $unmatched] objects that do not exist"
    }
}

# Set wire parasitics and routing layers
proc set_wires {} {
    global platform
    source $platform/setRC.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
}

# Use every thread in the placer, and one in the resizer, whose timer
# threads only spin while it waits
proc use_threads {count} {
    set_thread_count [expr {min($count, $::env(FLOW_THREADS))}]
}

# Legalize, with a free site on each side of every tie cell to avoid npc.2
# errors. The regions bind the global placer alone, which leaves every
# unit's cells inside its region, and are taken down before the first
# legalization. With them the legalizer keeps the free cells, such as repair
# and clock buffers, out of every region and off the SRAMs alike, and either
# finds no site for them or stops. The floorplan database keeps the regions,
# and the floorplan check holds the placed cells to them.
proc legalize {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
}

# Repair antennas with diodes. A diode cannot join a net held from repair,
# such as the scan enable tree's, so those nets are released for the repair
# alone.
proc protect_gates {} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    foreach net $held {
        $net setDoNotTouch 1
    }
}
