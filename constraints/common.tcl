# Constraints shared by both modes

# Drivers and loads. A timing model for the chip leaves out the driving
# cells, so that its arcs start at the pins.
if {![info exists ::timing_model] || !$::timing_model} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# The SRAM view stops at 0.04 ns on its address and mask pins, which no cell
# meets, so every pin of the block is held to this limit instead.
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM has a typical view only
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# In scan shift every domain runs on core_clk, so each exception below lies
# inside one clock. A path that ends at a functional D pin is never captured
# there, because every scan flop takes SCD while scan_en is 1. The scan shift
# simulation asserts this at every scan flop (make check-scan).

# Lane crossings
foreach lane {0 1 2 3} {
    set unit "g_lane\[$lane\].u_lane"

    set pins [get_pins $unit/u_write_pointer_sync/stage1*/D]
    # In scan shift these D pins are never captured (make check-scan)
    # Bound the Gray write pointer into the core, so that its bits stay close
    set_max_delay 10 -ignore_clock_latency -to $pins
    # Drop its hold check, as the pointer is sampled asynchronously
    set_false_path -hold -to $pins

    set pins [get_pins $unit/u_read_pointer_sync/stage1*/D]
    # In scan shift these D pins are never captured (make check-scan)
    # Bound the Gray read pointer into the lane, so that its bits stay close
    set_max_delay 10 -ignore_clock_latency -to $pins
    # Drop its hold check, as the pointer is sampled asynchronously
    set_false_path -hold -to $pins

    set pins [get_pins "$unit/u_lane_req_sync/stage1*/D $unit/u_lane_ack_sync/stage1*/D"]
    # In scan shift these D pins are never captured (make check-scan)
    # Bound the lane's flush request and acknowledge into the core
    set_max_delay 10 -ignore_clock_latency -to $pins
    # Drop their hold check, as these levels are sampled asynchronously
    set_false_path -hold -to $pins

    set pins [get_pins "$unit/u_core_req_sync/stage1*/D $unit/u_core_ack_sync/stage1*/D"]
    # In scan shift these D pins are never captured (make check-scan)
    # Bound the core's flush request and acknowledge into the lane
    set_max_delay 10 -ignore_clock_latency -to $pins
    # Drop their hold check, as these levels are sampled asynchronously
    set_false_path -hold -to $pins

    set pins [get_pins $unit/u_idle_level_sync/stage1*/D]
    # In scan shift these D pins are never captured (make check-scan)
    # Bound the idle level into the lane, so that its bits stay close
    set_max_delay 10 -ignore_clock_latency -to $pins
    # Drop its hold check, as the level is sampled asynchronously
    set_false_path -hold -to $pins

    set pins [get_pins $unit/u_overflow_sync/stage1*/D]
    # In scan shift these D pins are never captured (make check-scan)
    # Bound the overflow toggle into the core
    set_max_delay 10 -ignore_clock_latency -to $pins
    # Drop its hold check, as the toggle is sampled asynchronously
    set_false_path -hold -to $pins

    set words [get_cells $unit/g_entry*stored*]
    set head [get_cells $unit/head_word\[*]
    # The words and the head lie on chains of different domains, so in scan
    # shift these paths reach D pins only and are never captured; make
    # check-scan fails if a scan chain links them
    # Bound the buffer words into the head register. The write pointer
    # reaches the core two core cycles after the word, which is settled then.
    set_max_delay 10 -ignore_clock_latency -from $words -to $head
    # Drop their hold check, as a word is never read while it is written
    set_false_path -hold -from $words -to $head
}

# Ring crossings
set pins [get_pins "u_ring/u_cfg_req_sync/stage1*/D u_ring/u_stat_req_sync/stage1*/D"]
# In scan shift these D pins are never captured (make check-scan)
# Bound the configuration and status request toggles into the core
set_max_delay 10 -ignore_clock_latency -to $pins
# Drop their hold check, as the toggles are sampled asynchronously
set_false_path -hold -to $pins

set pins [get_pins "u_ring/u_cfg_ack_sync/stage1*/D u_ring/u_stat_ack_sync/stage1*/D"]
# In scan shift these D pins are never captured (make check-scan)
# Bound the configuration and status acknowledge toggles into the ring
set_max_delay 10 -ignore_clock_latency -to $pins
# Drop their hold check, as the toggles are sampled asynchronously
set_false_path -hold -to $pins

set source [get_cells u_ring/ring_cfg*]
set copy [get_cells u_ring/copy*]
# The register and the copy lie on chains of different domains, so in scan
# shift these paths reach D pins only and are never captured; make
# check-scan fails if a scan chain links them
# Bound the ring configuration register into the core copy, which loads it
# only after the synchronized request toggle has changed
set_max_delay 10 -ignore_clock_latency -from $source -to $copy
# Drop their hold check, as the register holds still during the transfer
set_false_path -hold -from $source -to $copy

set source [get_cells u_ring/snapshot*]
set shadow [get_cells u_ring/shadow*]
# The snapshot and the shadow lie on chains of different domains, so in scan
# shift these paths reach D pins only and are never captured; make
# check-scan fails if a scan chain links them
# Bound the status snapshot into the ring shadow, which loads it only after
# the synchronized acknowledge toggle has changed
set_max_delay 10 -ignore_clock_latency -from $source -to $shadow
# Drop their hold check, as the snapshot holds still during the transfer
set_false_path -hold -from $source -to $shadow
