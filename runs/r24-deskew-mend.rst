Run r24: the deskew and lane mends, laid out from an empty build folder
=======================================================================

Release 1.1's RTL had the defects of design review rows DR18 to DR23. Their
mend changes the deskew, the lane and the constraints (commit ``46c794f``),
so release 1.1's routed database could not be kept: run r24 is a new layout
from an empty build folder, at 10 threads,

.. code-block:: text

   make gds FLOW_THREADS=10
   make signoff FLOW_THREADS=10 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

with the RTL, constraints and flow of ``46c794f`` up to the slew ECO, whose
rule changed in ``3be0987`` (below). No other stage input changed
between the two make commands.

What changed in the design
--------------------------

- Deskew: a candidate whose marker tag is one more than another
  candidate's keeps its marker through the boundary; a live lane is also
  judged against waiting lanes at the next shot's marker; the excuses are
  lifted when no candidate would be left.
- Lane: idles kept below the larger of ``idle_level`` and 12; a two-flop
  synchronizer carries ``idle_level`` into each lane (10 flops a lane); the
  lane reset synchronizer samples the pin at assertion too.
- Constraints: the idle-level exceptions end at the synchronizer's first
  stage, like the other lane crossings, instead of at every cell of the
  lanes.

Global route
------------

The global-route stage took 3,438 s against 2,175 s in run r23 and ended with
no overflow, setup -0.12 ns and hold +0.06 ns on its estimate at ss. The
worst path runs from the configuration copy's ``lane_enable`` bit
(``u_ring/copy[188]``) through 2.3 ns of long-wire buffers to the deskew, and
through the boundary's pop into lane 3's head register:

.. code-block:: text

   Startpoint: u_ring/copy[188]$_DFFE_PP_
   Endpoint: g_lane[3].u_lane/head_word[24]$_DFFE_PP_
     4.358 ^ u_ring/copy[188]$_DFFE_PP_/Q
     6.756 ^ u_deskew/wire4348/X (sky130_fd_sc_hd__buf_12)
    11.109 ^ u_deskew/_1299_/Y (sky130_fd_sc_hd__o211ai_4)
    15.080   data arrival time
    14.957   data required time
    -0.123   slack (VIOLATED)

In runs r15, r18 and r19 the same stage's estimate read -0.01 to -0.06 ns
and sign-off's extraction +0.36 to +0.49 ns, so detailed routing was
started on it.

Slew ECO, first pass
--------------------

The first pass of the slew ECO mended four nets. Sign-off's electrical check
then failed at ss in both modes on one of them:

.. code-block:: text

   Slew ECO: g_zone\[2\].u_slice/_150_, driver at 0.788 ns, buffer at (2133.0, 1859.1), 0 diodes removed
   fail slew/func/ss_100C_1v60: 2 pins over; worst g_zone[2].u_slice/_309_/Y 0.9955 ns (at most 0.75),
        g_zone[2].u_slice/eco_slew_buffer_29648/A 0.9955 ns (at most 0.75)

The driver is an ``a222oi_1`` whose one load was a ``nand2_4`` input
(0.0088 pF) a few um away. Its output read 0.79 ns before the ECO, so the
stage put its ``buf_16`` beside the driver, by the rule taken from run r20,
and the ``buf_16``'s input (0.0133 pF) made the gate slower still. The rule
now sizes that buffer by the loads: a ``buf_4`` (0.0024 pF) where the loads'
pins hold less than a ``buf_16``'s input and lie within 50 um, a ``buf_16``
otherwise (commit ``3be0987``). The stage and the two after it were rebuilt
on the same antenna database:

.. code-block:: text

   Slew ECO: wr_addr\[11\], driver at 0.931 ns, loads 0.0036 pF at 174.5 um, buf_16 at (1103.3, 1853.7), 0 diodes removed
   Slew ECO: wr_data\[73\], driver at 0.627 ns, loads 0.0087 pF at 18.1 um, buf_4 at (1879.8, 1848.2), 0 diodes removed
   Slew ECO: g_zone\[2\].u_slice/_150_, driver at 0.788 ns, loads 0.0092 pF at 7.0 um, buf_4 at (2133.0, 1859.1), 0 diodes removed
   Slew ECO: net9475, driver at 0.340 ns, loads 0.0111 pF at 400.0 um, buf_16 at (1323.4, 1867.3), 2 diodes removed

The sign-off of the first pass was stopped after its electrical check had
failed, and is not counted.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       25 of 25 items passed
   PASS  crossings    14 of 14 items passed
   PASS  drc          3 of 3 items passed, 2386 s
   PASS  antenna, routing, lvs, ir, gatesim, equiv, power, mutants, ...
   SIGNOFF PASS rossland_esr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make checks`` passed every check: clocks (155 s), Gray buses (74 s),
