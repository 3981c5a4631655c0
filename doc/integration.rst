Integration notes
=================

Rossland-ESR (``rossland_esr``) is delivered as one flat hard block in
sky130hd, 3178.60 x 1988.32 um, with its eight queue SRAMs inside. Its core
runs at 80 MHz on ``core_clk``, and the four lanes and the register ring run on
clocks of their own. This page tells you how to place, power, clock, reset and
test the block in the chip, and what the chip around it must provide. What the
ports do is in the interface document, and the plan behind them is in the
specification.

Every figure below was measured by ``make handoff`` on the final database of
run r26 (flow ``9450f7e``, RTL and constraints ``37a30f2``), unless another run
is named. Run r26 is run r25's layout, made from an empty build folder, with
its late ECO, final database and GDS made again by the flow of ``9450f7e``,
and ``make signoff`` was run on the result. The block is signed off on run
r26: sign-off ended in ``SIGNOFF PASS`` with 0.171 ns of setup slack and
2.259 ns on the record port's budget at ss and 0.046 ns of hold slack at ff,
and the project's checks passed. These are the views of release 1.1.2.

Views
-----

``make handoff`` writes the views into ``build/rossland_esr/handoff/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rossland_esr.gds``
     - Layout with the kit's cells and the SRAMs
   * - ``rossland_esr.lef``
     - Abstract with the signal pins, the met5 supply pins, and obstructions
       over the whole block from the wells to met4
   * - ``rossland_esr.v``
     - Final netlist, fill and tap cells included
   * - ``rossland_esr_ss_100C_1v60.lib``, ``rossland_esr_ff_n40C_1v95.lib``
     - Timing model of ``func`` at each corner
   * - ``rossland_esr_ss_100C_1v60.spef``, ``rossland_esr_ff_n40C_1v95.spef``
     - Parasitics, with maximum RC at ss and minimum RC at ff, extracted as
       sign-off extracts them
   * - ``rossland_esr_func.sdc``, ``rossland_esr_scan_shift.sdc``
     - Constraints of each mode, with the reference registers of the port
       budgets written out
   * - ``rossland_esr_func_clocks.txt``, ``rossland_esr_scan_shift_clocks.txt``
     - Clock insertion of each mode at each corner
   * - ``rossland_esr_pins.txt``
     - Pin places by group, and the supply straps
   * - ``rossland_esr_model_check.txt``
     - Timing model arcs against the flat block

Pins
----

Every signal pin lies on the block's edge, four routing tracks from the next
pin of its group. Spans are pin centres, measured along the edge from the southwest corner. Each
lane's pins sit above its own SRAM column, and the record port faces the
point-cloud processor on the east edge.

.. list-table::
   :header-rows: 1

   * - Pins, in order along the edge
     - Edge
     - Layer
     - Span (um)
   * - ``core_clk``, ``core_rst_n``
     - south, west to east
     - met2
     - 113.85 to 115.69
   * - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[11]``, ``scan_out[0]`` to ``[11]``
     - south, west to east
     - met2
     - 117.53 to 163.53
   * - Lane k: ``rx_clkk``, ``rx_rst_nk``, ``rx_ctrlk[0]`` to ``[3]``, ``rx_datak[0]`` to ``[31]``
     - north, west to east
     - met2
     - lane 0: 588.57 to 656.65, lane 1: 1331.93 to 1400.01,
       lane 2: 2005.37 to 2073.45, lane 3: 2748.73 to 2816.81
   * - ``rec_ready``, ``rec_valid``, ``rec_data[0]`` to ``[63]``
     - east, south to north
     - met3
     - 1035.30 to 1212.10
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_shift``,
       ``ring_capture``, ``ring_update``, ``ring_out``
     - west, south to north
     - met3
     - 970.02 to 986.34

A met2 pin is 0.14 um wide and 0.48 um deep, at a pitch of 1.84 um. A met3
pin is 0.30 um wide and 0.80 um deep, at a pitch of 2.72 um. The abstract
obstructs li1 and met1 to met4 over the whole block, so you can route across
it only on met5, between its supply straps.

Power
-----

