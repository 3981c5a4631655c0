First global routes
===================

The first global route of the repaired database (layer adjustments of 0.45,
0.35, 0.1 and 0.1 on met1 to met4, clock nets on met3 and met4, 50
congestion iterations) ended with overflow and stopped the stage:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            632454        197346           31.20%             2 /  0 / 39
   met2            663889        205538           30.96%             0 /  1 / 86
   met3            708838        191187           26.97%             3 /  0 / 402
   met4            449637         55033           12.24%             1 /  2 / 167
   Total          2454818        649104           26.44%             6 /  3 / 694
   [ERROR GRT-0116] Global routing finished with congestion.

Usage was low everywhere, so the overflow was local. Of its 252 regions, 80
lay in the read channel at the mouths of the west gap, 44 in the gaps and 55
were clock nets alone over SRAM edges, where a gcell has no capacity on
met3. Every clock tap cell of a station then stood in one blob at the gap's
mouth, and the mouths also held the correlator's logic.

Experiments on the same database, 30 congestion iterations each:

.. list-table:: Global route experiments
   :header-rows: 1

   * - Adjustments met1 to met4
     - Clock layers
     - Regions with overflow
   * - 0.45, 0.35, 0.1, 0.1
     - met2 to met4
     - 392
   * - 0.45, 0.35, 0.1, 0.1
     - met1 to met4
     - 393
   * - 0.4, 0.3, 0.1, 0.1
     - met1 to met4
     - 96
   * - 0.35, 0.25, 0.05, 0.05
     - met1 to met4
     - 7
   * - 0.35, 0.25, 0.05, 0.05
     - met3 and met4
     - 13

The flow now uses 0.35, 0.25, 0.05 and 0.05 and keeps the clocks on met3 and
met4. The floorplan adds soft blockages 30 um deep and 20 um wider than each
gap over both mouths, and each station stacks its tap cells across the
channel by the strip they feed. With these three changes the next global
route had no overflow:

.. code-block:: text

   met3            715579        170454           23.82%             0 /  0 /  0
   met4            449924         33084            7.35%             0 /  0 /  0
   Total          2714744        594973           21.92%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 5479662 um

Timing on those global routes was far from the placement estimate (setup
WNS -2.90 ns, TNS -1823 ns, hold -1.55 ns at ss in ``func``). The core tree
reached 5.53 ns at ss. The router had taken several tap feeds, which run
from the channel stations through the gaps to the south strip, round the
SRAMs instead of through a full gap:

.. code-block:: text

   0.858    1.169    0.830   14.861 v core_clk_tap_2_south_2/X (sky130_fd_sc_hd__clkbuf_8)
   0.148    0.592    2.141   17.002 ^ core_clk_tap_2_south_2_cluster/Y (sky130_fd_sc_hd__clkinv_16)

The tap had been sized on a straight estimate of its wire, and drove
0.86 pF on the routed one. Repair on these routes then stopped inside the
router's incremental mode:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (26, 117) usage=65535 limit=3000

Changes for the next run: the south strip gets its own trunk from the pin,
east along the middle of the strip, so that no tap feed crosses an SRAM row
except those of the north strip and the SRAM pins near it. The taps are
sized again on the global routes and routed once more. Repair on global
routes follows the order of the stock flow, with only the legalization
inside the incremental mode. The ``scan_en`` and chain-pin bounds into the
lane and ring domains now ignore clock latency, as the other crossings do,
since the mean core clock arrival counted into them (they missed by up to
0.22 ns after repair).
