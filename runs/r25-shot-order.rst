Run r25: the deskew's shot order, laid out from an empty build folder
====================================================================

Release 1.1.1's deskew locked a lane within its skew allowance out of every
shot while the shots stayed short (design review row DR24). The mend changes
the deskew's comparisons of shot tags (commit ``37a30f2``), so release
1.1.1's routed database could not be kept: run r25 is a new layout from an
empty build folder, at 10 threads,

.. code-block:: text

   make gds FLOW_THREADS=10
   make signoff FLOW_THREADS=10 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

with the RTL and model of ``37a30f2`` and the flow and constraints of run r24.
The commits after it change the bench, the project's checks and the
documents, which no flow stage reads.

What changed in the design
--------------------------

- A waiting lane passes markers whose tag is the current shot's or up to 16
  less (modulo 64), and stops at any other.
- A candidate whose marker tag is 1 to 15 more than another candidate's
  keeps its marker through the boundary (one more before), and a waiting
  lane at a marker 1 to 15 after the current shot counts in the eight-word
  rule (one after before).

The comparisons became 6-bit subtractions in place of an increment and an
equality, 12 of them between the candidates and 4 against the current tag.

Placement and global route
--------------------------

The deeper comparison showed at once. Global placement's repair ended at
-1.61 ns (run r24: +0.16 ns), on a path from lane 3's marker tag through the
deskew's subtraction, the boundary and lane 0's pop into lane 0's head
register:

.. code-block:: text

   Startpoint: g_lane[3].u_lane/head_word[2]$_DFFE_PP_
   Endpoint: g_lane[0].u_lane/head_word[31]$_DFFE_PP_
     0.898 ^ g_lane[3].u_lane/head_word[2]$_DFFE_PP_/Q
     4.003 v u_deskew/_0831_/X (sky130_fd_sc_hd__maj3_1)
     8.354 ^ u_deskew/_1305_/Y (sky130_fd_sc_hd__o211ai_4)
    13.228   data arrival time

The repair after the clock trees took it to +0.06 ns on the placement
estimate. On the global routes it read -1.05 ns (run r24: -0.74 ns) before
the repair, -0.34 ns after the diodes and +0.05 ns at the end of the stage,
with hold +0.05 ns and no overflow. The stage took 4,718 s (run r24: 3,438 s).
In scan shift the hold repair on the global routes ended at -0.06 ns on its
estimate (run r24: +0.07 ns).

Detailed route and the slew ECO
-------------------------------

Detailed routing ended with no violation. The late antenna rounds left one
pin over the rule after four rounds, the D pin of a correlator register
(``g_pipe[0].u_corr/s2_word[28]``), whose own met1 piece read 637 against
400 with 24 diodes on its net, none joined below met2. Those diodes took the
net's driver to 1.12 ns, so the slew ECO mended the net with a ``buf_16``
beside the driver and dropped the diodes, and after its reroute no pin broke
the antenna rule:

.. code-block:: text

   Slew ECO: g_pipe\[0\].u_corr/s1_word\[28\], driver at 1.120 ns, loads 0.0035 pF at 91.1 um, buf_16 at (721.5, 1108.4), 24 diodes removed
   Antenna violations after the slew ECO: 0

First sign-off
--------------

``make signoff-flow`` on that database failed two checks, and was stopped
after them:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
        fail slew/func/ss_100C_1v60: 10 pins over; worst g_lane[0].u_rx_clk_mux/u_mux/A1 1.205 ns (at most 0.75), g_lane[1].u_rx_clk_mux/u_mux/A1 0.9087 ns (at most 0.75)
   FAIL  slack        47 of 48 items passed
        fail output_setup/func/ss_100C_1v60: -0.038519 ns (at least 0), u_record/ready_q$_DFF_PN0_/Q to rec_data[55]; 1 of 78 endpoints miss

Each lane clock mux takes its test clock from an inverter of the core clock
tree in the channel at mid-die, on one wire of 1.2 to 1.3 mm to the north
strip. The slew ECO leaves clock nets alone, and the clock tree stage repeats
only the north feeds of the lane clocks themselves. On lanes 0 and 1 that
wire, with eight diodes on lane 1's, read 1.205 and 0.909 ns at the mux (the
other eight pins over are the diodes beside lane 1's mux). The port path runs
from the record unit's ``ready_q`` through the output mux and 4 ns of wire
buffers to ``rec_data[55]``.

Late ECO
--------