The block's supply pins are its met5 straps, which run east to west across the
core. Join them to the chip grid on met5. The pitch and offsets below let you
line the chip's met5 straps up with them.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width (um)
     - Pitch (um)
     - Centre of the southmost strap (um)
     - Extent east to west (um)
   * - ``VPWR``
     - 72
     - 1.60
     - 27.20
     - 38.08
     - 10.12 to 3168.48
   * - ``VGND``
     - 72
     - 1.60
     - 27.20
     - 24.48
     - 10.12 to 3168.48

In run r26, sign-off put the block at 111.0 mW in the workload run at tt, of
which the eight SRAMs take 40.0 mW (their Liberty power plus the 0.56 mW that
sign-off adds to each). Its static IR drop was 0.025% on ``VGND`` and 0.017% on
``VPWR`` with ideal supplies on the met5 pins, so the drop in your grid comes
on top.

Clocks
------

All six clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Uncertainty, setup and hold (ns)
     - Port budgets count from
   * - ``core_clk``
     - 80 MHz, 20 MHz in scan shift
     - 0.4, 0.05
     - the mean arrival at the block's registers
   * - ``rx_clk0`` to ``rx_clk3``
     - 20 MHz
     - 1.5, 0.05
     - the clock at the pin
   * - ``ring_clk``
     - 25 MHz
     - 1.0, 0.05
     - the clock at the pin

The record port's budgets count from the mean arrival of ``core_clk`` at the
block's registers. To balance the point-cloud processor with the block, deliver
``core_clk`` to the block's pin earlier than to the processor's registers by
the mean insertion below. The figures are rising edges from the pin, driven by
a ``sky130_fd_sc_hd__buf_4`` as the constraints assume, to the register clock
pins (SRAMs and clock gates left out), with each corner's parasitics.

