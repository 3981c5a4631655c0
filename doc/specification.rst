Rossland-ESR specification
==========================

Rossland-ESR is the timestamp event-stream receiver of a SPAD lidar receiver
chip. It takes photon events from four asynchronous 20 MHz lanes, files them
by zone and coarse time into eight queue SRAMs, reads each shot back in time
order, scores every event against the laser's three-pulse code, and sends the
two best returns and a summary of each zone and shot as 64-bit records. It is
built in sky130hd at an 80 MHz core clock and implemented flat as one level,
``rossland_esr``, with its hierarchy kept through synthesis. What you see at
the ports and in the register ring is in the interface document; this document
gives the plan behind it.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source pin
     - Period
     - Uncertainty (hold, setup)
     - Tree limits
   * - ``core_clk``
     - southwest corner
     - 12.5 ns
     - 50 ps, 0.4 ns
     - insertion 3.8 ns, skew 0.7 ns
   * - ``rx_clk0`` to ``rx_clk3``
     - north edge, above the lane
     - 50 ns
     - 50 ps, 1.5 ns
     - insertion 3.0 ns, skew 0.5 ns
   * - ``ring_clk``
     - west edge
     - 40 ns
     - 50 ps, 1.0 ns
     - insertion 3.0 ns, skew 0.5 ns

Setup is timed at ss_100C_1v60 with 5% OCV, hold at ss_100C_1v60 and
ff_n40C_1v95. In ``scan_shift`` every domain runs on the ``core_clk`` pin at
50 ns.

Each domain has a reset synchronizer. Those of the core (except the record
unit and the status counters) and of the ring configuration register assert
asynchronously and release on the second clock edge. The record unit, the
core status counters, the lanes and the ring use a reset that is synchronized
on both edges, so that a record, a status snapshot, a lane write or an update
is never cut by an asynchronous clear. A lane reset therefore starts its flush
at the second ``rx_clk`` edge after the pin falls, and only while the lane
clock runs.
The ring configuration register is cleared only when ``core_rst_n`` and
``ring_rst_n`` are low together, which is the power-on case. In
``scan_shift`` every reset synchronizer passes its pin straight through.

A register whose value crosses to another domain is never cleared by the reset
of its own domain alone: the Gray pointers, the flush requests and
acknowledges, and the configuration and status toggles. Such registers either
have no reset or are set by their own reset to the value that starts a flush.

Lane flush
~~~~~~~~~~

Each lane has two four-phase handshakes, one started by a lane reset and one
by a core reset. Each side has a request and an acknowledge level.

.. list-table::
   :header-rows: 1

   * - Register
     - Domain
     - Rule
   * - ``lane_req``
     - lane
     - Set by the synchronized lane reset, at the second ``rx_clk`` edge
       after the pin falls. Cleared at an edge after the lane reset
       has ended, once the core's acknowledge is seen and the write pointer
       and the overflow toggle are 0.
   * - ``core_ack``
     - core
     - Follows the synchronized ``lane_req``. From the edge at which the
       synchronized ``lane_req`` is first seen, the read pointer is held at 0
       and the head word dropped.
   * - ``core_due``
     - core
     - Set at once by the core reset, which stops the core's reads. Cleared at
       an edge after the core reset has ended, once ``core_req`` is high and
       the synchronized ``lane_req`` is low.
   * - ``core_req``
     - core
     - No reset. Set while ``core_due`` is high, once the synchronized
       ``lane_ack`` of the previous flush is seen low. Held low while
       ``core_due`` and the synchronized ``lane_req`` are high. Cleared once
       ``core_due`` is low, the lane's acknowledge is seen and the read
       pointer is 0.
   * - ``lane_ack``
     - lane
     - Follows the synchronized ``core_req``. From the edge at which the
       synchronized ``core_req`` is first seen, the write pointer is held at
       0.

