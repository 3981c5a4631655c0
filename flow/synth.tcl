# Synthesis of rossland_esr
yosys -import

set top rossland_esr
set out $::env(BUILD_DIR)
set lib $::env(SLOW_LIB)
set dont_use {}
foreach cell {*__edf* *__dfxbp* *__dfrbp* *__dfsbp* *__dlx* *__dlr* *__sdf* *__sedf* *__probe* *__lpflow*} {
    lappend dont_use -dont_use $cell
}

# Read kit cells and the SRAM as black boxes
read_liberty -lib $lib
read_liberty -lib $::env(SRAM_LIB)

# Read the RTL
set parameters {}
if {$::env(WINDOW) ne ""} {
    lappend parameters -G WINDOW=$::env(WINDOW)
}
read_slang --keep-hierarchy --top $top {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Elaborate and optimize, keeping every unit as a module, and every state
# register in the RTL's encoding, so that sign-off can match it to the RTL
synth -top $top -noabc -nofsm

# Keep register names for equivalence and the constraints
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flip-flops to cells that have a scan twin
dfflibmap -liberty $lib {*}$dont_use
opt

# Map logic for delay at the slow corner
abc -liberty $lib -D [expr {int($::env(CLOCK_PERIOD) * 1000)}] {*}$dont_use
opt_clean -purge

# Tie constants and clean up
setundef -zero
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
opt_clean -purge
check -assert
select -assert-none {t:$*}

# Write the netlist and the cell count per unit
tee -o $out/synth_stat.txt stat -liberty $lib -top $top
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v.partial
file rename -force $out/synth.v.partial $out/synth.v
