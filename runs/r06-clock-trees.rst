Designed clock trees
====================

The clock tree stage builds every tree by script, without the tree builder,
and then sizes the taps on the built trees. It runs on the stitched
database, times ss_100C_1v60 and ff_n40C_1v95 on placement parasitics, and
counts the SRAM clock pins as sinks.

Core tree
---------

The trunk is made of ``clkinv_16``. An inverter on 1.3 to 2.3 mm of met3
switches in about 0.5 ns at ss_100C_1v60, where a ``clkbuf_16`` on the same
wire takes 0.6 to 0.7 ns and turns its slew over more slowly. One inverter
sits at the southwest pin and drives the spine north along the west margin.
A second at the spine's north end drives the channel trunk east. The station
drivers follow: a pair at the west gap, one for the west margin and the west
gap and one for the middle gap, and one at the east gap for the east gap and
the east clearance. A pair of drivers with a common input, each driving
half of the taps, replaces the paired trunk drivers of the plan, since two
drivers on one net short each other's outputs.

Each station feeds taps of at most ``CLOCK_TAP_SIZE`` (200) flops, cut by
strip (north, channel, south) and then in halves across the longer side of
their box. Every tap is a ``clkbuf`` at its station that drives a feed wire,
through the gap for the strips, to the two cluster levels: a ``clkinv_16`` at
the middle of the tap's flops, and ``clkbuf_16`` leaves of at most 20 flops.
Every path to a flop passes exactly four inverters. An SRAM clock pin gets
the same number of stages, the last two beside the pin, with a delay cell
allowed as its leaf, since the pin loads its stages far less than 20 flops.

The tree builder was tried below the taps first (``clock_tree_synthesis
-clk_nets`` on the tap nets). It always adds a root buffer and at least one
H-tree level, so that some taps got three levels and some four, and the
flops spread from 3.03 to 3.97 ns. It also moves the driver of each net it
builds to the middle of the sinks unless that driver is fixed, which
stretched the station nets to 16 loads over 2 mm and a 1.1 ns slew.

The taps are then sized in rounds of one step along a ladder
(``clkbuf_1`` to ``clkbuf_16``), with new placement parasitics after each
round, to meet the latest tap of the same tree. All cells start at their
strongest size, so no swap overlaps a neighbour. A first attempt that sized
every tap in one pass chose the weakest cells throughout, because a swap
leaves the driven net without parasitics until they are estimated again.

Lane and ring trees
-------------------

A ``clkbuf_16`` at each clock pin drives the wire to the test clock mux,
which is sized up to ``mux2_8`` and drives the first cluster level itself.
In a lane the 16 clock gates (sized up to ``sdlclkp_4``) are that level, and
a buffer at the middle of the 64 free-running flops stands in for a gate and
is sized to meet them. The ring's taps stand at the middle of its flops,
which lie up to 900 um east of its mux.

Figures
-------

.. list-table:: Latency at the sinks, rise, as ``report_clock_latency``
   gives it (earliest with the early derate, latest with the late one)
   :header-rows: 1

   * - Clock
     - ss_100C_1v60 (ns)
     - Skew at ss (ns)
     - ff_n40C_1v95 (ns)
     - Skew at ff (ns)
     - Limits at ss
   * - ``core_clk``
     - 2.745 to 3.383
     - 0.638
     - 1.156 to 1.444
     - 0.288
     - 3.8, 0.7
   * - ``ring_clk``
     - 2.469 to 3.006
     - 0.536
     - 0.971 to 1.230
     - 0.259
     - 3.0, 0.5
   * - ``rx_clk0`` to ``rx_clk3``
     - 1.715 to 2.377
     - 0.321 to 0.461
     - 0.639 to 0.919
     - 0.131 to 0.200
     - 3.0, 0.5

These are the first build (run ``r06``), before the ring's taps moved to its
flops and its mux was sized up, which later brought the ring to 2.29 to
2.80 ns. About 0.3 ns of each skew figure at ss is the 10% between the early
and late derates. Without it the core flops lie between 3.03 and 3.38 ns.
The core trunk reaches its stations at 1.8 ns, 0.5 ns at the pin inverter
(the port's drive included), 0.6 ns on the channel trunk and 0.7 ns at the
stations.

The falling edge spreads wider than the rising one (2.667 to 3.662 ns for
``core_clk`` at ss), because the inverters do not switch symmetrically. Only
the SRAMs use that edge.

Timing
------

Hold in ``scan_shift`` is repaired first (251 endpoints, 276 buffers), then
setup and hold in ``func``. The ``scan_shift`` misses on the reset pins into
the lane reset synchronizers seen after placement are among those repaired.

.. list-table:: After repair, placement parasitics
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - ``func``, ss_100C_1v60
     - 0.049
     - 0
     - 0.277
   * - ``func``, ff_n40C_1v95
     - 3.516
     - 0
     - 0.043
   * - ``scan_shift``, ss_100C_1v60
     - 3.856
     - 0
     - 0.154
   * - ``scan_shift``, ff_n40C_1v95
     - 8.040
     - 0
     - 0.040

The lane and ring data inputs count from their clock at the pin, so each
needs as much data delay as its tree has insertion (about 2 ns in a lane at
ss), and ``func`` hold repair puts delay cells on them. Not checked here:
the trees on routed parasitics.
