Run r18: slew repaired with margins and after the diodes
========================================================

Run r15 ended with 2,855 pins over the 0.75 ns slew limit at ss, 3 over
capacitance and 9 nets over the antenna rule, and its ECO could not route
its repairs. This run finds the causes on r15's databases, changes the
global-route and routed stages, and takes the design from the balanced
clock trees of r15 (placement, scan chains and trees unchanged) through
detailed routing and sign-off. Flow of commits ``18b8e74`` to ``d285eff``,
RTL of ``7d47c83``.

Causes
------

The 2,855 pins lie on 432 nets. Read on r15's final database with
sign-off's parasitics at ss, the worst are single-load nets behind the
long-wire buffers that placement's repair put in, a millimetre or more
long, with dozens of diodes at their load:

.. code-block:: text

   net                 driver    diodes  wire pF  slew at load
   net4604             buf_16      73     0.341    1.493 ns   (1.17 mm)
   u_router/net4507    buf_12      44     0.382
   net6213             buf_16      31     0.418
   g_zone[1].u_slice/wr_data[17]  sdfxtp_1, 20 diodes at one SRAM pin,
                                  0.126 pF against 0.103, 2.444 ns

Three causes:

- The global-route stage repaired slew before its antenna repair, and the
  repair's five rounds added 8,841 diodes (4,096 in the first round, then
  2,090, 1,228, 822 and 605; up to 73 on one load), whose pins and
  wires came after the last repair. On that stage's own estimate its database
  already had 1,188 pins over the limit.
- The stage estimated wires with the platform's typical values, while
  sign-off extracts with the kit's maximum RC rules. Over the 325 pins
  that both called over the limit, diodes left out, sign-off's slew was
  0.96, 1.01, 1.10, 1.14 and 1.23 times the estimate at the 10th, 25th,
  50th, 75th and 90th percentiles.
- The routed stage's three antenna rounds called ``repair_antennas``, which
  judges the global routes: after detailed routing ``check_antennas`` found
  108 nets over the rule, and ``repair_antennas`` 251 nets on the global
  routes, not the same ones. ``zone_map[94]``, 500 um long on met3 to a mux
  input, got no diode in any round and ended at ratio 603 against 400.

The ECO probe
-------------

The ECO of r15 was run again on r15's routed database with two changes:
only the nets whose pins changed lose their wires (not every net of every
cell on them), and the decoupling cells stay free to move. Its repair
changed 150 cells (118 resized, 28 buffers, 4 hold buffers), legalizing
moved one up to 64 um, and 533 nets were rerouted. The router stopped once
on ``g_zone[6].u_slice/count[18]$_DFFE_PN0P_/RESET_B`` without an access
point, as in r15, and after that net's wires were dropped it went from
16,383 violations to 5,419 in 8 iterations and stayed there; the probe was
stopped. In r15's report of the same ECO, 5,456 of the 9,881 violations lay
at y 1,800 to 2,000 um, most of them shorts on met1, and the nets with the
most were the long-wire nets with 33 to 44 diodes.

Fixes
-----

- The global-route stage repairs slew and capacitance with margins of 25%
  and 20% (``REPAIR_SLEW_MARGIN``, ``REPAIR_CAP_MARGIN``), from the 90th
  percentile above. The scan enable tree, held from repair since the scan
  stage, is released for these repairs alone: with it held, 14 of its leaf
  nets, up to 450 um across, stayed over the limit.
- The stage repairs slew and capacitance again after the diodes, and
  timing after each of the two repairs: without the second timing repair a
  hold miss of 0.35 ns came back on ``rx_data1[10]``.
- Before each estimate from global routes the stage estimates from
  placement. Two runs stopped on EST-0104 (inconsistent parasitics state),
  since cells joined to the supplies by ``global_connect`` outside a repair
  leave nets marked invalid that an estimate from global routes does not
  clear; a probe with one added cell reproduced the stop, and the estimate
  from placement cleared it.
- The routed stage's antenna rounds put diodes beside the pins that
  ``check_antennas`` names on the detailed routes, one more for a pin in
  each round that names it again, and legalize the diodes alone, with the
  decoupling cells free (``flow/antennas.tcl``). On r15's routed database
  the 14 pins of the 9 nets got 14 diodes, the farthest 48 um from its pin.
- The ECO, still off, drops the wires of every signal net after its edits
  and routes the whole block on the updated global routes.

- A stage of its own, ``route_hold``, repairs hold in ``scan_shift`` at
  both corners on the saved global routes before detailed routing. The
  global-route stage repairs timing in ``func`` alone, and its slew repairs
  had sized cells on shift paths: the removal check of
  ``g_lane[2].u_lane/lane_req`` from ``rx_rst_n2`` read -0.213 ns at ss on
  the global routes, against +0.102 ns in r15.

Results on global routes
------------------------

Pins over the slew and capacitance limits at ss on the stage's own
estimate, without margin, in ``func`` with the scan enable and test mode
held at 0 (``sta::max_slew_violation_count``):

.. list-table::
   :header-rows: 1

   * - Step
     - Slew
     - Capacitance
   * - before the first repair
     - 2,219
     - 20
   * - after it (2,845 cells resized, 756 buffers)
     - 2
     - 0
   * - after the antenna repair (8,049 diodes in five rounds, 638 jumpers)
     - 211
     - 0
   * - after the second repair (93 resized, 64 buffers)
     - 36
     - 0

The 36 pins left lie on two nets: ``u_router/net4468`` (0.78 ns, a
``clkbuf_16`` with 33 diodes at its load) and the clock net
``core_clk_tap_1_north_2`` (0.78 ns, as in r15). In r15 the stage ended
with 1,188 pins over the limit on the same estimate.