A late ECO stage (``flow/late_eco.tcl``, between the slew ECO and the final
stage) works on parasitics extracted at ss with the kit's maximum RC rules.
It repeats each lane clock mux's test feed halfway with a ``clkbuf_16`` when
it spans more than ``CLOCK_FEED_SPAN`` (800 um), dropping the feed's diodes,
and runs the resizer's setup repair with a margin of 0.02 ns, then routes the
changed nets and puts diodes where they break the antenna rule:

.. code-block:: text

   Test feed of lane 0: 1318 um, clkbuf_16 at (758.1, 1481.0), 0 diodes removed
   Test feed of lane 1: 1328 um, clkbuf_16 at (1108.4, 1482.4), 8 diodes removed
   Test feed of lane 2: 1306 um, clkbuf_16 at (1841.2, 1487.8), 2 diodes removed
   Test feed of lane 3: 1209 um, clkbuf_16 at (2537.1, 1486.5), 2 diodes removed
          0* |  0 |  0 |  0 |  0 |  0 | +0.0% | 0.018 | -5.8 | 0.0 | 1 | rec_data[55]
       final |  0 |  0 |  0 |  1 |  0 | +0.0% | 0.065 | -5.8 | 0.0 | 0 | rec_data[55]
   Antenna violations after the late ECO: 2

The resizer's own view of the port path (+0.018 ns, against sign-off's
-0.039 ns, whose port budget follows the clock tree) gained 0.047 ns by a
cloned gate.

Second sign-off, and the port budget
------------------------------------

On the late ECO's database sign-off's electrical check passed (19 of 19), and
the slack check failed the same port by more:

.. code-block:: text

   FAIL  slack        47 of 48 items passed
        fail output_setup/func/ss_100C_1v60: -0.064931 ns (at least 0), u_record/ready_q$_DFF_PN0_/Q to rec_data[55]; 1 of 78 endpoints miss

The record port's budget is set against the mean core clock arrival, which
the constraints compute when they are read. The late ECO read them before
the extracted parasitics, so its budget differed from sign-off's. The stage
now reads them again after the parasitics (commit ``05be7ed``), and the
resizer then saw sign-off's figure and, by a clone and a pin swap, reached
+0.033 ns on its estimate before routing:

.. code-block:: text

       0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -0.038 | -5.8 | -0.0 | 1 | rec_data[55]
    final |  0 |  0 |  0 |  1 |  1 | +0.0% |  0.033 | -5.7 |  0.0 | 0 | rec_data[55]

After routing and one round of diodes, the same timing on parasitics
extracted from the routed database reads ``rec_data[55] 9.835 9.894 -0.059
(VIOLATED)``. The path starts at an ``sdfrtp_1`` (0.80 ns), passes the
output mux (a ``mux2_8``, 0.87 ns) and then 4 ns of wire buffers to the pin,
so sizing the register and the mux is the next fix. It was not made in this
run.

Verdict
-------

The last sign-off, on the database of ``05be7ed`` (``make signoff-flow
FLOW_THREADS=10 SIGNOFF_JOBS=10``, without ``--record``, since the run is not
signed off and ``runs/signoff.csv`` keeps release 1.1.1's figures):

.. code-block:: text

   PASS  lock, design, size, bench (20 of 20), structure, equiv, coverage, crossings
   PASS  placement, antenna, grid, gatesim (24 of 24), macros, parasitics, electrical (19 of 19)
   FAIL  slack        47 of 48 items passed
        fail output_setup/func/ss_100C_1v60: -0.059888 ns (at least 0), u_record/valid_q$_DFF_PN0_/Q to rec_data[55]; 1 of 78 endpoints miss
   PASS  corners, power, mutants, clocks, constrained, exceptions, sdc, ir, routing, rtl, lvs

The DRC check had not ended when this record was written (it took 2,386 s
on run r24), so the run has no verdict line here and DRC on run r25 is not
known. Sign-off fails on the slack item whatever DRC gives.

``make -k checks`` passed every check on this layout: clocks (203 s; at ss
``core_clk`` 3.270 ns insertion and 0.380 ns skew, lane clocks 1.943 to
2.276 ns and at most 0.318 ns), Gray buses (104 s, 16 of 16, worst spread
0.652 ns and delay 4.334 ns), scan (436 s), four-state run (47 s), lane flush
(94 s, 4 to 15 lane edges), lane reset assertion (18 s, 2,604 lane
registers, 4 with a live asynchronous pin) and utilization (26 s). ``make
handoff`` wrote and read back every view. Both required results therefore
hold on this layout (Gray buses, and run ``skew`` in gatesim on both
netlists), but the block is not signed off.

Not done: sizing the port path and signing off again; a rebuild from a
clean clone; a release-bar run.
