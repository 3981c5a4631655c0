# Rossland-ESR limits, from the specification
kind = "block"
kit = "sky130hd"
cells = 76000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
# The specification assumes 5 mW per SRAM at 80 MHz. The SRAM's typical
# Liberty view already gives 4.44 mW on the workload, and this adds the rest.
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 0.56 }

[timing]
max_delay_ns = 10.0

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Scan shift: every domain on the core_clk pin
[[timing.clock]]
name = ["core_clk"]
modes = ["scan_shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# Scan ports
[[timing.port]]
name = ["scan_*"]
modes = ["func", "scan_shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Lanes, against the recovered clock at its pin
[[timing.port]]
name = ["rx_data*", "rx_ctrl*"]
modes = ["func"]
input_ns = [0.0, 22.0]
against = "pin"

# Records, against the mean core_clk arrival
[[timing.port]]
name = ["rec_valid", "rec_data*"]
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["rec_ready"]
modes = ["func"]
input_ns = [0.0, 6.0]

# Register ring, against ring_clk at its pin
[[timing.port]]
name = ["ring_in", "ring_shift", "ring_capture", "ring_update", "ring_out"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
against = "pin"

# Functional ports in scan shift
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Sustained throughput of the workload run
[[goal]]
figure = "bench_events_per_kcycle"
min = 990

# All eight queue SRAMs placed
[[goal]]
figure = "macro_area_um2"
min = 2276000

# Outline fixed at RTL freeze: 3178.60 x 1988.32 um, from 46% starting
# utilization at 1.6 : 1
[[goal]]
figure = "die_area_um2"
max = 6320074
