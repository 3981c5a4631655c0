# Rossland-ESR

Rossland-ESR (`rossland_esr`) is the timestamp event-stream receiver of a SPAD
lidar receiver chip. It takes photon events from four asynchronous 20 MHz
lanes, files them by zone and coarse time into eight queue SRAMs, reads each
shot back in time order through four readout pipes with sorters and
matched-filter correlators, and sends the two best returns and a summary of
every zone and shot as 64-bit records. It is built in sky130hd at an 80 MHz
core clock, flat, with its hierarchy kept through synthesis.

![Placed layout, cells coloured by unit](doc/layout_placed.png)

The picture is the placed database of run r12 (commit 20574a7), with every
unit held to its region of the plan: lanes blue, deskew cyan, router dark
green, slices light green, readout pipes red, sorters orange, correlators
purple, ring brown, record unit pink, SRAMs grey. No routed layout of this
design has been drawn yet.

## Targets and results

The design is **not signed off**. The last whole sign-off run, on the GDS of
run r10 (flow 71ddce0, RTL a2171f7), ended in `SIGNOFF FAIL rossland_esr (not
signed off): 25 passed; failed: antenna, slack, clocks, electrical, record`.
Since then the units are held to their regions, two RTL changes went in
(design review rows DR12 and DR16), and the clock, scan enable, antenna and
ECO stages changed (run r12). Run r12 reached global routing with no overflow
in this session, and its clock tree there is over its limits; its detailed
route, ECO, GDS and sign-off run are still to be made, so the routed figures
below are those of run r10, on the earlier RTL and flow. Each miss stands with its figure in `signoff/pending`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput (workload run) | at least 990 events per 1,000 core cycles | 997 | sign-off `bench`, 7d47c83 |
| Bench on the RTL | every run passes | 12 of 12 runs (20 items), with the new latency, bucket-loop and stale-acknowledge checks | sign-off `bench`, 7d47c83 (in CI) |
| Bench on the synthesized and final netlists | every run, 3 random starts and all ones | 24 of 24 items | sign-off `gatesim`, r10 (run r09); not yet run on 7d47c83 |
| Lanes six words apart in either order, clocks at four phases (second required result) | passes on both netlists | passes from all four starts on both | sign-off `gatesim`, r10 (run r09); not yet run on 7d47c83 |
| Gray pointer buses, spread and delay at ss and ff (first required result) | 2.0 ns, 10 ns | 16 of 16 pass; worst spread 0.759 ns, worst delay 4.577 ns (`runs/gray_buses.txt`) | `make check-gray`, r10 |
| Setup at ss_100C_1v60, `func` | 0 | -0.184 ns, 17 of 25,892 endpoints: the router's broadcast word into zone 7's slice, moved since into each slice (DR12) | sign-off `slack`, r10 |
| Setup, `scan_shift`; hold, every mode and corner | 0 | met (worst hold +0.040 ns, func and scan_shift at ff) | sign-off `slack`, r10 |
| `core_clk` insertion and skew | 3.8 ns, 0.7 ns | 3.396 ns, skew **1.015 ns** at ss (miss); 1.283 ns, 0.364 ns at ff (`runs/clock_trees.txt`). Run r12 on global routes: **3.129 to 4.641 ns** at ss, 1.239 to 2.040 ns at ff (misses) | `make check-clocks`, r10; global-route stage, r12 |
| Lane and ring clocks insertion and skew | 3.0 ns, 0.5 ns | lanes 2.016 to 2.299 ns, skew 0.185 to 0.222 ns (pass); ring **3.751 ns**, skew **0.905 ns** at ss (misses). Run r12 on global routes: ring taps at 2.149 ns, the farthest 0.055 ns off | `make check-clocks`, r10; r12 |
| Port budgets: registers on port paths within 0.5 ns (`func`) and 1.5 ns (`scan_shift`) of the mean | 0.5 ns, 1.5 ns | **0.508 ns** in `func`, **1.843 ns** in `scan_shift` (the ring flops) | sign-off `clocks`, r10 |
| Register clock-pin slew at tt | 150 ps | 128 ps worst | sign-off `clocks`, r10 |
| Slew, capacitance | Liberty's and 0.75 ns | **1,154** pins over the slew limit at ss, **4** over capacitance | sign-off `electrical`, r10 |
| Antenna rule | no net over | **1** net over (ratio 466 against 400) | sign-off `antenna`, r10 |
| Routing, DRC, LVS | clean | clean (SRAMs as the kit's black boxes) | sign-off `routing`, `drc`, `lvs`, r10 |
| Static IR drop per rail | 3% | 0.05% (0.84 mV) on VPWR, with ideal supplies on the met5 pins | sign-off `ir`, r10 |
| Power (workload run) | recorded | 141.7 mW, of which the SRAMs 75.5 mW (their Liberty power only) | sign-off `power`, r10 |
| Utilization at the start (synthesized cells at scan size and SRAMs over the core) | 46% | 46.18% in the frozen outline | `make check-floorplan`, r12 |
| Outline | fixed at RTL freeze, at most 6,320,074 um2 | 3178.60 x 1988.32 um, 6,320,074 um2 | floorplan check, r12 |
| Units in their regions | every unit's cell inside its region, 10 um allowed for legalization | 47,803 cells held, 135 over an edge by up to 4.96 um | `make check-floorplan`, r12 |
| Scan chains | 12, by domain, every chain shifts, every flop takes its scan input | 12 chains; 12,702 flops took SCD on all 18,417,900 edges | `make check-scan`, r10 netlist |
| Four-state run | no control output unknown after reset | none unknown | `make check-xstate`, r10 |
| Cells | about 38,000 planned | 47,303 synthesized at `WINDOW` = 12 | synthesis, 7d47c83 (r01 for the choice of `WINDOW`) |
| RTL coverage | 90% of lines and branches | 99.7% lines, 99.6% branches | sign-off `coverage`, 7d47c83 (in CI) |
| Mutants | 85% of all, 70% of control | 100% and 95% (default draw); the two survivors of either draw proved equivalent (`tests/formal`) | sign-off `mutants`, 7d47c83 (in CI) |

Figures that rest on the SRAM's timing are estimates, because the SRAM has a
typical Liberty view only; its arcs carry a 10% derate. The block is flat:
there is no hierarchy of hardened partitions, so flat timing across a
hierarchy does not apply, and sign-off's timing is already flat. The
constraints set no clock-path slew limit, so no own clock-slew check is
written; sign-off's `clocks` check holds the register clock pins to 150 ps at
tt, and `electrical` holds every pin to 0.75 ns.

## RTL after freeze

The RTL was frozen at a2171f7 (run r11). Two changes followed, each with its
reason:
- DR12 (c9fd0d5): the router's cycle-3 broadcast register moves into each
  zone slice and readout pipe, since with every unit in its region the
  broadcast's wire to the south slices would miss setup by about 0.6 ns
  (r10 missed by 0.184 ns). The cycles are unchanged; bench run `skew` checks
  that each event reaches its SRAM in cycle 5 and that back-to-back events to
  one bucket take consecutive entries.
- DR16 (7d47c83): bench run `reset_core` found that a core reset asserted
  again 225 or 250 ns after a first could end its flush on the lane's old
  acknowledge and read stale words. The core now raises its flush request
  only once that acknowledge is low.

## What is closed and what is open

Closed: the specification, interface and models; the bench (twelve runs,
with checks of the six-cycle limit, the bucket loop and both stale-acknowledge
cases); the RTL; the constraints of both modes, every crossing exception in
`scan_shift` backed by the scan shift run's assertion; the floorplan with its
regions and check; the flow from synthesis to GDS with its ECO stage, stages
written atomically and stopped with make; the hand-off views with their
read-back (`make handoff`); the project's own checks, each seen to fail once
on a bad input; the mutant survivors, killed or proved equivalent.

Open:
- The routed pass of run r12 and its whole sign-off run with `--record`:
  setup, slew, capacitance, antenna, port skew and the record row are
  measured only on run r10 (`signoff/pending`).
- `core_clk` insertion and skew: 3.129 to 4.641 ns at ss on the global
  routes of run r12, over both limits. The north strip's taps hang 1,000 to
  1,260 um of feed wire from stations in the read channel, and balancing up
  to the latest tap puts the whole tree near 4 ns; the tree needs a trunk of
  its own for the north strip (run r12). The ring tree is not measured
  routed yet.
- The two required results (Gray buses, skewed lanes) stand from run r10 and
  are to be made again on the final layout, with the hand-off views.
- The cell count is 24% over the plan's estimate at the smallest accepted
  `WINDOW`; the lock's planned size (76,000) is twice the requirements'
  "about 38,000".
- The interface's flush length limit of 16 lane cycles was not measured
  again after DR16, which can lengthen a core flush by about one core cycle.
- CI takes 26 to 31 minutes (runs c05, c06), over the 20 aimed at; placement's repair is most of it.
- The `scan_shift` exceptions between the lane words and the head register,
  the ring configuration and its copy, and the snapshot and its shadow also
  rest on no scan chain linking those flops, which was seen once on the r10
  netlist and is not checked since.

## Using it

Tools that the project needs: `signoff` (the sign-off command), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, KLayout, and the sky130A kit with
its SRAM macros in `$PDK_ROOT`. Murphi models need `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: signoff's lock, design, bench, coverage and mutants checks, the flow through placement with its checks, and signoff's early checks on the placed database |
| `make bench` | The bench alone on the RTL |
| `make synth`, `make floorplan`, `make place` | Flow stages into `build/rossland_esr/` |
| `make scan`, `make cts`, `make repair`, `make global_route`, `make route`, `make eco`, `make final`, `make gds` | Later flow stages; each restarts from the first stage whose inputs' content changed |
| `make signoff` | Builds to GDS, runs the whole `signoff run signoff/rossland_esr.toml` (verdict kept in `build/rossland_esr/logs/signoff.log`), then `make checks` and `make handoff`; fails if any part failed |
| `make handoff` | Hand-off views in `build/rossland_esr/handoff/` (GDS, abstract LEF, netlist, the SDC of each mode with the clock insertion, SPEF and a timing model per corner, each corner in a session of its own), each read back by the tool that consumes it |
| `make timing` | Timing tables by path class |
| `make model` | The Murphi models (outside CI) |
| `make checks` | The project's own checks: clocks, Gray buses, scan shift, four-state run, utilization |
| `make picture` | Redraws `doc/layout_placed.png` from the placed database |
| `make check-floorplan` | Holds the placed database to the floorplan, region and scan targets (`CHECK_DB` names another database) |

The documents are in `doc/`: the specification, the interface, the design
review, the models and the integration notes. Run records are in `runs/`.
