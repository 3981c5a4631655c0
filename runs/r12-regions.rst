Run r12: units held to their regions
=====================================

The layout picture of run r10 showed the readout pipes, sorters and
correlators spread over a south strip of about 780 um, and the ring unit in
the read channel. This run takes the outline fixed at RTL freeze, sizes the
strips from cell area and track demand (north 150 um, south 60 um, read
channel 915.2 um), and holds every unit to a region of its own. It also
carries the RTL of design review rows DR12 (broadcast register in each slice
and pipe) and DR16 (core flush request), the clock taps with delay cells, the
scan enable tree by location, and the ECO stage on sign-off's extraction
rules. Flow of commit ``20574a7``, RTL of ``7d47c83``.

Regions
-------

The floorplan stage prints each region with the cells held to it (synthesized
cells with their scan flops, before repair):

.. code-block:: text

   Region north    2983.2 x  145.0 um at (  185.3,  1832.4):  9193 cells,  145332 of  432683 um2, density 33.6%
   Region pipe0     743.1 x  895.2 um at (  185.3,   500.7):  7937 cells,   86512 of  665193 um2, density 13.0%
   Region pipe1     743.1 x  895.2 um at (  928.6,   500.7):  7970 cells,   86568 of  665193 um2, density 13.0%
   Region pipe2     743.1 x  895.2 um at ( 1672.0,   500.7):  7972 cells,   86581 of  665193 um2, density 13.0%
   Region pipe3     603.1 x  895.2 um at ( 2415.4,   500.7):  7972 cells,   86581 of  539889 um2, density 16.0%
   Region record    150.0 x  895.2 um at ( 3018.5,   500.7):  1575 cells,   18645 of  134274 um2, density 13.9%
   Region ring      175.2 x  895.2 um at (   10.1,   500.7):  3567 cells,   54036 of  156796 um2, density 34.5%
   Region south    2983.2 x   53.3 um at (  185.3,    10.9):  1617 cells,   25987 of  158945 um2, density 16.3%

The first placement with regions did not converge in three of them:

.. code-block:: text

   [INFO GPL-0015] Region area:                135309.000 um^2
   [INFO GPL-0017] Fixed instances area:       222468.365 um^2
   [INFO GPL-0019] Utilization:                   -27.847 %
         1130 |   2.5052 |  3.595776e+06 |   +0.00% |  1.05e+12 |  (record)

The placer counts every blockage against the free area of each region, and
the 20 soft blockages over the SRAM gaps (222,468 um2) exceed the record, ring
and south regions. The gaps lie outside every region, so the blockages are
now dropped before global placement. Every region then converged within 440
iterations, and the placer's own step took 40 s instead of about 8 minutes;
repair on the placed wires still takes 12 minutes.

The legalizer then either spent over ten minutes on the free buffers, which
it keeps out of every region and off the SRAMs alike, or, with those buffers
put into the groups, stopped with a segmentation fault in its padding check
(DPL-0036 with 133 cells left unplaced before that). The regions now bind the
global placer alone and are taken down before the first legalization, which
takes 2 s. The floorplan database keeps them, and the floorplan check holds
the placed cells to them: 47,803 cells held, 135 over a region's edge by up to
4.96 um after legalization, none beyond the 10 um allowed. A copy of the
stitched database with three correlator cells moved into the north strip fails
the check (506.9 um outside region pipe2).

Clock taps
----------

The channel's taps now have one delay cell ahead of the tap buffer, the south
strip's two, and the north strip's, which set the insertion, none. SRAM pins
on the south trunk get one as well.

.. list-table::
   :header-rows: 1

   * - Taps of ``core_clk`` at ss
     - r10
     - r12
   * - At placement, balanced to
     - 3.443 ns
     - 3.628 ns
   * - At placement, farthest off
     - 0.516 ns
     - 0.295 ns
   * - On global routes, balanced to
     - 3.352 ns
     - 3.869 ns
   * - On global routes, farthest off
     - 0.251 ns
     - 0.400 ns

Two delay cells on every tap outside the north strip made the channel's taps
the latest (4.0 ns); one delay cell on the SRAM pins of the channel made
those the latest (4.21 ns). Both were tried at placement on this database and
taken back. The ring, now beside its pins, balances to 2.149 ns with the
farthest tap 0.055 ns off on global routes (r10: 3.592 ns, 0.720 ns). The
``core_clk`` insertion on global routes, 3.869 ns at its taps, is over the
3.8 ns limit: the north strip's taps are 1,000 to 1,260 um of feed wire from
their stations.

After the global-route stage (SRAM buffering, repair and antenna diodes),
the tree reads much later at ss on the global routes:

.. code-block:: text

   Clock core_clk (ss_100C_1v60)
     3.129         network latency u_router/next_set[35]$_DFFE_PP_/CLK
             4.641 network latency g_zone[1].u_slice/count[29]$_DFFE_PN0P_/CLK

The latest tap is ``core_clk_tap_1_north_2`` at 4.625 ns mean leaf arrival,
with its buffer and cluster cell trimmed to ``clkbuf_8`` and ``clkinv_4`` by
the balancing, and the SRAM pins' chains sit at 4.0 to 4.27 ns with their
leaves at the slowest delay cell. Balancing up to the latest tap puts the
whole tree near 4 ns, over the 3.8 ns limit, so the tree needs less
insertion before it needs more balance: the north strip's taps hang 1,000 to
1,260 um of feed wire from stations in the middle of the read channel. A
trunk of its own for the north strip, and tap cells that are not trimmed on
that trunk, are the next step; this run does not try them.

Other findings
--------------

- The scan enable tree (1,535 buffers in ten levels) was held from repair
  before it was joined to the supplies, and a held cell takes no new
  connection. CI's supply check failed on it (6,126 supply pins); the tree is
  now joined first.
- The first global route left 150 overflows on met3 and met4 at the SRAMs'
  write faces, with 5% of those layers held back. With their whole capacity
  the route has none.
- At global route, layer jumps mended about 500 of the 1,323 nets over the
  antenna rule and left 823, on which further rounds placed no jumper:

  .. code-block:: text

     [INFO GRT-0012] Found 1323 antenna violations.
     [INFO GRT-0302] Inserted 608 jumpers for 549 nets.
     [INFO GRT-0012] Found 824 antenna violations.

  Diodes therefore stay at that stage, after the jumps, with rounds after
  detailed routing for what is left. The first diode round then stopped on
  the held scan enable tree (ODB-0373, a diode can't join a held net), so
  antenna repair now releases held nets for its own duration.
- CI from a clean clone passed in 26 minutes (run c05), placement's repair
  taking most of it.

Not reached
-----------

The detailed route started from this global route at 20:41 and stood at
its third optimization iteration with 6,955 violations at 21:25 (first
iteration 22,473, then 8,293), the same course as run r10's route, when the
session ended. The ECO rounds, the GDS and the whole sign-off run of this
database were not reached, so setup, slew, antenna,
clock and port skew figures after routing are not measured. The pending list
keeps the figures of run r10.
