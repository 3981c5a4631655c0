# Rossland-ESR sign-off configuration
include = "signoff/rossland_esr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rossland_esr/synth.v"
odb = "build/rossland_esr/final.odb"
gds = "build/rossland_esr/final.gds"

# Queue SRAM, with a simulation model that leaves out the kit model's messages
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Scan ports stand in the RTL; chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

# SRAM address and mask pins: the typical view's 0.04 ns slew limit is met by
# no kit cell; they are held to the SDC's block limit instead
[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the SRAM's typical Liberty view sets a 0.04 ns transition limit that no sky130hd driver meets; held to the SDC's 0.75 ns"

# Clock-domain crossings, named as in the final netlist
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.write_gray", "g_lane[*].u_lane.read_gray", "g_lane[*].u_lane.read_bin"]
to = ["g_lane[*].u_lane.u_write_pointer_sync.stage1", "g_lane[*].u_lane.u_read_pointer_sync.stage1"]
reason = "Gray write and read pointers of each lane buffer into two-flop synchronizers. Synthesis merges the top bit of the read pointer with the binary count's top bit, so that bit leaves read_bin."

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.lane_req", "g_lane[*].u_lane.lane_ack", "g_lane[*].u_lane.core_req", "g_lane[*].u_lane.core_ack"]
to = ["g_lane[*].u_lane.u_lane_req_sync.stage1", "g_lane[*].u_lane.u_lane_ack_sync.stage1", "g_lane[*].u_lane.u_core_req_sync.stage1", "g_lane[*].u_lane.u_core_ack_sync.stage1"]
reason = "Request and acknowledge levels of the four-phase flush handshakes between each lane and the core"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.overflow_toggle"]
to = ["g_lane[*].u_lane.u_overflow_sync.stage1"]
reason = "Overflow toggle of each lane into the core, which counts one overflow for each change"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_req", "u_ring.stat_req", "u_ring.cfg_ack", "u_ring.stat_ack"]
to = ["u_ring.u_cfg_req_sync.stage1", "u_ring.u_stat_req_sync.stage1", "u_ring.u_cfg_ack_sync.stage1", "u_ring.u_stat_ack_sync.stage1"]
reason = "Request and acknowledge toggles of the configuration and status transfers between the ring and the core"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n*", "ring_rst_n"]
to = ["u_core_rst.stage*", "u_rec_rst.stage1", "u_stat_rst.stage1", "g_lane[*].u_rx_rst.stage*", "u_ring_rst.stage1", "u_cfg_rst.stage*"]
modes = ["func"]
reason = "Reset pins into the reset synchronizers of their own domains. The ring configuration register's synchronizer takes core_rst_n and ring_rst_n together, so that it clears only at power-on."

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane.g_entry[*].stored"]
to = ["g_lane[*].u_lane.head_word"]
reason = "Lane buffer words, loaded into the head register only after the synchronized write pointer shows them written. A word has then been still for two core cycles."

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_cfg"]
to = ["u_ring.copy"]
reason = "Ring configuration register, held from an update until its acknowledge returns, and copied by the core after the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot"]
to = ["u_ring.shadow"]
reason = "Status snapshot, held from its acknowledge until the core sees the next request, and loaded into the ring shadow after the synchronized acknowledge toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.copy[190]", "u_ring.copy[191]", "u_ring.copy[192]", "u_ring.copy[193]", "u_ring.copy[194]"]
to = ["g_lane[*].u_lane.u_idle_level_sync.stage1"]
reason = "Idle level from the core configuration copy into a two-flop synchronizer in each lane. A value torn while it changes lasts one lane edge and only decides whether an idle is kept."

[[crossing]]
scheme = "other"
from = ["g_lane[*].u_lane.*", "u_ring.*"]
to = ["scan_out"]
modes = ["func"]
reason = "Last flops of the lane and ring scan chains into their scan_out pins. The pins are read only while shifting in scan_shift, where every domain runs on core_clk."
