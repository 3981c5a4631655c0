Final pass to GDS and the whole sign-off run
============================================

The pass of commit ``71ddce0`` (flow) on the netlist synthesized with
``-nofsm``, at eight threads, from synthesis to GDS. Stage times:

.. code-block:: text

   synth 42 s, global_place 526 s, cts 154 s, shift_hold 69 s, repair 48 s,
   balance 285 s, global_route 750 s, route 2529 s, eco_func 1501 s,
   eco_scan_shift 1413 s, final 97 s, gds 10 s

A first start of this pass was stopped in the tree stage; the stages that
were running went on in the background and wrote a balanced database from
the old netlist, newer than its key, which the restarted run then took as
current at global route. That run was stopped, the stale databases removed,
and the pass repeated from the balance stage. A stage key does not protect
against a database that a stopped run writes later: stop the openroad
process as well as make.

Stages
------

- Clock trees: 1,159 clock cells; leaves of at most 16 flops, split while
  their flops spread over 150 um. The taps, kept at ``clkbuf_8`` or
  ``clkbuf_16`` and slowed at their cluster cells, balanced less well than
  before: on global routes the core taps came to 3.443 ns with the farthest
  0.516 ns off, and the ring taps to 3.592 ns with the farthest 0.720 ns off
  (lanes 0.127 to 0.168 ns).
- Global route: 140 SRAM inputs and 8 SRAM outputs buffered beside the
  SRAMs; no overflow; after repair setup +0.01 ns and hold +0.01 ns at ss on
  global routes; 6,229 diodes at global route in five rounds.
- Detailed route: 42 minutes with the one antenna round; no router
  violation; 78 antenna nets after routing, 4 after the round.
- ECO in ``func`` on the flow's extraction: 193 slew and 4 capacitance
  misses repaired (51 buffers), 14 setup endpoints within the 0.15 ns margin
  brought to +0.179 ns, 32 hold buffers; 5,875 nets rerouted; antennas 14,
  4, 1 over two repair rounds.
- ECO in ``scan_shift``: 101 slew misses (11 buffers), hold -0.444 ns on
  ``u_cfg_rst/stage2`` brought to +0.052 ns (2 buffers); 1,148 nets
  rerouted, once more after a pin without an access point
  (``g_zone[4].u_slice/count[76]$_DFFE_PN0P_/RESET_B``); antennas 6, 1, 1.

Sign-off
--------

See the README's table for each figure and signoff/pending for each miss.
The verdict and the failing items are copied below from the run of this
database (``signoff run signoff/rossland_esr.toml``, six cores).

.. code-block:: text

   PASS  lock, design, size, structure, bench, equiv, crossings, coverage,
         placement, grid, parasitics, corners, power, macros, gatesim (24 of 24),
         constrained, exceptions, sdc, ir, routing, rtl (7 of 7), mutants, lvs,
         drc (2368 s), goals
   FAIL  antenna    1 net: g_pipe[3].u_readout/tok_tag_q[1] on met1 (ratio 466.33, at most 400.00)
   FAIL  electrical slew/func/ss_100C_1v60: 1154 pins over; worst u_record/wire1013/A 3.582 ns
                    capacitance/func/ss_100C_1v60: 4 pins over; worst u_record/wire6555/X 195.6 fF (at most 81.49)
   FAIL  slack      setup/func/ss_100C_1v60: -0.18416 ns, u_router/bc_word[10]$_DFF_P_/Q to
                    g_zone[7].u_slice/count[15]$_DFFE_PN0P_/D; 17 of 25892 endpoints miss, by 1.569 ns in all
   FAIL  clocks     port_skew/func/ss_100C_1v60/core_clk: 0.50751 ns (at most 0.5)
                    port_skew/scan_shift/ss_100C_1v60/core_clk: 1.8426 ns (at most 1.5), u_ring/segment[3] at 5.039
   ERROR record     runs/signoff.csv has no row for rossland_esr: run once with --record, and commit it
   figures: synth_cells=46746 die_area_um2=6.3201e+06 cell_area_um2=7.4482e+05 power_mw=141.73
            setup_slack_ns=-0.18416 hold_slack_ns=0.040413
   SIGNOFF FAIL rossland_esr (not signed off): 25 passed; failed: antenna, slack, clocks, electrical, record

Hold is met in both modes at every corner (worst +0.040 ns at ff), and the
``scan_shift`` hold miss of r08b is gone. Clock-pin slew at tt is 128 ps
worst (limit 150). IR drop 0.05%, power 141.7 mW.

The project's checks on the same database: ``make check-clocks`` FAIL
(``core_clk`` skew 1.015 ns, ``ring_clk`` 0.905 ns at ss; lanes pass;
``runs/clock_trees.txt``), ``make check-gray`` PASS (``runs/gray_buses.txt``),
``make check-scan`` PASS (12 chains shifted through the final netlist),
``make check-xstate`` PASS, ``make check-util`` PASS (45.97% as specified).

Still open, with their diagnosis for the next pass: the setup path from the
router to zone 7 needs the flow's extraction brought nearer sign-off's
maximum-RC one (or a larger margin); the slew misses sit on a repair buffer
chain in the record unit and on scan enable leaves that the ECO's reroute
lengthened; the clock skew needs a delay cell ladder ahead of each strong tap
instead of weaker tap drivers.
