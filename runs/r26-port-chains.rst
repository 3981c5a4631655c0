Run r26: the record port's buffer chains, rebuilt in the late ECO
================================================================

Run r25, the layout of the deskew's shot order (RTL ``37a30f2``), failed one
sign-off item: the record port's budget on ``rec_data[55]`` at ss, by
0.060 ns. Run r26 keeps run r25's database up to the slew ECO (same RTL,
constraints and flow stages, same build folder, 10 threads) and runs the late
ECO, final and GDS stages again with the flow of ``9450f7e``:

.. code-block:: text

   make gds FLOW_THREADS=10
   make signoff FLOW_THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record

Only the late ECO's script and its key changed, so make rebuilt from that
stage on; every earlier stage database is run r25's.

Cause
-----

The failing path ran from the record unit's ``valid_q`` through the output
mux (a ``mux2_8`` at (3088, 1327) um) to the pin at (3177, 1190) um, 0.22 mm
away in a straight line. Its wire went through twelve buffers and 4.6 mm:

.. code-block:: text

   u_record/_1167_ sky130_fd_sc_hd__mux2_8 (3088,1327) -> net280
     wire2265 (2786,1392) -> wire7108 (2594,1389) -> wire7107 (2425,1667)
     -> wire2264 (2180,1833) -> wire7026 (1928,1860) -> output280 (1569,1974)
     -> wire6986 (1638,1974) -> wire9670 (1638,1969) -> wire6985 (1651,1487)
     -> wire6984 (2052,1392) -> wire6983 (2414,1398) -> wire6982 (2892,1389)
     -> rec_data[55]

``output280`` is the port buffer that the floorplan stage puts at the pin.
The port buffers belong to no placement region, and global placement moved
it to the north edge at mid-die (it stood there already in
``global_place.odb``); the repair's wire buffers then followed the wire out
and back. At global placement 156 port buffers stood more than 150 um from
their pins, among them 23 of the record's data outputs (up to 2.4 mm) and the
lane inputs' (up to 0.9 mm). Sizing the start register or the mux, the step
that run r25's record named, would not have mended this.

The mend
--------

