Release notes
=============

Rossland-ESR 1.1.2
------------------

This is release 1.1.2 of ``rossland_esr``, which mends defect DR24 of
release 1.1.1. It is **signed off**: run r26 laid it out (run r25's stages
from an empty build folder up to the slew ECO, then the late ECO, final and
GDS stages of the flow of ``9450f7e``), and ``make signoff`` ended in
``SIGNOFF PASS rossland_esr``, with the locked limits and no open item, and
the project's own checks and the hand-off views' read-back passed.

Contents
~~~~~~~~

The same parts as release 1.1.1. The pins, outline, clocks, modes and
configuration layout are unchanged.

Changes since 1.1.1
~~~~~~~~~~~~~~~~~~~

- Deskew (DR24): lane 3 within the skew allowance, enabled or out of a
  flush in shots of 2 to 5 words, could stop two shots ahead of the other
  lanes or at an older shot's marker and stay out while the shots stayed
  short. A waiting lane now passes markers up to 16 shots behind the current
  one, and a candidate whose marker is 1 to 15 shots ahead of another's
  keeps it through the boundary (interface, Deskew and merge).
- Bench: ``make sweep`` runs 38 bench runs (264 cases) of lane 3 rejoining
  in short shots after an enable, a lane reset and a core reset; 15 of them
  fail on release 1.1.1.
- Checks: ``make check-lane-reset`` holds the lane reset's assertion to a
  lane clock edge (DR22) and fails on release 1.1's database.
- Flow: a late ECO stage after the slew ECO repeats the lane clock muxes'
  long test-clock feeds and rebuilds every output port's buffer chain that
  runs more than 200 um beyond straight, with a buffer beside the driving
  cell, the port buffer beside the pin and repeaters between.

Figures and verdict
~~~~~~~~~~~~~~~~~~~

The figures come from run r26 (RTL ``37a30f2``, flow ``9450f7e``, 10
threads, ``runs/r26-port-chains.rst``). The README's table lists every
target with its figure. The main ones are:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Run r26
   * - Setup, ss, ``func`` and ``scan_shift``
     - 0
     - +0.171 ns, the worst of both modes
   * - Record port budget at ss
     - 0
     - +2.259 ns
   * - Hold, every mode and corner
     - 0
     - +0.046 ns
   * - ``core_clk`` insertion and skew at ss
     - 3.8 ns, 0.7 ns
     - 3.270 ns, 0.380 ns
   * - ``ring_clk`` and lane clocks at ss
     - 3.0 ns, 0.5 ns
     - at most 2.276 ns, skew at most 0.318 ns
   * - Gray pointer buses, spread and delay
     - 2.0 ns, 10 ns
     - 0.653 ns, 4.334 ns
   * - Slew and capacitance, every corner
     - none over
     - none over
   * - Antenna rule
     - no net over
     - none over
   * - DRC, LVS, IR drop
     - clean, 3%
     - clean, 0.025%
   * - Power, workload at tt
     - recorded
     - 111.0 mW

Run r26 ended in ``SIGNOFF PASS rossland_esr: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record``, with its lock check passed.
``make checks`` passed every check, and ``make handoff`` wrote every view and
read each back. On the same database ``signoff run
signoff/rossland_esr.toml --release`` ended in ``SIGNOFF PASS rossland_esr:
30 passed; not applicable: frozen, rebuilt, levels, faults``, its record
check passing all 16 items against ``runs/signoff.csv`` (50 minutes at five
jobs). The release commit is the one titled "Release
1.1.2 of rossland_esr, signed off".

Known limits
~~~~~~~~~~~~

Nothing fails. These stand, each with its reason:

- Sign-off's mutant draw leaves survivor 16, the deskew's hold-back rule of
  DR24 held off: sign-off's twelve bench runs pass on it. ``make sweep``
  fails 27 of its 38 runs on that mutant, but the sweep is not among the
  runs that sign-off's mutant check draws on.
- The sweep checks the short shots after a reset only for form, since the
  bench model takes a lane back only once its flush has ended, while the
  deskew can take it up to three lane cycles earlier; its lane-reset cases
  with lane 3 behind pass on release 1.1.1 too.
- Figures that rest on the SRAM are estimates, since its Liberty view is
  typical only.
- The cell count (47,627 synthesized) is 25% over the plan's estimate; the
  locked planned size (76,000) is twice the requirements' "about 38,000".
- The bench does not check lane 3's out-of-alignment drops in the reset
  sweeps.
- The lane reset tearing of DR22 is mended by design (the reset is sampled
  at a clock edge) and held by a structural check; no test or proof shows
  the torn write itself.