Timing at the end of the stage, on its estimate at ss: setup -0.06 ns (tns
-0.09), hold +0.04 ns in ``func``; r15 read -0.01 and +0.04. The core tree
read 1.269 to 1.622 ns at ff, the same as r15. ``route_hold`` found 9 hold
endpoints in ``scan_shift``, worst -0.213 ns, and added 6 hold buffers:
worst hold +0.05 ns, setup +2.05 ns in that mode.

Detailed route
--------------

The route stage took 58 minutes at 8 threads (93 in r15), while a CI run
shared the machine. Detailed routing went from 47,529 violations to none in
14 iterations; 4,303,344 um of wire and 548,508 vias. The antenna rounds,
each a diode beside every pin that ``check_antennas`` named and a detailed
route:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets over the rule before
     - Pins
     - Diodes
   * - 1
     - 110
     - 128
     - 128
   * - 2
     - 16
     - 16
     - 31
   * - 3
     - 5
     - 5
     - 15
   * - 4
     - 3
     - 3
     - 12
   * - after round 4
     - 2
     -
     -

The two left: ``net2734`` at ``g_pipe[2].u_corr/fault_count[5]$_DFFE_PN0P_/RESET_B``,
424.25 against 400 on met1, with no diode joined below met2, and ``net3436``
at ``g_zone[0].u_slice/word[9]$_DFF_P_/D``, 5,938.42 against 5,581.88 on met3.
A stage of its own (``route_antennas``) runs up to four more rounds on the
routed database, starting at two diodes a pin. Its first run stopped when
the router found no access point for
``g_zone[6].u_slice/count[18]$_DFFE_PN0P_/RESET_B``, a pin untouched by the
round, as the ECO probe on r15 had; the stage now drops that net's wires and
routes again.

The ECO on the routed database
------------------------------

The ECO's ``func`` round was run on a copy of this run's routed database
with parasitics extracted by its own stage (maximum RC at ss). It read
setup +0.42 ns and hold +0.05 ns; ``repair_design`` reported 17 nets over
the slew limit (RSZ-0034) and changed no cell, and no setup or hold
endpoint was over. So the ECO stays off: on this database it has nothing
that it can mend.

Late antenna rounds
-------------------

``route_antennas`` on the routed database: round 1 put 4 diodes at the 2
pins; the router stopped once on
``g_zone[6].u_slice/count[18]$_DFFE_PN0P_/RESET_B`` without an access point,
the wires of its net ``net2695`` were dropped, and it routed clean. One pin
was left; round 2 put 3 diodes there, and ``check_antennas`` then found no
net over the rule.

Sign-off
--------

``make signoff-flow SIGNOFF_FLAGS=--record`` on the final database of this
run (ECO off, so the final database is the late antenna stage's):

.. code-block:: text

   SIGNOFF FAIL rossland_esr (not signed off): 27 passed; failed: antenna; open: electrical
   FAIL  antenna      1 of 2 items passed
         fail pending/nets: nothing fails under the pending row rossland_esr:antenna:nets: remove the row
   OPEN  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 298 pins over; worst ANTENNA_3962/DIODE 1.225 ns (at most 0.75)
         fail slew/func/tt_025C_1v80: 57 pins over; worst ANTENNA_3962/DIODE 0.8839 ns (at most 0.75)
         (the same in scan_shift; none at ff)
   PASS  slack 48 of 48, clocks 25 of 25, parasitics, corners, placement,
         routing, grid, macros, power, ir, drc, lvs, gatesim, equiv, rtl, ...

A first sign-off, on the routed database before the late antenna rounds,
gave the same slew figures and failed the capacitance row, under which
nothing failed any more (no pin over capacitance at any corner), and left 2
antenna nets open. Both rows are removed; ``signoff run --only antenna,electrical`` on the same
database then passed ``antenna`` and left ``electrical`` open on slew alone.
``make checks`` passed clocks, Gray buses, scan, four-state run and
utilization (49.30% with the cells that the flow adds), and failed the lane
flush check on the same four flushes as run r16. The hand-off views were
written again and every read-back passed. The slew row stays, with this
run's figures: the worst nets each carry 22 to 33 diodes from the
global-route stage, eight single-load nets of 670 to 1,050 um behind
long-wire buffers (seven in the router, one in pipe 0's readout) and two
SRAM tie nets of ``g_zone[1]`` from a ``conb_1`` about 480 um away.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r18
   * - pins over slew at ss / tt / ff
     - 2,855 / 682 / 19
     - 298 / 57 / 0
   * - worst slew at ss
     - 2.444 ns
     - 1.225 ns
   * - pins over capacitance
     - 3
     - 0
   * - nets over the antenna rule
     - 9
     - 0
   * - setup, worst of both modes
     - +0.486 ns
     - +0.421 ns
   * - hold, worst of every mode and corner
     - +0.051 ns
     - +0.051 ns
   * - power, workload at tt
     - 145.2 mW
     - 145.4 mW
   * - Gray buses, worst spread and delay
     - 0.781, 4.609 ns
     - 0.755, 4.563 ns

What failed or went unchecked
-----------------------------

- The slew limit is still missed on 298 pins at ss. Not tried: fewer
  antenna rounds at global route, so that diodes do not pile up on one
  load; tie cells beside the SRAM pins that they hold; and an ECO that
  buffers these ten nets by hand, since ``repair_design`` changed none.
- The ECO with its whole-block reroute was never run to its end: on this
  run's database its repair changed nothing, so the reroute was not
  reached.
- The record of a later clean-clone ``make signoff`` was not made for this
  run; the flow was resumed from run r15's balanced database with ``make
  -o`` on the earlier keys, and its synthesis, floorplan and grid stages
  ran again once, by a stray make, with identical results (the synthesized
  netlist compared equal byte for byte).