scan (349 s: 12 chains of 651, 651, 651, 651, 697 and 1,388 or 1,389 flops,
39 exceptions read, 13,009 of 13,009 links with a plain hold check, every
one of 13,021 scan flops taking SCD at every edge), four-state run (32 s),
lane flush (99 s, 4 to 15 lane edges over 324 flushes) and utilization (23 s,
46.14% at the start). ``make handoff`` wrote every view in 4 minutes 23 seconds and read each
back in 2 minutes 20 seconds: the netlist links with 487,072 instances, as
the database, and 62 model arcs lie within their tolerance of the flat
block. ``make check-floorplan`` and the flow checks of
both modes passed on the placed database (47,981 cells held to their
regions, 129 over an edge by up to 4.24 um).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r23 (release 1.1)
     - Run r24
   * - Setup, worst of both modes
     - +0.366 ns
     - +0.006 ns
   * - Hold, worst
     - +0.066 ns
     - +0.066 ns
   * - ``core_clk`` at ss, insertion and skew
     - 3.315 ns, 0.477 ns
     - 3.315 ns, 0.376 ns
   * - Port budget, worst of both modes
     - 0.869 ns
     - 0.747 ns
   * - Gray buses, worst spread and delay
     - 0.729 ns, 4.409 ns
     - 0.726 ns, 4.400 ns
   * - Synthesized cells
     - 47,238
     - 47,469
   * - Cell area
     - 809,459 um2
     - 811,632 um2
   * - Power, workload at tt
     - 146.4 mW (5 mW added per SRAM)
     - 110.7 mW (0.56 mW added per SRAM)
   * - IR drop, worst rail
     - 0.047%
     - 0.025%

The power and IR figures follow the corrected limit for the SRAMs' power
(0.56 mW added to each SRAM's Liberty power, 5 mW in all with its own
4.44 mW), not a change in the design.

The setup margin is thin. The worst path is the one that the global-route
stage showed: the configuration copy's ``lane_enable`` bit crosses from the
ring's corner to the deskew on about 2.3 ns of long-wire buffers, and the
boundary's pop now passes the comparison of the marker tags before it
reaches the lane's head register. Registering ``lane_enable`` beside the
deskew would take that wire out of the path; it is not done here.

Checks on release 1.1
---------------------

Each defect has a check that fails on release 1.1 and passes on run r24.
The bench runs were made in a clone at ``a7ec6e5`` (release 1.1's RTL and
constraints) with the new model, generator and cases copied in:

.. code-block:: text

   FAIL  bench        14 of 20 items passed      (release 1.1: skew, errors, backpressure,
                                                   reset_lane, reset_power, scan fail)
   skew    ERROR cycle 11979: zone 0 tag 13 record 0 is 81a0420000000000, expected 81a04c0000000000
   errors  tags 3 and 4 never sent ... BENCH FAIL errors: records missing after the time limit
   backpressure  ERROR cycle 12521: zone 0 tag 33 record 0 is 8420040000000000, expected 8420060000000000
   reset_power   ERROR cycle 8691: zone 3 tag 15 record 0 is 99e01e0000000000, expected 99e02a0000000000

The same clone was built to the scan stage (``make scan FLOW_THREADS=4``,
12,981 scan flops). The scan check as released passed on it; the new one
fails on the idle-level exceptions, which joined copy flops and
core-clocked lane registers on the core chains, although no chain link
happened to cross them:

.. code-block:: text

   FAIL scan: exception 30 (set_false_path -hold -from 5 cells (u_ring/copy[*]$_DFFE_PP_) -to 6357 cells
        (g_lane[*].u_lane/_*_, ...)) joins 5 scan flops to 288 on the core_clk chains, such as
        u_ring/copy[190]$_DFFE_PP_ (chain 5) to g_lane[0].u_lane/core_ack$_DFF_P_ (chain 6)
   FAIL scan: 2 failures, 547 s

Sign-off's crossing check, with the configuration that lists the idle level
as a synchroniser, on that scan database (linked in place of the final one):

.. code-block:: text

   fail unlisted/func: 520 crossings with no [[crossing]] entry: u_ring.copy[194] (core_clk) to
        g_lane[0].u_lane.write_gray[4] (rx_clk0), ...

Each idle-level bit reached 104 lane registers and gate enables unsynchronized
(64 entry clock-gate enables, 20 Gray and 16 binary write pointer bits and 4
overflow toggles). On run r24 the crossing check passes 14 of 14 items, and
exactly 20 crossings go from ``copy[190]`` to ``copy[194]`` into the
synchronizers' first stages. The crossing check was not run on release 1.1
with its own configuration, which listed the level as static.

Stage times
-----------

From ``logs/times.txt``, in seconds: synthesis 46, floorplan and grid 16,
global placement 877, detailed placement 18, scan 88, clock trees 146, shift
hold 75, repair 60, balance 249, global route 3,438, route hold 275,
detailed route 4,088, late antennas 722, slew ECO 832 with its extraction
(second pass), final 133, GDS 13. Sign-off took 40 minutes at 12 jobs, most
of it in DRC (2,386 s). Run r23 took 2,175 s in global route and 2,874 s in
detailed route at 8 threads; run r24 was made at 10 threads with a CI run and
the bench and scan checks' work on the same machine, and its global routes
needed more rounds.

Not run
-------

- Run r24 was not rebuilt from a clean clone, and it was made at 10 threads
  only.
- Release 1.1's database was not kept, so the layouts were not compared
  stage by stage.