- Global placement leaves the port buffers far from their pins (up to
  0.9 mm for lane inputs, whose paths pass); the late ECO rebuilds only the
  output chains.
- Run r26 was made at 10 threads only and not rebuilt from a clean clone.
- What the hand-off views leave out is listed in the integration notes.


Rossland-ESR 1.1.1
------------------

This is release 1.1.1 of ``rossland_esr``, which mends the defects of
release 1.1 listed below. It is **signed off**: run r24 laid it out from an
empty build folder, and ``make signoff`` ended in ``SIGNOFF PASS
rossland_esr``, with the locked limits and no open item, and the project's
own checks and the hand-off views' read-back passed.

Contents
~~~~~~~~

The same parts as release 1.1. The pins, outline, clocks, modes and
configuration layout are unchanged.

Changes since 1.1
~~~~~~~~~~~~~~~~~

- Deskew (DR18 to DR20): a stopped clock on the only live lane no longer
  holds every lane up, excused lanes rejoin when no live lane is left, and a
  lane within six words of skew that is enabled or leaves a flush rejoins at
  its next marker for shots of any length. A marker one shot ahead of
  another candidate's is kept through the boundary, a live lane is also
  judged against waiting lanes at the next shot's marker, and the excuses
  are lifted when no candidate would be left. The deskew now expects shot
  tags that count up by one modulo 64 (interface, Lane words).
- Lanes (DR21, DR22): idles are kept below the larger of ``idle_level`` and
  12, so values 0 to 12 act as 12. ``idle_level`` reaches each lane through
  a two-flop synchronizer (within three ``rx_clkk`` cycles of an update),
  and ``rx_rst_nk`` is sampled at assertion too, so a lane reset's flush
  starts at the second ``rx_clkk`` edge and needs the lane clock running.
  Every lane has 651 registers (641 before).
- Constraints (DR23): the idle-level exceptions end at the synchronizer's
  first stage. The scan check reads every ``scan_shift`` exception from the
  constraints.
- Flow: the slew ECO sizes the buffer beside a slow driver by its loads.
- Bench: phases in runs ``errors``, ``skew``, ``backpressure``,
  ``reset_lane`` and ``reset_power`` that fail on release 1.1.
- Interface: the record port at power-on, capture in the cycle of an
  update, the late-drop counter and lost shots, and equal times in the
  sorter are stated.

Figures and verdict
~~~~~~~~~~~~~~~~~~~

The figures come from run r24 (RTL ``46c794f``, flow ``3be0987``, 10
threads, ``runs/r24-deskew-mend.rst``). The README's table lists every
target with its figure. The main ones are:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Run r24
   * - Setup, ss, ``func`` and ``scan_shift``
     - 0
     - +0.006 ns, the worst of both modes
   * - Hold, every mode and corner
     - 0
     - +0.066 ns
   * - ``core_clk`` insertion and skew at ss
     - 3.8 ns, 0.7 ns
     - 3.315 ns, 0.376 ns
   * - ``ring_clk`` and lane clocks at ss
     - 3.0 ns, 0.5 ns
     - at most 2.080 ns, skew at most 0.214 ns
   * - Gray pointer buses, spread and delay
     - 2.0 ns, 10 ns
     - 0.726 ns, 4.400 ns
   * - Slew and capacitance, every corner
     - none over
     - none over
   * - Antenna rule
     - no net over
     - none over
   * - DRC, LVS, IR drop
     - clean, 3%
     - clean, 0.025%
   * - Power, workload at tt
     - recorded
     - 110.7 mW

Run r24 ended in ``SIGNOFF PASS rossland_esr: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record``, with its lock check passed.
``make checks`` passed every check, and ``make handoff`` wrote every view and
read each back. On the same database ``signoff run
signoff/rossland_esr.toml --release`` ended in ``SIGNOFF PASS rossland_esr:
30 passed; not applicable: frozen, rebuilt, levels, faults``, its record
check passing all 16 items against ``runs/signoff.csv``. The release commit
is ``ed661c7`` ("Release 1.1.1 of rossland_esr, signed off").

Known limits
~~~~~~~~~~~~

Nothing fails. These stand, each with its reason:

- The setup margin is +0.006 ns at ss, on the path from the configuration
  copy's ``lane_enable`` across the block to the deskew's boundary and on
  into lane 3's head register.
- Figures that rest on the SRAM are estimates, since its Liberty view is
  typical only.
- The cell count (47,469 synthesized) is 25% over the plan's estimate; the
  locked planned size (76,000) is twice the requirements' "about 38,000".
- The bench does not check lane 3's out-of-alignment drops in the three
  reset sweeps, because the model's timing variants do not bracket where in
  a short shot a flush ends.