The late ECO (``flow/late_eco.tcl``) now walks back from every output pin
through the single-load buffers that drive it. Where that chain runs more than
``PORT_DETOUR`` (200 um) beyond the straight distance from the cell that
drives it to the pin, the chain's buffers and the diodes of its nets go; a
``buf_8`` stands beside the driving cell, the port buffer (a ``buf_4``, as
the floorplan's) beside the pin, and ``buf_8`` repeaters on the straight line
between them so that no wire spans more than ``REPAIR_MAX_WIRE`` (500 um).
The changed cells are legalized with every other cell locked, and their nets
routed again, as the stage did already.

.. code-block:: text

   Port rec_data[55]: 12 chain buffers, 4573 um of chain against 223 um straight, 3 diodes removed, 2 new buffers
   Port rec_data[62]: 8 chain buffers, 3478 um of chain against 173 um straight, 1 diodes removed, 2 new buffers
   Port scan_out[3]: 16 chain buffers, 4470 um of chain against 4161 um straight, 1 diodes removed, 10 new buffers
   Port chains rebuilt: 26
   [INFO RSZ-0098] No setup violations found
   Late ECO cells changed or added: 75, test feeds repeated: 4
   Antenna violations after the late ECO: 5
   Antenna violations after late ECO round 1: 0

It rebuilt the chains of 23 record data outputs and of ``scan_out[0]``,
``scan_out[1]`` and ``scan_out[3]``. The rebuild is a rule on every output,
not a list of nets; the record's other outputs and the other scan outputs
ran within 200 um of straight.

The first version (``b245450``) put no buffer beside the driving cell. On its
database sign-off passed slack (48 of 48; the record port at +2.26 ns) and
DRC (3 of 3), and failed electrical on seven pins at ss: the first repeater
of the ``scan_out[0]`` and ``scan_out[1]`` chains stood 480 and 640 um from
their lane registers, whose wires now ran bare:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 7 pins over; worst eco_port_24_1/A 1.139 ns (at most 0.75), ANTENNA_ROUTED_late_eco_1_1/DIODE 1.139 ns (at most 0.75)

The buffer beside the driving cell (``9450f7e``) mended it; parasitics
extracted at ss from the new final database showed no pin over 0.75 ns
before sign-off was run again.

Verdict
-------

``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` on
the database of ``9450f7e``:

.. code-block:: text

   PASS  lock, design, size, bench (20 of 20), coverage, structure, equiv, crossings
   PASS  placement, antenna, parasitics, electrical (19 of 19), slack (48 of 48), corners
   PASS  grid, gatesim (24 of 24), macros, power, mutants, constrained, exceptions, clocks
   PASS  sdc, ir, routing, rtl, lvs (10 of 10), drc (3 of 3, 2,810 s), goals
   SIGNOFF PASS rossland_esr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r24 (release 1.1.1)
     - Run r26
   * - Setup, worst of both modes at ss
     - +0.006 ns
     - +0.171 ns (``g_pipe[0].u_corr/rc_valid``, ``func``)
   * - Record port budget at ss
     - met (figure not kept)
     - +2.259 ns (``rec_data[49]``; run r25: -0.060 ns on ``rec_data[55]``)
   * - Hold, worst
     - +0.066 ns
     - +0.046 ns (lane 2's entry to ``in_word``, ``scan_shift`` at ff)
   * - ``core_clk`` at ss, insertion and skew
     - 3.315 ns, 0.376 ns
     - 3.270 ns, 0.380 ns
   * - Port budgets, worst of both modes
     - 0.747 ns
     - 1.127 ns (``scan_shift``, limit 1.5 ns); 0.226 ns in ``func`` (limit 0.5 ns)
   * - Register clock-pin slew at tt
     - 122.2 ps
     - 122.4 ps
   * - Static IR drop, worst rail
     - 0.025%
     - 0.025% (0.448 mV)
   * - Power, workload at tt
     - 110.7 mW
     - 111.0 mW
   * - Wire length
     - 4.211 m
     - 4.207 m

Sign-off's mutant check passed (96.7% of all, 95% of control) with two
survivors. Survivor 102 (``write_half`` without its reset) is proved
equivalent in ``tests/formal``. Survivor 16 holds the deskew's new hold-back
rule off (``tag_lead[k][j][5:4] == 2'b00`` stuck at 0, design review DR24);
sign-off's twelve bench runs do not catch it. ``make sweep`` on that mutant
fails 27 of its 38 runs:

.. code-block:: text

   FAIL sweep: rejoin_enable_1: BENCH FAIL rejoin_enable_1: too many mismatches (6 errors, cycle 3864)
   FAIL sweep: rejoin_core_14: BENCH FAIL rejoin_core_14: mismatches found (1 errors, cycle 13489)
   FAIL sweep: 27 failures, 219 s (RTL from /var/cache/rossland/mut16; 11 of 38 runs passed)

The sweep is not among the runs that sign-off's mutant check draws on.

Checks and hand-off
-------------------

``make -k checks``, which ``make signoff`` runs after sign-off, passed every
check: clocks (200 s; at ss ``core_clk`` 3.270 ns insertion and 0.380 ns
skew, lane clocks 1.976 to 2.276 ns and at most 0.318 ns, ``runs/clock_trees.txt``),
Gray buses (109 s, 16 of 16, worst spread 0.653 ns and delay 4.334 ns,
``runs/gray_buses.txt``), scan (500 s, 13,009 of 13,009 links), four-state
run (50 s), lane flush (105 s, 4 to 15 lane edges), lane reset assertion
(18 s, 2,604 lane registers, 4 with a live asynchronous pin) and utilization
(25 s; 49.80% with the 16,134 cells that the flow added). ``make handoff``
wrote every view (369 s) and read each back (167 s): 253 signal pins in the
abstract, 487,009 instances in the netlist, 319 drivers without parasitics
at each corner (ties and unloaded outputs), both modes' constraints, and 62
model arcs within their tolerance. ``make signoff`` took 73 minutes.
``make check-floorplan`` on the scan stage's database (run r25's placement)
passed: 48,139 cells held to their regions, 123 over an edge by up to
4.50 um.

Both required results hold on this layout: the Gray bus report at ss and ff
above, and run ``skew`` from all four starts on the synthesized and final
netlists in sign-off's ``gatesim`` (24 of 24).

Not done: a rebuild from a clean clone (runs r25 and r26 began in an empty
build folder, not a clean clone); holding the port buffers beside their pins
in global placement, which would take the detours away at their source but
changes every stage from global placement on.

Release bars
------------

On the same database, with no stage input changed since ``9450f7e``,
``signoff run signoff/rossland_esr.toml --release -j 5 --out
build/signoff/release`` took 50 minutes beside a CI run and ended in:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2972 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rossland_esr: 30 passed; not applicable: frozen, rebuilt, levels, faults

This is release 1.1.2.