The lane writes only while ``lane_req``, ``lane_ack`` and the synchronized
``core_req`` and ``core_ack`` are all 0. The core reads only while
``core_due``, ``core_req``, ``core_ack`` and the synchronized ``lane_req``
and ``lane_ack`` are all 0. A pointer is cleared only while the other side
has stopped, and a request drops at least one clock after its own pointer is
0, so the other side's synchronized copy of that pointer is settled before it
resumes. The minimum reset length only needs the reset synchronizer to see the
reset; the handshake completes after the reset by itself.

The core request waits for the lane's old acknowledge to fall, so a core reset
that returns soon after a flush makes a second full handshake. The lane's own
flush holds a waiting core request low, and this gives ``core_req`` a known
value at power-on, when every lane reset is asserted with the core reset.

Rules found by the models
~~~~~~~~~~~~~~~~~~~~~~~~~

The Murphi models (see the models document) settled these points.

- In a flush started by a core reset, the core drops its head word when it
  clears its read pointer.
- A configuration transfer goes on while the core is held in reset, because
  the copy and its acknowledge have no reset. The reload at the end of the
  reset is kept for power-on.
- The reload at the end of a core reset may read the ring register while an
  update changes it. It is safe because no token can reach the router before
  the third core edge after the release, by which time the handshake has
  copied the register again; the lane flush guarantees that delay.
- The first token after a core reset hands no half to the pipes.
- A pipe takes both streams' event and overflow counts no later than the
  token that abandons the shot, because that token clears its count copy.
- A core request is raised only once the lane's acknowledge of the previous
  flush is seen low. Without this rule a core reset asserted again within the
  synchronizer delay after a flush ended took the old ``lane_ack``, which
  bench run ``reset_core`` showed for resets 225 and 250 ns apart. The second
  flush ended before the lane had seen it, and the lane wrote a word that the
  core read. The lane then cleared its write pointer for the late request
  while the core kept its read pointer at 1, so the core saw 31 words, read
  stale entries, and excused two lanes, whose events of the next shot were
  lost. The request now waits for the old acknowledge to fall.
- The lane request is still set by the lane reset without that wait. The lane
  can take the old core acknowledge in the same way, but in that window the
  lane has written nothing and the core has read nothing, so both pointers stay 0
  (bench run ``reset_lane``). The message model checks the stricter rule on
  both sides.

Data path
---------

Core cycles are counted from the cycle in which an event leaves its lane
buffer.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0
     - ``esr_lane`` (4)
     - The head word is read through the 16:1 mux into the head register and
       the read pointer advances.
   * - 1
     - ``esr_deskew``
     - Word-step round, shot boundary and merge; the merged event or token is
       registered.
   * - 2
     - ``esr_zone_router``
     - Zone from the shot's zone map, bucket from time[13:10], and the
       write half, which flips with each token, registered. These registers
       drive every slice and pipe across a whole cycle of wire.
   * - 3
     - ``esr_zone_slice`` (8), ``esr_readout`` (4)
     - Input register of each slice (zone hit, word, token and write half)
       and of each pipe (token, tag and write half), placed with its unit.
   * - 4
     - ``esr_zone_slice`` (8)
     - Bucket count read, increment and write-back; SRAM write port and notice
       registers loaded.
   * - 5
     - ``esr_queue_ram`` (8)
     - The SRAM captures the write.

The six cycles meet the limit of six from the lane buffer to the SRAM write.

Readout pipe p keeps a copy of the bucket counts of zones p and p + 4, for both
halves, from the slices' notices, and the number of events and overflows of
each zone and half. It scans with a priority encoder over the non-empty
buckets, so an empty bucket costs no cycle. The read address is registered in
the pipe, the SRAM captures it at the next edge, gives the data after the
falling edge, and the wrapper registers it at the following edge. A stream is
closed by an end mark that drains the sorter, so the correlator sees one
stream at a time. The pipe starts a new stream only when the correlator has
sent the previous stream's records. Each stream costs about twenty cycles of
overhead, against about a thousand core cycles in a full-rate shot of 256 words.