- The lane reset tearing of DR22 is mended by design (the reset is sampled
  at a clock edge); no test or proof shows the torn write itself.
- Run r24 was made at 10 threads only and not rebuilt from a clean clone.
- What the hand-off views leave out is listed in the integration notes.
- Defect DR24 of the design review was found in release 1.1.1 after its
  sign-off: the claim above that a lane rejoins at its next marker for
  shots of any length does not hold for shots of 2 to 5 words. It is
  mended in release 1.1.2; use 1.1.2.


Rossland-ESR 1.1
----------------

This is release 1.1 of ``rossland_esr``. It is **signed off**: a ``make
signoff`` from a clean checkout ended in ``SIGNOFF PASS rossland_esr``, with
the locked limits and no open item, and the project's own checks and the
hand-off views' read-back passed. The release commit is ``0b78d58``
("Release 1.1 of rossland_esr, signed off").

Contents
~~~~~~~~

The same parts as release 1.0 below, and in ``tests/formal`` the proof that
the lane's write permission does not need its ``lane_ack`` term.

Changes since 1.0
~~~~~~~~~~~~~~~~~

- RTL, DR17: the lane stays stopped one lane edge after its flush
  acknowledge falls, so that a flush never ends before the fourth lane edge
  after its reset (the lane flush check found four core-reset flushes ending
  at the third). The bench's ``reset_core`` run sends code errors at the
  first three lane edges after long core resets and fails on the lane of
  release 1.0. Every lane now has 641 registers (640 before).
- Flow: the north clock feeds over 800 um are repeated halfway, SRAM inputs
  tied to a constant get their tie cell beside the SRAM, wires over 500 um
  are cut by a buffer in the global-route repairs, every net is routed
  again after each repair, and a slew ECO stage on the routed database mends
  the last nets over the slew limit. Together these took the slew misses
  from 2,855 pins to none and the antenna misses from 9 nets to none.
- CI runs the RTL checks beside the flow to placement (16 minutes in run
  c14, 19 to 31 before).

Figures and verdict
~~~~~~~~~~~~~~~~~~~

The figures come from run r23, a ``make signoff`` from a clean checkout of
``c9701fd`` (flow ``7adb640``, RTL ``63131f8``) at 8 threads, which rebuilt
run r22's databases byte for byte (``runs/r23-clean-checkout.rst``). The
README's table lists every target with its figure. The main ones are:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Run r23
   * - Setup, ss, ``func`` and ``scan_shift``
     - 0
     - +0.366 ns, the worst of both modes
   * - Hold, every mode and corner
     - 0
     - +0.066 ns
   * - ``core_clk`` insertion and skew at ss
     - 3.8 ns, 0.7 ns
     - 3.315 ns, 0.477 ns
   * - ``ring_clk`` and lane clocks at ss
     - 3.0 ns, 0.5 ns
     - at most 2.281 ns, skew at most 0.241 ns
   * - Gray pointer buses, spread and delay
     - 2.0 ns, 10 ns
     - 0.729 ns, 4.409 ns
   * - Slew and capacitance, every corner
     - none over
     - none over
   * - Antenna rule
     - no net over
     - none over
   * - DRC, LVS, IR drop
     - clean, 3%
     - clean, 0.047%
   * - Power, workload at tt
     - recorded
     - 146.4 mW

Run r23 ended in ``SIGNOFF PASS rossland_esr: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record``, with its lock check passed and
the same 14 figures in ``runs/signoff.csv`` as run r22. ``make checks``
passed every check (clocks, Gray buses, scan shift, four-state run, lane
flush length, utilization), and ``make handoff`` wrote every view and read
each back. On the same database, with the clone brought to commit
``75e32b2`` (no stage input changed), ``signoff run
signoff/rossland_esr.toml --release`` ended in ``SIGNOFF PASS
rossland_esr: 30 passed; not applicable: frozen, rebuilt, levels, faults``,
its record check passing all 16 items against ``runs/signoff.csv``.

Known limits
~~~~~~~~~~~~

Nothing fails. These stand, each with its reason:

- Figures that rest on the SRAM are estimates, since its Liberty view is
  typical only: the read and write paths through the SRAMs, the clock
  arrival at their clock pins, and their share of power and IR drop.
- The cell count (47,238 synthesized) is 24% over the plan's estimate; the
  locked planned size (76,000) is twice the requirements' "about 38,000",
  so no check holds the block to the smaller figure.
- The slew ECO's rule for slow drivers rests on the three nets of this
  database; the stage has not met a net with loads on both sides of an SRAM
  row, nor a tie net with more than one load.
