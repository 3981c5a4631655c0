run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,func_ff_hold_ns,shift_ss_wns_ns,shift_ss_hold_ns,shift_ff_hold_ns,core_insertion_ss_ns,core_skew_ss_ns,core_insertion_ff_ns,core_skew_ff_ns,notes
r01-synthesis-size,uncommitted,synth,,,,,,499000,,,,,,,,,"WINDOW 12, 46981 cells; 16 and 24 for comparison"
r02-repair-runtime,uncommitted,global_place,-1.190,-149.38,,,,,,,,,,,,,"repair_design stalled on the 12856-pin scan enable; split tree, slow corner alone"
r03-placement,uncommitted,detail_place,-0.059,-0.059,0.051,,,676802,,,,,,,,,"func at ss; 52600 cells, taps aside; hold at ff; scan_shift hold -0.390"
r04-cts-trial,uncommitted,cts_trial,-1.990,-2820.09,-2.070,,,,,,,,,,,,"no repair; core_clk 2.69 to 5.37 ns, skew 2.68 ns"
c01-ci-clean-clone,cab6695,detail_place,-0.06,-0.06,0.30,,,,,,,,,,,,"make ci-flow ci-early from a clean clone, empty HOME, 4 threads; synth 30 s, global placement 480 s; signoff --early PARTIAL with lock, constrained, exceptions, sdc, placement passing"
c02-ci-clean-clone-scan,ba7b806+scan mkdir,scan,,,,,,,,,,,,,,,"make ci from a clean clone, empty HOME: function checks PASS (mutants 374 s), flow through scan stitching; the scan stage failed for want of a reports folder, fixed in the next commit; rerun from the scan stage passed every check and signoff --early"
r06-clock-trees,uncommitted,repair,0.049,0,0.277,,,,0.043,3.856,0.154,0.040,3.383,0.638,1.444,0.288,"designed trees, taps sized on placement parasitics; placement parasitics"
r07-global-route,uncommitted,global_route,-2.90,-1823,-1.55,694,,,,,,,,,,,"first global route overflowed (694); with adjustments 0.35/0.25/0.05/0.05 and soft blockages at the gap mouths 0; repair then stopped with GRT-0228"
r08a-first-routed-pass,uncommitted,gds,-0.382,-6.25,,0,,,,,,,,,,,"first GDS; sign-off partial: final netlist unreadable (net named as a cell), bit ports, 2 SRAM antenna nets, scan_en slew 15 ns"
r08b-second-routed-pass,a1e5765+route rename,route,-0.125,-0.51,0.024,0,0,740508,0.024,3.277,-0.832,-0.317,,,,,"whole sign-off without ECO: rtl (re-encoded FSM), antenna 1 net, slew 2646 pins (scan enable), clock slew 179 pins at tt, scan_shift hold on scan_in[4]; lvs, routing, gatesim 24/24, ir (0.05%), power (139.6 mW) pass"
r08c-eco-trial,a1e5765+eco trial,eco,-0.122,-0.35,0.039,0,,,0.039,2.942,-0.855,-0.322,,,,,"ECO in func only with 0.03 ns margin on the flow's extraction: setup barely moved; slew 1754 pins (scan enable left out)"
c03-ci-clean-clone,a1e5765,scan,,,,,,,,,,,,,,,"make ci from a clean clone, empty HOME, 4 threads: all PASS in 19.5 min"
c04-ci-clean-clone,0c87ad9,scan,,,,,,,,,,,,,,,"make ci from a clean clone, empty HOME, 4 threads, after -nofsm: all PASS in 21 min"
r10-final-pass,71ddce0,gds,-0.184,-1.569,0.040,0,0,744817,0.040,3.220,0.197,0.040,3.396,1.015,1.283,0.364,"whole sign-off: FAIL, 25 passed, failed antenna (1 net), slack (setup only), clocks (port skew), electrical, record; drc, lvs, routing, rtl, equiv, gatesim 24/24, ir 0.05%, power 141.7 mW pass; core skew and ring skew over (make check-clocks); Gray buses pass (0.759 ns spread, 4.577 ns delay worst)"
c05-ci-clean-clone,9f2b388,scan,,,,,,,,,,,,,,,"make ci from a clean clone, empty HOME, 4 threads, units in regions: all PASS in 26 min (placement repair 12 min)"
r12-regions,1453b00,global_route,-0.05,-0.05,0.01,0,,,,,,,4.641,1.512,2.040,0.801,"units held to regions (47,803 cells, none beyond 10 um); first global route 150 overflows on met3/met4, none with their whole capacity; core tree 3.129 to 4.641 ns at ss on global routes (over 3.8 and 0.7); ring taps 2.149 ns, 0.055 ns apart; detailed route and later not reached in the session"
r13-extraction-correlation,f323432,gds,-0.182,-1.537,0.041,,,,,,,,,,,,"r10 final database timed with the kit's max/min RC rules: within 2 ps of sign-off's setup (-0.184) and 1 ps of its hold; the pattern rules read +0.112 ns"
c06-ci-clean-clone,1453b00,scan,,,,,,,,,,,,,,,"make ci from a clean clone, empty HOME, 4 threads, after the stale-acknowledge fix and the scan assertion: all PASS in 31 min"
r16-flush-length,f4f2aa6,bench,,,,,,,,,,,,,,,"make check-flush on the RTL of 7d47c83: 222 flushes over 12 bench runs, longest 15 lane edges (scan power-on), 9 with lane clocks running; 4 reset_core flushes end at 3 edges, before the fourth (miss, also before DR16)"
r15-clock-balance,7b28830,gds,0.487,0,0.052,0,0,771654,0.052,1.856,0.267,0.052,3.428,0.440,1.360,0.206,"taps balanced from their strongest sizes, SRAM pins by delay cells, again after the antenna repair; global routes 3.094 to 3.596 ns; routed clean, antenna rounds 108/20/5/9; ECO reroute held 9,881 violations in the north strip, so ECO off; sign-off with --record: setup, hold, clocks, DRC, LVS pass, antenna (9 nets) and slew (2,855 pins at ss) open"
c07-ci-clean-clone,0cc25b9,scan,,,,,,,,,,,,,,,"make ci from a clean clone, empty HOME, 4 threads, with the flush check, the ECO switch and the r15 records: all PASS in 29 min"
r17-clean-signoff,3782a41,gds,0.487,0,0.052,0,0,771654,0.052,1.856,0.267,0.052,3.428,0.440,1.360,0.206,"make signoff from a clean clone (started at 2e043d2, brought to 3782a41 after route): same route iteration by iteration, final DEF and netlist equal to r15; SIGNOFF OPEN, 27 passed, open antenna and electrical, record 16 of 16 within 2%; own checks pass but check-flush"
r18-electrical-margins,d285eff,gds,0.421,0,0.051,0,0,786035,,,,,3.428,0.440,1.360,0.206,"global-route slew and capacitance repair with 25%/20% margins, scan enable tree released, again after the diodes, timing after each; scan_shift hold on global routes (6 buffers); routed-stage diodes at the pins check_antennas names (110/16/5/3/2), late rounds to 0; sign-off: slew 298 pins at ss (2,855 in r15), capacitance 0, antenna 0; ECO repair on r18 changed no cell"
c08-ci-clean-clone,111cd12,scan,,,,,,,,,,,,,,,"make ci from a clean clone, empty HOME, 4 threads: all PASS in 25 min"
c09-ci-clean-clone,9a2252f,scan,,,,,,,,,,,,,,,"make ci from a clean clone, empty HOME, 4 threads, with the route_hold and route_antennas stages in flow.mk: all PASS in 19 min"
c10-ci-clean-clone,291bcbb,scan,,,,,,,,,,,,,,,"make ci from a clean clone, empty HOME, 4 threads, with DR17, the long reset_core bench steps and the r19 flow: all PASS in 23 min (mutants 30 of 30 and 19 of 20 caught)"
r19-long-wires,291bcbb,gds,0.356,0,0.066,0,0,809544,0.066,1.575,0.240,0.084,3.315,0.477,1.285,0.213,"RTL with DR17; clock feeds over 800 um repeated, SRAM ties beside the SRAM, wires over 500 um cut in the global-route repairs, a full global route after each repair; GR stage 40 min, route 54 min, antennas 312/48/22/13/6 then 5/4/1/0 late; sign-off: slew 87 pins at ss on 4 nets (298 on 20 in r18), worst 3.773 ns on a reset synchronizer tie net with 58 diodes; capacitance and antenna 0; make checks all pass"
r20-slew-eco,2c6a0ff,gds,,,,,,,,,,,,,,,"slew ECO on r19's routed database, buffers halfway: 5 nets, routed clean, antenna 0; sign-off stopped after electrical (2 pins at ss on g_pipe[1].u_corr/_1847_, a slow driver), slack, clocks, antenna and routing"
r21-slew-eco-driver,091dcff,gds,,,,,,,,,,,,,,,"buffer beside a driver slower than 0.375 ns: sign-off electrical only failed the unused pending row (removed), slack, clocks, antenna, routing pass; stopped when the scan check found the tie cell and its net both named eco_tie_0 in the netlist"
r22-slew-eco-final,7adb640,gds,0.366,0,0.066,0,0,809459,0.066,1.575,0.239,0.084,3.315,0.477,1.285,0.213,"tie nets named eco_tie_net_N; SIGNOFF PASS rossland_esr, 29 passed, no pending row; make checks all pass; make handoff all read-backs pass; built in a kept build folder, no clean-checkout run"
c11-ci-clean-clone,3040daf,scan,,,,,,,,,,,,,,,"make ci from a clean clone, empty HOME, 4 threads, with the slew ECO stage in flow.mk: all PASS in 22 min"
c12-ci-clean-clone,e63d757,scan,,,,,,,,,,,,,,,"make ci from a clean clone, empty HOME, 4 threads: all PASS in 23 min"
c13-ci-clean-clone,ae38537,scan,,,,,,,,,,,,,,,"make ci from a clean clone, empty HOME, 8 threads, with signoff/pending empty after run r22: all PASS in 21 min"
c14-ci-clean-clone,8fabdd8,scan,,,,,,,,,,,,,,,"make ci from a clean clone, empty HOME, 4 threads, with ci-function beside ci-flow (make -j2, output kept whole per target) and ci-early after: all PASS in 16 min (mutants 366 s beside global placement); run on c9701fd with the Makefile of 8fabdd8"
r23-clean-checkout,c9701fd,gds,0.366,0,0.066,0,0,809459,0.066,1.575,0.239,0.084,3.315,0.477,1.285,0.213,"make signoff from a clean clone with an empty build folder and the locked limits beside it, 8 threads: SIGNOFF PASS rossland_esr, 29 passed, lock checked; make checks and make handoff pass; every stage database, the final netlist and DEF equal to run r22 byte for byte, GDS equal apart from its date fields; 179 min"
r23-release-bars,75e32b2,gds,,,,,,,,,,,,,,,"signoff run --release on run r23's database in the clean clone brought to 75e32b2 (no stage input changed): SIGNOFF PASS rossland_esr, 30 passed, record 16 of 16; 26 min"
c15-ci-clean-clone,7657c24,scan,,,,,,,,,,,,,,,"make ci from a clean clone, empty HOME, default threads (flow 8, sign-off 4), release 1.1 and its naming commit: all PASS in 15 min"
c16-ci-clean-clone,1d20ae8,scan,,,,,,,,,,,,,,,"make ci from a clean clone, empty HOME, default threads, with the deskew and lane changes and the new bench phases: all PASS in 22 min, beside a layout run at 10 threads on the same machine"
r24-first-pass,46c794f,gds,,,,0,,,,,,,,,,,"RTL with DR18 to DR23, empty build folder, 10 threads; global route 3438 s ending at setup -0.12 ns on its estimate (lane_enable into the deskew's boundary); slew ECO put a buf_16 beside an a222oi_1 and sign-off's electrical check failed on 2 pins at 0.9955 ns; sign-off stopped there"
r24-deskew-mend,3be0987,gds,0.006,0,0.066,0,0,811632,0.066,4.812,0.441,0.093,3.315,0.376,1.293,0.154,"slew ECO rebuilt with the buffer beside a slow driver sized by its loads: SIGNOFF PASS rossland_esr, 29 passed, lock checked; make checks and make handoff pass; power 110.7 mW with 0.56 mW added per SRAM"
r24-release-bars,d2f238c,gds,,,,,,,,,,,,,,,"signoff run --release on run r24's database (no stage input changed since 3be0987): SIGNOFF PASS rossland_esr, 30 passed, record 16 of 16; 39 min"
c17-ci-clean-clone,d2f238c,scan,,,,,,,,,,,,,,,"make ci from a clean clone, empty HOME, default threads, beside the release-bar run: all PASS in 20 min"
c18-ci-clean-clone,30c50bb,scan,,,,,,,,,,,,,,,"make ci from a clean clone, empty HOME, default threads, with the bench sweep (make sweep, 38 runs, 214 s): all PASS in 28.7 min, beside a layout run at 10 threads in its global-route repair"
r25-first-pass,37a30f2,gds,-0.039,,,0,0,,,,,,,,,,"deskew shot order (DR24), empty build folder, 10 threads; global placement repair -1.61 ns, global route +0.05 ns on its estimate; sign-off failed electrical (lane clock mux test feeds 1.205 ns slew at ss) and one record-port budget (rec_data[55] -0.039 ns); stopped there"
r25-late-eco,05be7ed,gds,-0.060,,,0,,,,,,,,,,,"late ECO: test feeds repeated halfway, resizer setup repair on extracted parasitics with the constraints read after them; electrical passes; slack fails only rec_data[55] at -0.060 ns; not signed off"
r26-port-chains-first,b245450,gds,0.171,,,0,0,,,,,,,,,,"late ECO rebuilds output port chains that detour over 200 um (23 record data outputs, 3 scan outputs) on r25's database: record port +2.259 ns, slack 48 of 48 and DRC pass; electrical fails slew on 7 pins at ss (scan_out chains' first repeater 480 to 640 um from their lane registers, 1.139 ns); stopped there"
r26-port-chains,9450f7e,gds,0.171,0,0.046,0,0,816793,0.046,3.694,0.393,0.046,3.270,0.380,1.277,0.183,"buffer beside each rebuilt chain's driving cell: SIGNOFF PASS rossland_esr, 29 passed, no pending row (make signoff 73 min); make checks and make handoff pass; record port +2.259 ns (rec_data[49]); mutant survivor 16 fails 27 of 38 sweep runs"
r26-release-bars,270153f,gds,,,,,,,,,,,,,,,"signoff run --release -j 5 on run r26's database (no stage input changed since 9450f7e): SIGNOFF PASS rossland_esr, 30 passed, record 16 of 16; 50 min beside a CI run"
c19-ci-clean-clone,270153f,scan,,,,,,,,,,,,,,,"make ci from a clean clone, empty HOME, default threads, beside the release-bar run at five jobs: all PASS in 29.6 min"
