RTL freeze
==========

The RTL is frozen at commit ``a2171f7`` ("Finish the readout pipe, sorter and
correlator"), the last commit that changed ``rtl/``. From here an RTL change
needs a reason from a report, a review finding or a failing test, named in
its commit.

What the runs to GDS called for
-------------------------------

The first routed passes and their sign-off runs (run ``r08``) and the final
pass (run ``r10``) were read for misses that only an RTL change would mend.
None was found:

- ``rtl`` failed on the correlators' ``record`` state register, which
  synthesis had re-encoded. The fix was in synthesis (``-nofsm``), and the
  RTL stayed as it was.
- ``equiv``, ``structure`` and ``crossings`` passed on the routed netlist, and
  the bench passed on the RTL and on both netlists (``gatesim``, 24 of 24).
- The timing misses lie on routed wires (the router's broadcast words into
  the zone slices, the readout's output word into the sorter), repaired by
  the flow's ECO stage, not in logic depth that the RTL sets.
- The four-state run passes on the synthesized netlist (``make
  check-xstate``).

Outline at freeze
-----------------

The die follows from the 46% starting utilization of the plan, computed in
the floorplan stage from the synthesized netlist (``-nofsm``, scan flops
swapped in):

.. code-block:: text

   Scan flops: 12702 swapped
   Cells 582482 um2, 8 SRAMs 2276308 um2, at 46% a core of 6214761 um2
   Core 3158.36 x 1966.56 um at (10.12, 10.88), die 3178.60 x 1988.32 um, aspect 1.599

Die outline: 3178.60 um wide, 1988.32 um high, 6,320,074 um2 (sign-off's
``die_area_um2``), with the core 3158.36 x 1966.56 um inside a 10 um margin.