- What the hand-off views leave out is listed in the integration notes.
- Defects DR18 to DR23 of the design review were found in release 1.1 after
  its sign-off. They are mended in release 1.1.1.


Rossland-ESR 1.0
----------------

This is release 1.0 of ``rossland_esr``. It is **not signed off**: the
antenna rule and the slew and capacitance limits are still missed. The
release commit is ``394ce80`` ("Release 1.0 of rossland_esr, not signed
off").

Contents
~~~~~~~~

The release holds the sources from which every result is built, and no
generated layout:

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, one module per file, with the SRAM simulation model
     - ``rtl/``, ``tb/models/``
   * - Testbench, reference model and generated cases
     - ``tb/``, ``model/``, ``tests/``
   * - Constraints of ``func`` and ``scan_shift``
     - ``constraints/``
   * - Flow from synthesis to GDS, with content-keyed stages
     - ``flow/``, ``Makefile``
   * - Sign-off configuration, locked limits and open items
     - ``signoff/``
   * - Project checks (clocks, Gray buses, scan shift, four-state run, lane
       flush length, utilization, floorplan)
     - ``scripts/``
   * - Specification, interface, design review, models, integration notes
     - ``doc/``
   * - Run records and the sign-off figures of the last recorded run
     - ``runs/``

You build the layout with ``make gds`` and the hand-off views with ``make
handoff`` (GDS, abstract LEF, Verilog netlist, SPEF and a Liberty model at
ss_100C_1v60 and ff_n40C_1v95, and the SDC of both modes with the clock
insertion delays). ``make signoff`` builds everything, runs the whole
sign-off and the project's checks, and writes the views.

Figures and verdict
~~~~~~~~~~~~~~~~~~~

The figures come from run r15: flow ``7b28830``, RTL ``7d47c83``, with the
placement of run r12, which the flow reproduces exactly. The README's table
lists every target with its figure. The main ones are:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Run r15
   * - Setup, ss, ``func`` and ``scan_shift``
     - 0
     - +0.487 ns and +1.856 ns
   * - Hold, every mode and corner
     - 0
     - +0.052 ns
   * - ``core_clk`` insertion and skew at ss
     - 3.8 ns, 0.7 ns
     - 3.428 ns, 0.440 ns
   * - ``ring_clk`` and lane clocks at ss
     - 3.0 ns, 0.5 ns
     - at most 2.229 ns, skew at most 0.291 ns
   * - Gray pointer buses, spread and delay
     - 2.0 ns, 10 ns
     - 0.781 ns, 4.609 ns
   * - Skewed lanes on both netlists
     - every start passes
     - passes
   * - Slew and capacitance at ss
     - none over
     - 2,855 and 3 pins over (open)
   * - Antenna rule
     - no net over
     - 9 nets over (open)
   * - DRC, LVS, IR drop
     - clean, 3%
     - clean, 0.047%

The whole sign-off run with ``--record`` on this database ended in
``SIGNOFF FAIL rossland_esr (not signed off): 25 passed; failed: slack,
clocks, record; open: antenna, electrical``. The three failures were pending
rows under which nothing failed any more, and they are removed in this
release. On the same database ``signoff run signoff/rossland_esr.toml
--release`` ends in ``SIGNOFF FAIL rossland_esr (not signed off): 28 passed;
failed: antenna, electrical``, since a release admits no open item; every
other check passes, the record check with all 16 figures within 2% of
``runs/signoff.csv``.

Before the release, ``make signoff`` ran from a clean clone of the project.
It built the same final DEF and netlist as run r15, byte for byte apart from
their dates, and sign-off ended in ``SIGNOFF OPEN rossland_esr (not signed
off): 27 passed; open: antenna, electrical``, with all 16 recorded figures
within 2%. The clone had started at an earlier commit with the same inputs
to every stage up to routing, and was brought to this release before its ECO
stage, so that only the stages whose inputs changed ran again. Of the
project's own checks, only ``make check-flush`` failed, on the open lane
flush item below, and ``make handoff`` wrote every view and read each back.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Slew and capacitance
     - 2,855 pins over 0.75 ns at ss (worst 2.444 ns), 3 over capacitance
     - Long nets with rows of antenna diodes from global routing. The ECO
       that repairs them could not route its changes in the north strip and
       is off.
   * - Antenna rule
     - 9 nets, worst ratio 603 against 400
     - Left after three repair rounds after detailed routing
   * - Lane flush lower limit
     - 4 of 102 core-reset flushes end at the third lane edge, not the
       fourth
     - A long core reset released at or just after a lane edge, with the
       lane's acknowledge already given during the reset