The correlator pipeline computes the two match windows from the stream's
copy of ``s1``, ``s2`` and ``tolerance``, compares the event with every
window entry in parallel, adds the hits, and updates the two kept returns, one
event per cycle. ``WINDOW`` is a parameter (16 planned, 12 to 24 accepted).

Throughput
~~~~~~~~~~

The core clock is four times the lane word rate, so four lanes at full rate
give one word per core cycle. A round of four events takes four merge cycles
and a round of markers one, so a shot of 256 words per lane takes 1,021 core
cycles of merging against 1,024 of arrival. The sustained rate is therefore
1,020 events in 1,024 cycles (996 per thousand), against the goal of 990.

Units
-----

One module per file. The top instantiates every unit. Generated names keep the
unit's name (``u_lane``, ``u_slice`` and so on inside ``g_lane``, ``g_zone``
and ``g_pipe`` blocks).

.. list-table::
   :header-rows: 1

   * - Module
     - Copies
     - Contents
   * - ``rossland_esr``
     - 1
     - Top: reset synchronizers, clock muxes, unit instances
   * - ``esr_lane``
     - 4
     - Input register, classifier, 16 x 36 buffer with one clock gate per
       entry, Gray pointers and their synchronizers, idle-level synchronizer,
       flush handshakes, head register
   * - ``esr_deskew``
     - 1
     - Lane states, word-step rounds, shot boundary, merge, tag check
   * - ``esr_zone_router``
     - 1
     - Zone lookup, shot zone map, configuration sets of both halves,
       write half; its stage-2 registers drive the broadcast
   * - ``esr_zone_slice``
     - 8
     - Broadcast input register, bucket counts of the write half, SRAM write
       registers, notices
   * - ``esr_queue_ram``
     - 8
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` with port 0 writing and port 1
       reading, and the read-face register
   * - ``esr_readout``
     - 4
     - Broadcast token input register, count copies, shot slots, bucket scan,
       SRAM reads, stream descriptor, late drops
   * - ``esr_sorter``
     - 4
     - Eight-entry sorter with order-fault pass-through; entries stay in
       fixed slots and carry their rank, which behaves as an insertion sorter
   * - ``esr_correlator``
     - 4
     - Window, scoring, two kept returns, record formation
   * - ``esr_record_out``
     - 1
     - Round-robin merge, four-entry FIFO, two-entry skid buffer on the port
   * - ``esr_ring``
     - 1
     - Shift segment, ring configuration register, status shadow, both
       handshakes, core configuration copy, status counters
   * - ``esr_sync``
     - many
     - Two-flop synchronizer, no reset
   * - ``esr_reset_sync``
     - 2 (core, ring configuration register)
     - Reset synchronizer, asynchronous assertion, with the scan bypass
   * - ``esr_reset_sync_full``
     - 7 (record unit, core status, lanes, ring)
     - Reset synchronizer on both edges, with the scan bypass
   * - ``esr_clock_gate``
     - 64
     - ``sky130_fd_sc_hd__sdlclkp_1``
   * - ``esr_clock_mux``
     - 5
     - ``sky130_fd_sc_hd__mux2_1`` selecting ``core_clk`` in scan shift

Unit ports
~~~~~~~~~~

Clocks and resets are ``clk``-named per domain; every reset is active low.
Multi-lane, multi-zone and multi-pipe signals are packed arrays with the
lane, zone or pipe index first.

``esr_lane``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Function
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1
     - lane
     - Lane clock (after the test mux) and synchronized lane reset
   * - ``rx_data``, ``rx_ctrl``
     - in
     - 32, 4
     - lane
     - Lane word
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core
     - Core clock and synchronized core reset
   * - ``scan_en``
     - in
     - 1
     - static
     - Test enable of the clock gates
   * - ``idle_level``
     - in
     - 5
     - core
     - From the configuration copy, taken into the lane domain by a two-flop
       synchronizer
   * - ``head_valid``, ``head_word``
     - out
     - 1, 36
     - core
     - Head register, {ctrl, data} as written
   * - ``head_words``
     - out
     - 5
     - core
     - Words held as the core sees them, head included (0 to 17)
   * - ``pop``
     - in
     - 1
     - core
     - Consume the head word
   * - ``lane_ready``
     - out
     - 1
     - core
     - No flush in progress
   * - ``overflow``
     - out
     - 1
     - core
     - One pulse per lane overflow

``esr_deskew``: ``clk``, ``rst_n``, ``lane_enable[3:0]``,
``head_valid[3:0]``, ``head_word[3:0][35:0]``, ``head_words[3:0][4:0]``,
``lane_ready[3:0]``, ``pop[3:0]`` out, ``ev_valid``, ``ev_word[31:0]``,
``tok_valid``, ``tok_tag[5:0]`` out (registered, cycle 1), and one-cycle
status pulses ``code_error[3:0]``, ``align_drop[3:0]``, ``misalign[3:0]``,
``tag_mismatch``, with ``live[3:0]``.

``esr_zone_router``: ``clk``, ``rst_n``, the deskew outputs, configuration
``zone_map[95:0]``, ``s1[13:0]``, ``s2[13:0]``, ``tolerance[3:0]``,
``separation[9:0]``, ``threshold[47:0]``; outputs ``bc_valid``,
``bc_word[31:0]``, ``bc_zone[2:0]``, ``bc_tok``, ``bc_tag[5:0]``,
``bc_half`` (the write half, already flipped in the token's cycle), straight
from the stage-2 registers, and ``cfg_set[1:0][89:0]``, the read-side set
stored with each half as {threshold[47:0], separation, tolerance, s2, s1}.
Every slice and pipe registers the broadcast in its own input register
(cycle 3). ``cfg_set[h]`` changes one cycle after those input registers take
the token that hands half h to the writer, so that a pipe that starts a
stream of the half being given up in that cycle still copies the old set.

``esr_zone_slice #(ZONE)``: ``clk``, ``rst_n``, the broadcast; outputs
``wr_en``, ``wr_addr[8:0]``, ``wr_data[31:0]`` (registered, to the RAM), and
``nt_valid``, ``nt_overflow``, ``nt_bucket[3:0]`` (registered in the same
cycle).

``esr_queue_ram``: ``clk``, ``wr_en``, ``wr_addr[8:0]``, ``wr_data[31:0]``,
``rd_en``, ``rd_addr[8:0]``, ``rd_data[31:0]``. The inputs come straight from
registers. ``rd_data`` is the read-face register, loaded at the second edge
after the one that loaded ``rd_en``.

``esr_readout #(PIPE)``: ``clk``, ``rst_n``, ``bc_tok``, ``bc_tag[5:0]``,
``bc_half``, ``nt_valid[1:0]``, ``nt_overflow[1:0]``,
``nt_bucket[1:0][3:0]`` (index 0 for zone p, 1 for zone p + 4),
``cfg_set[1:0][89:0]``; RAM side ``rd_en[1:0]``, ``rd_addr[1:0][8:0]``,
``rd_data[1:0][31:0]``; sorter side ``so_valid``, ``so_word[31:0]``,
``so_end``; correlator side ``corr_ready`` in, and the stream descriptor
``st_start`` (one cycle), ``st_zone[2:0]``, ``st_tag[5:0]``, ``st_s1``,
``st_s2``, ``st_tolerance``, ``st_separation``, ``st_threshold[5:0]``,
``st_events[9:0]``, ``st_late[9:0]``, ``st_overflow[11:0]``; status
``late_valid``, ``late_count[9:0]``, ``shot_lost``. The pipe takes the
broadcast token, tag and half into its input register (cycle 3) and
registers the token once more, so that it meets the slices' notices of the
shot's last events in order. It stops issuing reads of a half in the cycle in
which it sees the token that hands the half to the writer, which is one cycle
before the first write of the new shot can reach the SRAM. The descriptor holds
from ``st_start`` until the correlator raises ``corr_ready`` again, and its
counts are final when ``so_end`` is sent.

``esr_sorter``: ``clk``, ``rst_n``, ``in_valid``, ``in_word[31:0]``,
``in_end``; ``out_valid``, ``out_word[31:0]``, ``out_fault``, ``out_end``
(registered).

``esr_correlator #(WINDOW)``: ``clk``, ``rst_n``, the sorter outputs under
their own names (``out_valid``, ``out_word``, ``out_fault``, ``out_end``), the
stream descriptor, ``corr_ready`` out; record side ``rc_valid``,
``rc_data[63:0]`` out and ``rc_take`` in (the record unit takes the record at
this edge); status ``order_fault``.

``esr_record_out``: ``clk``, ``rst_n`` (synchronized on both edges),
``rc_valid[3:0]``, ``rc_data[3:0][63:0]``, ``rc_take[3:0]`` out, and the
record port.

``esr_ring``: ``ring_clk``, ``ring_rst_n`` (synchronized on both edges),
``cfg_rst_n`` (power-on, ring domain), the ring port signals, ``core_clk``,
``core_rst_n``; the configuration copy fields out; status inputs
``code_error[3:0]``, ``lane_overflow[3:0]``, ``align_drop[3:0]``,
``misalign[3:0]``, ``tag_mismatch``, ``bucket_overflow[7:0]``,
``late_valid[3:0]``, ``late_count[3:0][9:0]``, ``order_fault[3:0]``,
``shot_lost[3:0]``, ``live[3:0]``.

Memories and size
-----------------

The eight queue SRAMs are ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x
416.5 um). The SRAM has a typical Liberty view only, so its arcs carry a 10%
derate and any figure that rests on them is an estimate.

Floorplan
---------

The die is fixed at 3178.60 x 1988.32 um (6,320,074 um2), sized at RTL freeze
so that the synthesized cells with their scan flops and the eight SRAMs fill
46% of the core. The core is 3158.36 x 1966.56 um. Both SRAM rows end 40 um
short of the east core edge with 60 um between macros, which leaves a west
margin of 206 um. Row 1 holds zones 0 to 3, flipped so that the write port
faces north, and row 2 holds zones 4 to 7 upright, with the read port facing
north into the read channel.

Each strip between the rows is as high as the larger of two figures: its
units' cell area at 50% local density, and its east-west track demand at 50%
of met3 (0.68 um pitch, so 0.74 usable tracks per um).

.. list-table::
   :header-rows: 1

   * - Strip
     - Cell area
     - At 50% density
     - Track demand
     - Height
   * - North
     - 145,000 um2
     - 97 um
     - 109 tracks at the cut between lane 1 and the router: 148 um
     - 150 um
   * - South
     - 26,000 um2
     - 17 um
     - 38-bit broadcast along the strip: 52 um
     - 60 um
   * - Read channel
     - 365,000 um2
     - 245 um
     - SRAM read ports of both rows
     - the rest, 915 um

Every unit is held to a region of its own by the global placer. The clock,
repair and port buffers belong to no unit and are placed beside the cells
that they drive. Legalization may push a cell at a region's edge a few rows
over it. The floorplan check in CI fails when a unit's cell is not held to
its region, or lies more than 10 um outside it once placed.

.. list-table::
   :header-rows: 1

   * - Region
     - Outline
     - Units
   * - North
     - North strip east of the west margin
     - Lanes 0 to 3 under their pins, deskew, router, slices of zones 0 to 3
   * - South
     - South strip east of the west margin
     - Slices of zones 4 to 7 at their SRAMs' write faces
   * - Pipe p
     - Read channel between SRAM p and SRAM p + 4, to the middle of each gap
     - Readout, sorter and correlator p, and the read-face registers of zones
       p and p + 4
   * - Record
     - East 150 um of the read channel, beside the record pins
     - Record unit and its reset synchronizer
   * - Ring
     - West margin at the read channel's height, beside the ring pins
     - Ring unit with the core's configuration copy and status counters, and
       the ring, configuration and status reset synchronizers

The core clock enters at the southwest corner with the test pins. The ring
pins are on the west edge and the record pins on the east edge, both at the
read channel's height, and each lane's pins are on the north edge above its
SRAM column.
