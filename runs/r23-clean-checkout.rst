Run r23: make signoff from a clean checkout
===========================================

Run r22's database was built in a build folder kept from run r19 on, each
stage rebuilt where its inputs' content changed. Run r23 rebuilds it from
the committed files alone: a clone of commit ``c9701fd`` (flow ``7adb640``,
RTL ``63131f8``, the same stage inputs as run r22) with an empty build
folder, the locked limits beside it, and

.. code-block:: text

   make signoff FLOW_THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

which builds to GDS, runs the whole sign-off with ``--record``, then
``make checks`` and ``make handoff``. It ended after 179 minutes with no
error from make, on a machine where other work used up to 7 further
threads.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       25 of 25 items passed
   PASS  antenna, routing, drc, lvs, ir, gatesim, equiv, power, mutants, ...
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rossland_esr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check passed here: the clone had the locked limits beside it, and
sign-off compared the project's limits with them. ``--record`` wrote the
same 14 figures to ``runs/signoff.csv`` as run r22 had, byte for byte
(setup +0.366 ns, hold +0.066 ns, power 146.4 mW, cell area 809,459 um2).

``make checks`` passed every check: clocks (123 s), Gray buses (62 s, the
same 16 rows as ``runs/gray_buses.txt``), scan (211 s), four-state run
(26 s), lane flush (4 to 15 lane edges, 90 s) and utilization (18 s).
``make handoff`` wrote every view and read each back (abstract, netlist
with 487,231 instances, parasitics of both corners, constraints of both
modes, and 62 model arcs within their tolerance of the flat block).

Equal to run r22
----------------

Each stage's output was compared with run r22's kept build folder as the
stage ended:

.. list-table::
   :header-rows: 1

   * - Output
     - Against run r22
   * - Synthesized netlist, and the databases of floorplan, grid, global
       placement, legal placement, scan, clock trees, hold in shift,
       repair, balance, global route, route hold, detailed route, late
       antennas, slew ECO and final
     - byte for byte equal
   * - Final netlist and DEF
     - byte for byte equal
   * - Final GDS (and the hand-off copy)
     - equal except 2,388 bytes, every one inside the date fields of the
       398 library and structure header records (checked by walking the
       records)
   * - Hand-off LEF, netlist, both Liberty models, pin list, clock tables,
       model check
     - byte for byte equal
   * - Hand-off SPEF of both corners and SDC of both modes
     - equal except the date line

So the flow is deterministic at 8 threads from synthesis to the hand-off
views, and run r22's database, figures and verdict follow from the
committed files.

Stage times
-----------

From the build folder's ``logs/times.txt``, in seconds: synthesis 30,
floorplan and grid 11, global placement 709, detailed placement 12, scan 64,
clock trees 111, shift hold 61, repair 40, balance 213, global route 2,175,
route hold 128, detailed route 2,874, late antennas 1,531, slew ECO 357
with its extraction, final 95, GDS 11, hand-off views 195 and their
read-back 99. Sign-off took 25 minutes at 12 jobs, nearly all of it in DRC
(1,491 s).

Release bars
------------

The clone was then brought to commit ``75e32b2``, whose changes since
``c9701fd`` touch no stage input (CI's make target, a proof under
``tests/formal``, documents and records), and on the same database:

.. code-block:: text

   signoff run signoff/rossland_esr.toml -j 12 --release --out build/signoff/release
   PASS  record       16 of 16 items passed
   SIGNOFF PASS rossland_esr: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 26 minutes. Release 1.1 rests on this run.

Not checked
-----------

The run was made at 8 threads only; another thread count may place and
route differently, so CI's placement at another count is not compared with
this one. The clone was made from the local repository, not from a remote.
