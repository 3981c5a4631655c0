run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,func_ff_hold_ns,shift_ss_wns_ns,shift_ss_hold_ns,shift_ff_hold_ns,core_insertion_ss_ns,core_skew_ss_ns,core_insertion_ff_ns,core_skew_ff_ns,notes
r01-synthesis-size,uncommitted,synth,,,,,,499000,,,,,,,,,"WINDOW 12, 46981 cells; 16 and 24 for comparison"
r02-repair-runtime,uncommitted,global_place,-1.190,-149.38,,,,,,,,,,,,,"repair_design stalled on the 12856-pin scan enable; split tree, slow corner alone"
r03-placement,uncommitted,detail_place,-0.059,-0.059,0.051,,,676802,,,,,,,,,"func at ss; 52600 cells, taps aside; hold at ff; scan_shift hold -0.390"
r04-cts-trial,uncommitted,cts_trial,-1.990,-2820.09,-2.070,,,,,,,,,,,,"no repair; core_clk 2.69 to 5.37 ns, skew 2.68 ns"
c01-ci-clean-clone,cab6695,detail_place,-0.06,-0.06,0.30,,,,,,,,,,,,"make ci-flow ci-early from a clean clone, empty HOME, 4 threads; synth 30 s, global placement 480 s; signoff --early PARTIAL with lock, constrained, exceptions, sdc, placement passing"
c02-ci-clean-clone-scan,ba7b806+scan mkdir,scan,,,,,,,,,,,,,,,"make ci from a clean clone, empty HOME: function checks PASS (mutants 374 s), flow through scan stitching; the scan stage failed for want of a reports folder, fixed in the next commit; rerun from the scan stage passed every check and signoff --early"
