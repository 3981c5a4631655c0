First routed passes and the first whole sign-off run
====================================================

Two passes reached detailed routing and a GDS on the trial netlist. The
first (``r08a``) ran the flow as it stood after run ``r07``; the second
(``r08b``) added the fixes that its sign-off run called for. Both ran at
eight threads.

Pass r08a
---------

Detailed routing took 31 minutes and left 81 nets over the antenna rule,
which three rounds of diode repair and rerouting brought to 2, each round
costing about 10 minutes. A partial sign-off run on its GDS stopped where
the final netlist could not be read, and then, with that fixed, failed on:

.. code-block:: text

   ERROR rtl   ... final.v:63298: ERROR: Cannot add cell `\core_clk_channel_east'
               because a signal with the same name was already created
   ERROR gatesim  the synth netlist lacks the RTL's ports rx_data0, rx_data1, ...
   FAIL  antenna  g_zone[1].u_ram/net4618 on met3 at g_zone[1].u_ram/u_sram/addr1[6]
                  (ratio 459.20, at most 400.00), ... addr1[4] (ratio 501.87)
   FAIL  electrical  slew/func/ss_100C_1v60: 14716 pins over; worst
                  g_lane[3].u_rx_rst/scan_en_unit_buffer/A 15.14 ns (at most 0.75)
   FAIL  slack  setup/func/ss_100C_1v60: -0.38249 ns, u_router/bc_word[10] to
                  g_zone[7].u_slice/count[18]; 51 of 25909 endpoints miss

Diagnosis and fixes, all in pass r08b:

- The clock cells' output nets carried their cells' names, which a Verilog
  netlist and a SPEF file cannot hold. The route stage now renames such nets
  before routing.
- ``splitnets -ports`` had split every bus port into bit ports. Synthesis
  now keeps whole buses, and the scan stitching finds a port bit by either
  name.
- An SRAM address net of 100 pins ran its last stretch on met3 into the SRAM
  pin, whose gate area the kit's LEF leaves out (the run-time copy gives
  each input 0.06 um2). Each SRAM input on a net that spans more than 300 um
  now gets a ``buf_2`` 5 um outside the SRAM edge at global route (134
  inputs).
- The scan enable and test mode nets were never buffered: ``func`` holds both
  by case analysis and ``scan_shift`` holds ``test_mode``, and the resizer
  leaves a constant net out. The ``shift_hold`` stage now runs
  ``repair_design`` with the case analysis lifted (408 slew and 2 capacitance
  misses repaired, 413 buffers).
- Repair on the global routes had stopped inside the router's incremental
  mode (``GRT-0228``); it now repairs outside it and legalizes inside it.

Pass r08b
---------

The taps were sized again on global routes (stage ``balance``):

.. code-block:: text

   Taps of core_clk balanced to 3.352 ns, the farthest 0.251 ns off
   Taps of ring_clk balanced to 2.852 ns, the farthest 0.119 ns off
   Taps of rx_clk0  balanced to 1.962 ns, the farthest 0.090 ns off
   Taps of rx_clk3  balanced to 2.336 ns, the farthest 0.111 ns off

Global route had no overflow on any layer. On its routes, before repair,
setup at ss in ``func`` read -1.22 ns (TNS -54.8 ns) and hold -0.48 ns;
``repair_design`` fixed 769 slew and 38 capacitance misses, then

.. code-block:: text

      Iter | Resized | Inserted |    WNS   |   StTNS  | Viol Endpts
        0* |       0 |        0 |   -0.811 |    -19.0 |    208
     final |      35 |        4 |    0.096 |     -5.7 |      0
   [INFO RSZ-0032] Inserted 11 hold buffers.
   worst slack max 0.06
   worst slack min 0.05

Antenna repair at global route put 6,883 diodes in five rounds (3,394 in the
first). Detailed routing took 26 minutes with no router violation left; 78
nets broke the antenna rule after it, then 5, 1 and 1 after three rounds of
repair, so the stage took 57 minutes in all.

The whole sign-off run on this routed database, without an ECO, took 22
minutes at four cores:

.. code-block:: text

   PASS  size, structure, equiv, crossings, coverage, placement, bench, grid,
         parasitics, corners, power, constrained, exceptions, sdc, ir, macros,
         routing, lvs, gatesim (24 of 24)
   FAIL  antenna   1 net: g_pipe[1].u_readout/net1531 on met1 (ratio 413.57, at most 400.00)
   FAIL  electrical  slew/func/ss_100C_1v60: 2646 pins over; worst
                     u_ring/segment[35]$_DFFE_PN0P_/SCE 4.301 ns (at most 0.75)
                     capacitance: core_clk_tap_1_south_2/X 101.4 fF (at most 81.49),
                     g_zone[4].u_ram/u_sram/dout1[0] 42.81 fF (at most 27.56)
   FAIL  slack     setup/func/ss_100C_1v60: -0.12455 ns; 10 of 25906 endpoints miss
                   hold/scan_shift/ss_100C_1v60: -0.83174 ns, scan_in[4] to
                   u_ring/ring_cfg[41]$_DFFE_PN0P_/SCD
   FAIL  clocks    slew/func/tt_025C_1v80: 1842.8 ps (at most 150),
                   u_ring/segment[3]$_DFFE_PN0P_/CLK; 179 of 12710 pins over
                   port_skew/func/ss_100C_1v60/ring_clk: 1.4282 ns (at most 1.2)
   FAIL  rtl       232 of 12861 registers' next states differ from the RTL:
                   g_pipe[0].u_corr.record[0], ...

Diagnosis and fixes for the next pass (``r10``):

- ``rtl``: synthesis had extracted the correlators' ``record`` state
  register and re-encoded it, so three registers of the netlist had no
  partner in the RTL and every register that reads them differed. Synthesis
  now runs with ``-nofsm``, which keeps each state register as written.
- ``clocks``: the ring leaf ``ring_clk_tap_0_leaf_0`` drove 16 flops near it
  and four placed 500 um to the south (813 fF, 2.66 ns slew at ss). Leaves now
  hold at most 16 flops and are halved again while their flops spread over
  more than 150 um. The other pins over 150 ps at tt sat on leaves of 19 to
  21 flops (core slices, lane entries), at 153 to 208 ps.
- ``electrical``: the scan enable leaves had picked up antenna diodes and
  routed wire after their repair at placement. The repair at global route and
  in the ECO now lifts the case analysis as the ``shift_hold`` stage does.
  The taps that the balance step had weakened to ``clkbuf_4`` drove feed
  wires of up to 1 mm; taps now stay at ``clkbuf_8`` or ``clkbuf_16`` and a
  tap that arrives early is slowed at its cluster cell, which drives short
  wires only.
- ``slack``: the setup misses are the routed wires' (0.1 ns worse in
  sign-off's maximum-RC extraction than in the flow's); the ``scan_shift``
  hold miss grew when the ring tree was rebalanced on global routes, after
  the shift hold repair. Both go to an ECO stage on extracted parasitics,
  in ``func`` (slew, setup with a 0.15 ns margin, hold) and then in
  ``scan_shift`` (slew, hold).
- ``antenna``: one logic net after three rounds; the ECO stage repairs
  antennas again after its own routing.

ECO trial (r08c)
----------------

A first ECO script ran on the r08b routed database in ``func`` alone, with a
0.03 ns setup margin on the flow's own extraction (OpenRCX with the
platform's rules), which read setup at -0.03 ns where sign-off read
-0.12 ns. Its incremental detailed route stopped on pins that had no
access point (``DRT-1231``, ``u_ring/segment[117]$_DFFE_PN0P_/RESET_B``
among them), where wires routed before hemmed in a pin of a rerouted reset
net; rerouting the wires of every cell on the touched nets, and dropping
those of a whole net's cells when the router still stops, let it finish.
Sign-off on the result (``slack``, ``electrical``, ``clocks``, ``antenna``,
``routing`` only):

.. code-block:: text

   FAIL  slack  setup/func/ss_100C_1v60: -0.12207 ns; 6 of 25909 endpoints miss
                hold/scan_shift/ss_100C_1v60: -0.85477 ns, scan_in[4] to u_ring/ring_cfg[41]
   FAIL  electrical  slew/func/ss_100C_1v60: 1754 pins over; worst
                u_ring/segment[35]$_DFFE_PN0P_/SCE 4.317 ns

The margin was too small for the difference between the two extractions,
and the case analysis left the scan enable out of the repair. The ECO stage
of the next pass uses a 0.15 ns setup margin, lifts the case analysis, and
runs a second round in ``scan_shift``.
