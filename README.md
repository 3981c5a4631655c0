# Rossland-ESR

Rossland-ESR (`rossland_esr`) is the timestamp event-stream receiver of a SPAD
lidar receiver chip. It takes photon events from four asynchronous 20 MHz
lanes, files them by zone and coarse time into eight queue SRAMs, reads each
shot back in time order through four readout pipes with sorters and
matched-filter correlators, and sends the two best returns and a summary of
every zone and shot as 64-bit records. It is built in sky130hd at an 80 MHz
core clock, flat, with its hierarchy kept through synthesis.

![Routed layout, met2 to met5](doc/layout_routed.png)

The picture is the final GDS of run r26 (RTL 37a30f2, flow 9450f7e, release
1.1.2), met2 to met5: the eight queue SRAMs in two rows, the read channel
between them with the four readout pipes, the north strip with the lanes,
deskew, router and the slices of zones 0 to 3, and the south strip with the
slices of zones 4 to 7. `doc/layout_placed.png` shows the same placement
(run r25's) with its cells coloured by unit.

## Targets and results

The current RTL (37a30f2) is release 1.1.2, **signed off** on run r26. Run r26 is run r25's
layout (laid out from an empty build folder with the locked limits beside
it, at 10 threads) with the late ECO, final and GDS stages made again by the
flow of 9450f7e, whose late ECO rebuilds every output port's buffer chain
that detours (`runs/r26-port-chains.rst`). On it `make signoff
FLOW_THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record` ended in `SIGNOFF
PASS rossland_esr: 29 passed`, with the lock checked and no pending row,
and `make checks` and `make handoff` passed. The figures below are run
r26's unless a row names another run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput (workload run) | at least 990 events per 1,000 core cycles | 997 | sign-off `bench`, r26 |
| Bench on the RTL | every run passes | 12 of 12 runs (20 items), with the phases of DR18 to DR21, which fail on release 1.1 | sign-off `bench`, r26 (in CI) |
| Lane 3 rejoining in short shots (DR24) | every run passes | 38 of 38 sweep runs, 264 cases; release 1.1.1 fails 15 runs (45 cases) | `make sweep` on 37a30f2 (in CI) |
| Lane reset asserted at a lane clock edge (DR22) | every live asynchronous pin of a lane register driven only by registers of its lane clock with none of their own | 2,604 lane registers, 4 with a live asynchronous pin (`lane_req`, from the synchronizer's second stage); release 1.1 fails with 12 | `make check-lane-reset`, r26 |
| Bench on the synthesized and final netlists | every run, 3 random starts and all ones | 24 of 24 items | sign-off `gatesim`, r26 |
| Lanes six words apart in either order, clocks at different phases (second required result) | passes on both netlists | run `skew` passes from all four starts on both netlists (method in `runs/r09-skewed-lanes-netlists.rst`) | sign-off `gatesim`, r26 |
| Gray pointer buses, spread and delay at ss and ff (first required result) | 2.0 ns, 10 ns | 16 of 16 pass; worst spread 0.653 ns, worst delay 4.334 ns (`runs/gray_buses.txt`) | `make check-gray`, r26 |
| Setup, `func` and `scan_shift` | 0 | +0.171 ns in `func` (the correlator's `rc_valid` loop in pipe 0), +3.694 ns in `scan_shift` (sign-off's record, `runs/signoff.csv`) | sign-off `slack`, r26 |
| Record port budget at ss (output delay 5.5 ns from the mean clock arrival) | 0 | +2.259 ns (`rec_data[49]`); run r25 missed by 0.060 ns on `rec_data[55]` | sign-off `slack`, r26 |
| Hold, every mode and corner | 0 | +0.046 ns worst (lane 2, ff) | sign-off `slack`, r26 |
| `core_clk` insertion and skew, ss and ff | 3.8 ns, 0.7 ns | 3.270 ns, skew 0.380 ns at ss; 1.277 ns, 0.183 ns at ff (`runs/clock_trees.txt`) | `make check-clocks`, r26 |
| Lane clocks insertion and skew | 3.0 ns, 0.5 ns | 1.976 to 2.276 ns, skew 0.173 to 0.318 ns at ss | `make check-clocks`, r26 |
| `ring_clk` insertion and skew | 3.0 ns, 0.5 ns | 1.943 ns, skew 0.170 ns at ss | `make check-clocks`, r26 |
| Port budgets: registers on port paths within 0.5 ns (`func`) and 1.5 ns (`scan_shift`) of the mean | 0.5 ns, 1.5 ns | 0.226 ns in `func`, 1.127 ns in `scan_shift` | sign-off `clocks`, r26 |
| Register clock-pin slew at tt | 150 ps | 122.4 ps worst | sign-off `clocks`, r26 |
| Slew, capacitance | Liberty's and 0.75 ns | none over either limit at any corner | sign-off `electrical`, r26 |
| Antenna rule | no net over | none over (5 pins after the late ECO's reroute, 0 after one round of diodes) | sign-off `antenna`, r26 |
| Routing, DRC, LVS | clean | clean (SRAMs as the kit's black boxes, density not checked) | sign-off `routing`, `drc`, `lvs`, r26 |
| Static IR drop per rail | 3% | 0.025% (0.45 mV) worst rail, with ideal supplies on the met5 pins | sign-off `ir`, r26 |
| Power (workload run, tt) | recorded | 111.0 mW, with 0.56 mW added to each SRAM's Liberty power | sign-off `power`, r26 |
| Utilization at the start (synthesized cells at scan size and SRAMs over the core) | 46% | 46.14%; 49.80% with the 16,134 cells added by the flow | `make check-util`, r26 |
| Outline | fixed at RTL freeze, at most 6,320,074 um2 | 3178.60 x 1988.32 um, 6,320,074 um2 | sign-off `goals`, r26 |
| Units in their regions | every unit's cell inside its region, 10 um allowed for legalization | 48,139 cells held, 123 over an edge by up to 4.50 um | `make check-floorplan`, r26 (run r25's placement) |
| Scan chains | 12, by domain, every chain shifts, every flop takes its scan input, every link with a plain hold check, no `scan_shift` exception joining flops of one domain | 651 flops on each lane chain, 697 on the ring's, 1,388 or 1,389 on the core's; 13,009 of 13,009 links, 39 exceptions read | `make check-scan`, r26 |
| Four-state run | no control output unknown after reset | none unknown | `make check-xstate`, r26 |
| Lane flush length | from the fourth to the sixteenth lane edge after the later reset | 4 to 15 edges over 324 flushes in twelve bench runs (method in `runs/r16-flush-length.rst`) | `make check-flush`, r26 |
| Cells | about 38,000 planned | 47,600 synthesized, buffers and ties aside (47,627 in all) | sign-off `size`, r26 |
| RTL coverage | 90% of lines and branches | 99.7% lines, 99.7% branches | sign-off `coverage`, r26 (in CI) |
| Mutants | 85% of all, 70% of control | 96.7% and 95%; survivor 102 is proved equivalent (`tests/formal`); survivor 16, the deskew's hold-back rule held off (DR24), passes sign-off's twelve runs and fails 27 of the 38 runs of `make sweep` | sign-off `mutants`, r26 (in CI) |

Figures that rest on the SRAM's timing are estimates, because the SRAM has a
typical Liberty view only; its arcs carry a 10% derate. The block is flat:
there is no hierarchy of hardened partitions, so flat timing across a
hierarchy does not apply, and sign-off's timing is already flat. The
constraints set no clock-path slew limit, so no own clock-slew check is
written; sign-off's `clocks` check holds the register clock pins to 150 ps at
tt, and `electrical` holds every pin to 0.75 ns.

## RTL after freeze

The RTL was frozen at a2171f7 (run r11). These changes followed, each with its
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
- DR17 (63131f8): the lane flush check found 4 of 102 core-reset flushes
  ending at the third lane edge after the reset, before the fourth that the
  interface promises: a long core reset released at a lane edge, whose lane
  acknowledged during the reset. The lane now stays stopped one more lane
  edge after its acknowledge falls. Bench run `reset_core` sends code errors
  at the first three lane edges after such resets and fails on the earlier
  lane.
- DR18 to DR23 (46c794f), defects of release 1.1: a stopped clock on the
  only live lane held every lane up, excused lanes never rejoined once no
  live lane was left, a lane within the skew allowance that rejoined in
  short shots was thrown a shot further at every boundary, an idle level
  below 3 emptied a lane that sent idles, and `idle_level` and the lane
  reset's assertion reached the lane's write decision unsynchronized. The
  deskew keeps a marker one shot ahead through a boundary, judges a live
  lane against waiting lanes at the next shot's marker, and lifts the
  excuses when no candidate would be left; idles are kept below the larger
  of `idle_level` and 12; a synchronizer carries `idle_level` into each
  lane, and the lane reset is sampled at assertion too. Bench phases in runs
  `errors`, `skew`, `backpressure`, `reset_lane` and `reset_power` fail on
  release 1.1 and pass now. The idle-level hold exception ends at the
  synchronizer, and the scan check reads every `scan_shift` exception from
  the constraints (it fails on release 1.1's scan database).
- DR24 (37a30f2), a defect of release 1.1.1: lane 3 within the skew
  allowance, enabled or out of a flush in shots of 2 to 5 words, stopped at
  a marker two shots ahead of the other lanes' or at an older shot's marker,
  lost it at the boundary and stayed out while the shots stayed short. A
  waiting lane now passes markers up to 16 shots behind the current one, and
  a candidate whose marker is 1 to 15 shots ahead of another's keeps it
  through the boundary. The bench sweep of `make sweep` (38 runs, 264 cases)
  fails 15 runs on release 1.1.1 and passes now. The lane reset's assertion
  at a lane clock edge (DR22) is held by `make check-lane-reset`, which fails
  on release 1.1's database.

## Releases

Release 1.1.2 is **signed off**: the current RTL (37a30f2) on run r26, whose
figures are above. On its database `signoff run signoff/rossland_esr.toml
--release` ended in `SIGNOFF PASS rossland_esr: 30 passed` (record 16 of 16
against `runs/signoff.csv`). `doc/release_notes.rst` lists its changes
since 1.1.1 and its known limits. The release commit is the one titled
"Release 1.1.2 of rossland_esr, signed off".

Release 1.1.1 (commit ed661c7, run r24) was signed off, but has defect
DR24, found after its sign-off and mended in 1.1.2; use 1.1.2.

Release 1.1 (commit 0b78d58, run r23) was signed off, but has the defects
DR18 to DR23, found after its sign-off and mended in 1.1.1; use 1.1.2. Its
database is not kept.

Release 1.0 (commit 394ce80, "Release 1.0 of rossland_esr, not signed
off") was **not signed off**: sign-off's verdict on its database (run r15)
was `SIGNOFF OPEN rossland_esr (not signed off): 27 passed; open: antenna,
electrical`, and its release bars failed on those two. Its figures are in
the release notes.

ECO scripts: the ECO rounds of `flow/eco.tcl` (`ECO = 1`) are off and stay
in the tree outside the build; they last ran in run r18 (commit d285eff).
The slew ECO (`flow/slew_eco.tcl`, since run r20) and the late ECO
(`flow/late_eco.tcl`, since run r25) run in every build. In run r26 the late
ECO's setup repair found nothing to repair; it stays in the stage.

## What is closed and what is open

Closed: the specification, interface and models; the bench (twelve runs,
with checks of the six-cycle limit, the bucket loop and both stale-acknowledge
cases, and the phases of DR18 to DR21), and its sweep of lane 3 rejoining
in short shots (DR24), which fails on release 1.1.1; the RTL, with the
defects DR18 to DR23 of release 1.1 and DR24 of release 1.1.1 mended; the
lane reset check (DR22), which fails on release 1.1; the constraints of both
modes, every crossing exception in `scan_shift` backed by the scan shift
run's assertion and by the scan check, which reads every exception from the
constraints; the floorplan with its regions and check; the flow from
synthesis to GDS, its stages written atomically and stopped with make; on
run r26, the layout of the current RTL: every clock tree within its
insertion and skew limits at ss and ff in both modes, and the port budgets;
setup, the record port's budget included, and hold in every mode and corner;
slew, capacitance and the antenna rule; DRC, LVS and IR drop; both required
results on the final layout (Gray buses, skewed lanes); the hand-off views
with their read-back (`make handoff`); the project's own checks, each seen
to fail once on a bad input; the lane's `lane_ack` term in its write
permission, which a mutant could drop unseen by the bench, proved covered by
the other terms, and mutant survivor 102 proved equivalent (`tests/formal`);
the lane flush length (DR17); `make signoff` from a clean checkout (run r23,
release 1.1).

Open:
- Mutant survivor 16 of sign-off's draw (the deskew's hold-back rule of
  DR24 held off) passes sign-off's twelve bench runs. `make sweep` on that
  mutant fails 27 of its 38 runs, but the sweep is not among the runs that
  sign-off's mutant check draws on (sign-off's `[[extra_bench]]` would take
  it; not used).
- The bench sweep (38 runs) runs in `make sweep`, beside sign-off's bench,
  which takes at most twelve runs, so it runs on the RTL only and not in
  sign-off's gate-level runs, coverage or mutants. In it the short shots
  after a reset are checked only for form, since the bench model takes a
  lane back only once its flush has ended, while the deskew can take it up
  to three lane cycles earlier. Its lane-reset cases with lane 3 behind
  pass on release 1.1.1 too.
- Global placement spreads the port buffers, which belong to no region: at
  global placement 156 stood more than 150 um from their pins (up to 2.4 mm
  for the record's data outputs, up to 0.9 mm for lane inputs). The late
  ECO rebuilds the output chains that detour; the lane inputs' are left,
  since their paths pass. Holding the port buffers beside their pins in
  global placement is not done, as it changes every stage from there on.
- The Murphi protocol model leaves out the deskew's shot order, the judging
  of a live lane against lanes at a following shot's marker and the lifting
  of excuses; the bench checks them.
- Runs r24 to r26 were made at 10 threads in a build folder that began
  empty (run r26 from run r25's stages up to the slew ECO), but not from a
  clean clone.
- Lane 3's out-of-alignment drops in the bench's reset sweeps are not
  checked. The lane reset tearing of DR22 is held by a structural check, not
  shown in simulation.
- The cell count is 25% over the plan's estimate at the smallest accepted
  `WINDOW`; the lock's planned size (76,000) is twice the requirements'
  "about 38,000", which no check fails.
- CI took 15 to 16 minutes with the RTL checks beside the flow to placement
  (runs c14, c15), and 22 and 20 minutes with the new bench phases on a
  machine shared with a layout run (run c16) and with a sign-off run (run
  c17 on d2f238c, default threads), about the 20 aimed at. With the bench
  sweep it took 28.7 minutes on a machine busy with a layout run (run c18
  on 30c50bb) and 29.6 minutes beside the release-bar run of release 1.1.2
  (run c19 on 270153f). Global placement and its repair are most of it, so
  a slower machine can pass 20.

## Using it

Tools that the project needs: `signoff` (the sign-off command), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, KLayout, and the sky130A kit with
its SRAM macros in `$PDK_ROOT`. Murphi models need `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: signoff's lock, design, bench, coverage and mutants checks, the bench sweep, the flow through placement with its checks, and signoff's early checks on the placed database |
| `make bench` | The bench alone on the RTL |
| `make sweep` | The bench sweep of lane 3 rejoining in short shots, 38 runs beyond sign-off's twelve (in `make ci`); `SWEEP_RTL` names a folder with other RTL |
| `make synth`, `make floorplan`, `make place` | Flow stages into `build/rossland_esr/` |
| `make scan`, `make cts`, `make repair`, `make global_route`, `make route`, `make eco`, `make final`, `make gds` | Later flow stages (`make route` runs the scan-shift hold repair on the global routes first; `make eco` runs the late antenna rounds first); each restarts from the first stage whose inputs' content changed. `ECO = 1` runs the three ECO rounds, which are off (runs r15, r18); `SLEW_ECO = 1` (the default) runs the slew ECO on the routed database (runs r20, r21), and the late ECO follows it (runs r25, r26) |
| `make signoff` | Builds to GDS, runs the whole `signoff run signoff/rossland_esr.toml` (verdict kept in `build/rossland_esr/logs/signoff.log`), then `make checks` and `make handoff`; fails if any part failed |
| `make handoff` | Hand-off views in `build/rossland_esr/handoff/` (GDS, abstract LEF, netlist, the SDC of each mode with the clock insertion, SPEF and a timing model per corner, each corner in a session of its own), each read back by the tool that consumes it |
| `make timing` | Timing tables by path class |
| `make model` | The Murphi models (outside CI) |
| `make checks` | The project's own checks: clocks, Gray buses, scan shift, four-state run, lane flush length, lane reset assertion, utilization |
| `make picture`, `make picture-routed` | Redraw `doc/layout_placed.png` from the placed database and `doc/layout_routed.png` from the final GDS |
| `make check-floorplan` | Holds the placed database to the floorplan, region and scan targets (`CHECK_DB` names another database) |

The documents are in `doc/`: the specification, the interface, the design
review, the models, the integration notes and the release notes. Run records are in `runs/`.
