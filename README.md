# Rossland-ESR

Rossland-ESR (`rossland_esr`) is the timestamp event-stream receiver of a SPAD
lidar receiver chip. It takes photon events from four asynchronous 20 MHz
lanes, files them by zone and coarse time into eight queue SRAMs, reads each
shot back in time order through four readout pipes with sorters and
matched-filter correlators, and sends the two best returns and a summary of
every zone and shot as 64-bit records. It is built in sky130hd at an 80 MHz
core clock, flat, with its hierarchy kept through synthesis.

![Placed layout, cells coloured by unit](doc/layout_placed.png)

The picture is the placed database of run r10 (lanes blue, deskew cyan,
router dark green, slices light green, readout pipes red, sorters orange,
correlators purple, ring brown, record unit pink, SRAMs grey).

## Targets and results

The design is **not signed off**. It has been taken from the RTL to a GDS,
and the whole sign-off run on that GDS ends in `SIGNOFF FAIL rossland_esr
(not signed off): 25 passed; failed: antenna, slack, clocks, electrical,
record`, each miss listed with its figure in `signoff/pending` (written after
that run, so the run itself did not read it). Figures below come from the final
pass, run r10 (flow of commit 71ddce0, RTL frozen at a2171f7), unless another
run is named; `runs/` holds every run's record.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput (workload run) | at least 990 events per 1,000 core cycles | 997 | bench `test=workload`, 75c1347; passes again in r10 |
| Bench on the RTL | every run passes | 12 of 12 runs (20 items) | sign-off `bench`, r10 |
| Bench on the synthesized and final netlists | every run, 3 random starts and all ones | 24 of 24 items | sign-off `gatesim`, r10 (run r09) |
| Lanes six words apart in either order, clocks at four phases (second required result) | passes on both netlists | passes from all four starts on both | sign-off `gatesim`, r10 (run r09) |
| Gray pointer buses, spread and delay at ss and ff (first required result) | 2.0 ns, 10 ns | 16 of 16 pass; worst spread 0.759 ns, worst delay 4.577 ns (`runs/gray_buses.txt`) | `make check-gray`, r10 |
| Setup at ss_100C_1v60, `func` | 0 | -0.184 ns, 17 of 25,892 endpoints (TNS -1.569 ns): the router's broadcast word into zone 7's slice | sign-off `slack`, r10 |
| Hold, every mode and corner | 0 | met (worst +0.040 ns, func and scan_shift at ff) | sign-off `slack`, r10 |
| `core_clk` insertion and skew | 3.8 ns, 0.7 ns | 3.396 ns, skew **1.015 ns** at ss (miss); 1.283 ns, 0.364 ns at ff (`runs/clock_trees.txt`) | `make check-clocks`, r10 |
| Lane and ring clocks insertion and skew | 3.0 ns, 0.5 ns | lanes 2.016 to 2.299 ns, skew 0.185 to 0.222 ns (pass); ring 3.751 ns, skew **0.905 ns** at ss (miss), 0.327 ns at ff (`runs/clock_trees.txt`) | `make check-clocks`, r10 |
| Register clock-pin slew at tt | 150 ps | 128 ps worst (pass) | sign-off `clocks`, r10 |
| Slew, capacitance | Liberty's and 0.75 ns | 1,154 pins over the slew limit at ss (worst 3.58 ns, a repair buffer chain in the record unit), 4 over capacitance | sign-off `electrical`, r10 |
| Antenna rule | no net over | 1 net over (ratio 466 against 400) | sign-off `antenna`, r10 |
| Routing, DRC, LVS | clean | clean: 0 router violations, DRC pass, LVS pass (SRAMs as the kit's black boxes) | sign-off `routing`, `drc`, `lvs`, r10 |
| Static IR drop per rail | 3% | 0.05% (0.84 mV) on VPWR, with ideal supplies on the met5 pins | sign-off `ir`, r10 |
| Power (workload run) | recorded | 141.7 mW, of which the SRAMs 75.5 mW (their Liberty power only) | sign-off `power`, r10 |
| Utilization as specified (synthesized cells at scan size and SRAMs over the core) | 46% | 45.97% (46.34% as sized now, 48.64% with the 15,038 added cells) | `make check-util`, r10 |
| Scan chains | 12, by domain, every chain shifts | 12 chains, 12,702 flops; every chain shifts through the final netlist | `make check-scan`, r10 |
| Four-state run | no control output unknown after reset | none unknown (synthesized netlist and RTL) | `make check-xstate`, r10 |
| Cells | about 38,000 planned | 46,746 synthesized at `WINDOW` = 12 | r10 (r01 for the choice of `WINDOW`) |
| Outline at RTL freeze | 1.6 : 1 at 46% | 3178.60 x 1988.32 um, 6,320,074 um2 | r11 |
| RTL coverage | 90% of lines and branches | 99.5% lines, 98.2% branches | sign-off `coverage`, in CI |
| Mutants | 85% of all, 70% of control | 100% and 95% (default draw); 93% and 90% with seed 1 | sign-off `mutants`, in CI, 75c1347 |

Figures that rest on the SRAM's timing are estimates, because the SRAM has a
typical Liberty view only; its arcs carry a 10% derate. The block is flat:
there is no hierarchy of hardened partitions, so flat timing across a
hierarchy does not apply, and sign-off's timing is already flat.

The constraints set no clock-path slew limit (`set_max_transition
-clock_path`), so no own clock-slew check is written; sign-off's `clocks`
check holds the register clock pins to 150 ps at tt, and `electrical` holds
every pin, clock tree included, to 0.75 ns.

## RTL freeze

The RTL is frozen at commit a2171f7 (run r11). The runs to GDS called for no
RTL change; the one design-level fix they called for was in synthesis
(`-nofsm`, so that the correlators' state register keeps its RTL encoding).
A later RTL change needs a reason from a report, a review finding or a
failing test.

## What is closed and what is open

Closed: the specification and interface, the reference model and the Murphi
models, the bench (twelve runs, passing on the RTL and on both netlists), the
RTL of every unit at full size (frozen), the constraints of both modes, the
flow from synthesis to GDS with its ECO stage and hand-off views, and the
project's own checks (scan shift, four-state run, utilization, Gray buses,
clock trees), each seen to fail once on a bad input.

Open (each sign-off miss has its row and figure in `signoff/pending`):
- Setup at ss in `func` (-0.184 ns), slew and capacitance misses, one
  antenna net, `core_clk` port skew (0.508 ns in `func`, 1.843 ns in
  `scan_shift` on the ring flops) and the missing `--record` row: sign-off's
  misses, each in `signoff/pending`.
- Clock skew against the specification: `core_clk` 1.015 ns and `ring_clk`
  0.905 ns at ss (limits 0.7 and 0.5 ns). Keeping the taps strong enough for
  their feed wires' capacitance left the balancing step too little range.
- The readout pipes and correlators spill from the read channel into the
  south strip, and the ring unit lands in the channel rather than the west
  margin: the placer is not held to the plan's regions.
- The cell count is 23% over the plan's estimate at the smallest accepted
  `WINDOW`; the pipes and sorters are larger than planned.
- Mutants that survive and are believed equivalent, not proved: the readout's
  write-half reset on the default draw; with seed 1 the deskew's tag-mismatch
  reset, the readout's read-back term, lane 1's `core_ack` term and the
  sorter's replace term.
- The stale-acknowledge case of the message model, benign in the RTL, is
  written up in the specification; the stricter handshake rule is not built.
- The crossing exceptions fall inside one clock in `scan_shift`; they rest on
  the argument in run r05 that every flop takes its scan input while
  `scan_en` is 1.
- A stage key does not guard against a database that a stopped run writes
  later (run r10): stop the openroad process with make.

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
| `make handoff` | Hand-off views in `build/rossland_esr/handoff/`: abstract LEF, netlist, the SDC of each mode, SPEF and a timing model per corner, each corner in a session of its own |
| `make timing` | Timing tables by path class |
| `make model` | The Murphi models (outside CI) |
| `make checks` | The project's own checks: clocks, Gray buses, scan shift, four-state run, utilization |
| `make picture` | Redraws `doc/layout_placed.png` from the placed database |

The documents are in `doc/`: the specification, the interface, the design
review, the models and the integration notes. Run records are in `runs/`.