.. list-table:: Insertion in ``func`` (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Earliest
     - Mean
     - Latest
     - Spread
   * - ``core_clk``
     - ss_100C_1v60
     - 9,720
     - 2.890
     - 3.081
     - 3.270
     - 0.380
   * - ``core_clk``
     - ff_n40C_1v95
     - 9,720
     - 1.094
     - 1.201
     - 1.277
     - 0.183
   * - ``rx_clk0`` to ``rx_clk3``
     - ss_100C_1v60
     - 651 each
     - 1.804 to 1.958
     - 1.885 to 2.048
     - 1.975 to 2.275
     - 0.172 to 0.317
   * - ``rx_clk0`` to ``rx_clk3``
     - ff_n40C_1v95
     - 651 each
     - 0.633 to 0.680
     - 0.663 to 0.712
     - 0.690 to 0.811
     - 0.057 to 0.131
   * - ``ring_clk``
     - ss_100C_1v60
     - 697
     - 1.774
     - 1.845
     - 1.942
     - 0.168
   * - ``ring_clk``
     - ff_n40C_1v95
     - 697
     - 0.667
     - 0.693
     - 0.726
     - 0.059

The timing model gives the ``core_clk`` tree from a sharp edge at the pin,
without the driver: 2.462 to 2.835 ns at ss and 0.942 to 1.106 ns at ff. The
difference is the ``buf_4`` and its slew, for which the last buffer of your own
tree stands in. The registers on the port paths arrive within 0.186 ns of the
mean at ss (sign-off allows 0.5 ns). Every tree is within the specification's
insertion and skew limits at ss and ff.

Each lane and the ring have trees of their own. Their budgets count from the
clock at the pin, because those clocks arrive with their data, so you need not
balance them with anything. Route each clock with its own data instead, so that
the data stays inside its window at the pin.

In ``scan_shift`` every tree hangs from the ``core_clk`` pin through the lane
and ring test muxes. Over all 13,021 registers the insertion is 2.890 to 4.444
ns (mean 3.317) at ss and 1.094 to 1.665 ns (mean 1.279) at ff.

Port budgets
------------

The constraints assume that a ``sky130_fd_sc_hd__buf_4`` drives every input
and that every output drives 20 fF. They hold every pin to a 0.75 ns slew and
time with 5% on-chip variation early and late (10% on the SRAMs).

.. list-table:: ``func``, ``core_clk`` at 12.5 ns
   :header-rows: 1

   * - Ports
     - Reference
     - Delay (min, max)
   * - ``rx_datak``, ``rx_ctrlk``
     - ``rx_clkk`` at the pin
     - input 0, 22 ns
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - ``ring_clk`` at the pin
     - input 0, 18 ns
   * - ``ring_out``
     - ``ring_clk`` at the pin
     - output 0, 18 ns
   * - ``rec_ready``
     - mean ``core_clk`` arrival
     - input 0, 6.0 ns
   * - ``rec_valid``, ``rec_data``
     - mean ``core_clk`` arrival
     - output 0, 5.5 ns
   * - ``scan_in``
     - mean ``core_clk`` arrival
     - input 0, 2.5 ns
   * - ``scan_out``
     - mean ``core_clk`` arrival
     - output 0, 2.5 ns
   * - ``core_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3``, ``ring_rst_n``
     - asynchronous
     - 10 ns maximum delay, no hold check
   * - ``test_mode``, ``scan_en``
     - static
     - held at 0 by case analysis

In ``func`` chains 0 to 4 do not shift, so ``scan_in[0]`` to ``[4]`` and
``scan_out[0]`` to ``[4]`` carry only a 10 ns bound into and out of the lane
and ring domains, without a hold check.

In ``scan_shift`` ``core_clk`` runs at 50 ns and ``test_mode`` is held at 1.
Every other pin, the resets and the unused ``rx_clk`` and ``ring_clk`` pins
included, has an input or output delay of 0 to 10 ns (a fifth of the period)
against the mean ``core_clk`` arrival.

Resets
------

At power-on, hold every reset low together for at least 200 ns (four
``rx_clk`` cycles) with every clock running, then release them in any order.
This also clears the ring configuration register to its power-up values,
which happens only while ``core_rst_n`` and ``ring_rst_n`` are low together.
A reset of one domain alone is allowed at any time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Synchronizer
   * - ``core_rst_n``
     - 2 ``core_clk`` cycles
     - Asserts at once and releases at the second edge. The record unit and
       the core status counters take it synchronized on both edges.
   * - ``rx_rst_nk``
     - 2 ``rx_clkk`` cycles, with ``rx_clkk`` running
     - Synchronized on both edges. The flush of the lane buffer starts at the
       second ``rx_clkk`` edge after the pin falls, and the lane joins at its
       first shot marker after the flush that is not behind the current shot.
   * - ``ring_rst_n``
     - 3 ``ring_clk`` cycles
     - Synchronized on both edges. The first ring command taken is the one
       at the third rising ``ring_clk`` edge after release.
   * - Every reset together
     - 200 ns, with every clock running
     - Power-on, as above

The rules behind these are in the interface document, section Resets, and in
the specification, section Clocks, modes and resets.

Scan
----

The twelve chains each stay in one clock domain, and none of them inverts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
   * - 0 to 3
     - ``rx_clk0`` to ``rx_clk3``
     - 651
   * - 4
     - ``ring_clk``
     - 697
   * - 5 to 11
     - ``core_clk``
     - 1,388, or 1,389 for chains 6, 8, 10 and 11

To shift the chains:

1. Hold ``test_mode`` at 1. Every lane and ring domain then runs on
   ``core_clk`` through its test mux, and every reset synchronizer passes its
   pin straight through, so hold every reset pin high. The ``rx_clk`` and
   ``ring_clk`` pins are unused.
2. Set ``scan_en`` to 1. This also opens every clock gate.
3. Run ``core_clk`` at 20 MHz. Change ``scan_in`` between rising edges (the
   scan testbench changes it at the falling edge) and read ``scan_out``
   before the next rising edge. A bit shifted into chain n appears at
   ``scan_out[n]`` after as many rising edges as the chain has flops.

``make check-scan`` shifted all twelve chains through the final netlist of run
r26 this way with every compared bit right, and every one of the 13,021 scan
flops took its scan input at every edge. The scan stage writes the chain
order into ``build/rossland_esr/reports/scan_chains.tsv``. Only shifting is
constrained. The constraints have no capture mode.

Timing model
------------

The timing model covers ``func`` at one corner a file, each written in an
OpenROAD session of its own. It is written from the ``func`` constraints
without their driving cells, because the writer would otherwise count the
clock pin's driver into every arc. The writer also leaves out the port delays,
the loads and the derates. Use the model as follows:

- Apply your own on-chip variation at the chip level.
- Time the chip with propagated clocks. With ideal clocks, OpenSTA takes the
  model's clock tree arcs off its clock-to-output arcs.
- Each output has one clock-to-output arc, taken from its latest path, so an
  output can change earlier than the model shows. At ``rec_data[0]`` the flat
  block changes 4.009 ns after the clock at the pin at ss, where the model
  says 5.827 ns (1.470 against 2.150 ns at ff). Check hold into the
  point-cloud processor with the earliest figures of
  ``rossland_esr_model_check.txt``, or with the netlist and SPEF.

The model check compares twelve ports and the six clock trees with the flat
block at each corner, both without derates and with the same parasitics.

.. list-table::
   :header-rows: 1

   * - Arcs
     - Model against flat block
   * - Setup and hold, input to clock pin
     - equal within 0.001 ns
   * - Clock tree, earliest and latest
     - equal within 0.001 ns
   * - Clock to output, latest
     - 0.018 to 0.057 ns later in the model, which drives the net's lumped
       capacitance
   * - Clock to output, earliest
     - up to 1.819 ns later in the model at ss, 0.680 ns at ff

SRAM model
----------

The SRAM (``sky130_sram_2kbyte_1rw1r_32x512_8``) has a typical Liberty view
only, so every corner reads that one view, and the constraints derate its arcs
by 10% early and late. Figures that rest on it are estimates: the read and
write paths through the SRAMs, the clock arrival at their clock pins and their
share of the power. The timing model carries no derate, so it has no SRAM
derate either. The flow reads a copy of the view without its 0.04 ns slew
limit on the address and mask pins, which no kit cell meets, and holds those
pins to the block's 0.75 ns instead.

Building the views
------------------

Run ``make handoff``. It builds the final database and GDS first if their
inputs changed, writes the views from the final database, and then reads each
view back with the tool that consumes it. Each check prints ``PASS`` or
``FAIL``, and the target fails on any ``FAIL``, also when a check can't run.
``HANDOFF_THREADS`` (4 unless set) sets the threads of every session. On the
r26 database the views took 6 min 9 s to write and the read-back 2 min 47 s.

.. list-table::
   :header-rows: 1

   * - View
     - Read back by
     - Passes when
   * - LEF
     - OpenROAD, beside the final database
     - Every port is in the LEF with the database's layer and rectangle.
       ``VPWR`` and ``VGND`` are on met5 only, one shape for each strap.
       met1 to met4 are obstructed over the whole block and met5 is not.
   * - Netlist
     - OpenSTA
     - It links, with as many instances as the database (487,009 in run r26). Only fill
       and tap cells, which have no Liberty view, stay black boxes.
   * - SPEF
     - OpenSTA, on the netlist
     - It reads without a warning, and only ties and unloaded outputs lack
       parasitics (319 drivers at each corner in run r26, all tie cells or
       outputs that drive nothing).
   * - SDC
     - OpenSTA, on the netlist
     - It reads without a warning, so every name matches, and it defines the
       mode's clocks.
   * - Timing model
     - OpenSTA, against OpenROAD on the flat database
     - It reads without a warning. Setup, hold and clock tree arcs lie within
       0.010 ns of the flat block, and the latest clock to output within
       0.100 ns.

``make handoff-check`` checks the views as they stand. With ``HANDOFF_FAULT``
set to ``lef``, ``netlist``, ``spef``, ``sdc`` or ``liberty`` it checks a
damaged copy of that view instead (a pin removed, an instance removed, a net's
parasitics removed, a pin renamed, or the ss model cut in half), and each of
the five fails.

What was not run
----------------

- There is no typical corner view, and no timing model of ``scan_shift``.
- The GDS is copied, not read back. Sign-off's DRC and LVS passed on it in run
  r26.
- The abstract was not placed in a chip, and the timing model was not used in
  a chip-level timing run.
- The model check compares twelve ports at each corner, not every port.
- The SDC check covers names and clocks. It does not compare the written
  constraints' timing with that of the source constraints.
