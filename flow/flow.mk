# Implementation flow of rossland_esr

SHELL := /bin/bash
FLOW_DESIGN := rossland_esr
FLOW_DIR := flow
CONSTRAINTS_DIR := constraints
BUILD_DIR := build/$(FLOW_DESIGN)
KEY_DIR := $(BUILD_DIR)/keys
LOG_DIR := $(BUILD_DIR)/logs
VIEW_DIR := $(BUILD_DIR)/views

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
FLOW_THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Synthesis settings
WINDOW ?= 12
CLOCK_PERIOD ?= 12.5
RTL_FILES := $(sort $(wildcard rtl/*.sv))

# Floorplan settings
# The outline is fixed at RTL freeze, from 46% utilization at the start and
# an aspect of 1.6
DIE_WIDTH ?= 3178.60
DIE_HEIGHT ?= 1988.32
CORE_MARGIN ?= 10
NORTH_STRIP ?= 150
SOUTH_STRIP ?= 60
EAST_CLEARANCE ?= 40
MACRO_GAP ?= 60
MACRO_HALO ?= 10
RECORD_WIDTH ?= 150

# Placement settings
PLACE_DENSITY ?= 0.55
PLACE_TIMING_DRIVEN ?= 0

# Clock tree settings: flops on a core and a ring tap and on a leaf buffer,
# and the widest spread of a leaf's flops in um
CLOCK_TAP_SIZE ?= 200
CLOCK_RING_TAP_SIZE ?= 100
CLOCK_LEAF_SIZE ?= 16
CLOCK_LEAF_SPAN ?= 150
# Feed length in um beyond which a tap's feed wire gets a repeater
CLOCK_FEED_SPAN ?= 800

# Routing settings: the decoupling capacitance in fF, and the net spans in
# um beyond which an SRAM input or output gets a buffer beside the SRAM
MIN_ROUTING_LAYER ?= met1
MAX_ROUTING_LAYER ?= met4
DECAP_TARGET ?= 1000000
SRAM_BUFFER_REACH ?= 300
SRAM_OUTPUT_REACH ?= 100

# Slew and capacitance margins in percent for the repair on global routes,
# which estimates wires with the platform's typical values while sign-off
# extracts them with the kit's maximum RC rules, and the longest wire in um
# that the repair leaves without a buffer
REPAIR_SLEW_MARGIN ?= 25
REPAIR_CAP_MARGIN ?= 20
REPAIR_MAX_WIRE ?= 500

# ECO margins in ns, on parasitics extracted with sign-off's rules. ECO = 0
# takes the database of the last antenna rounds as final. ECO = 1 runs the
# rounds, each of which drops every signal wire and routes the whole block
# again once it has changed a cell. In run r15 the ECO rerouted only the
# changed nets and left 9,881 violations in the north strip; on run r18's
# routed database its repair found 17 nets over the slew limit and changed
# no cell, so it stays off.
ECO ?= 0
# SLEW_ECO = 1 mends the nets that parasitics extracted from the routed
# database put over the slew limit, when the ECO rounds are off
SLEW_ECO ?= 1
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN ?= 0.05
# Detour in um beyond which the late ECO rebuilds an output port's buffer
# chain as a port buffer beside the pin and repeaters on the straight line
PORT_DETOUR ?= 200

export FLOW_DIR CONSTRAINTS_DIR BUILD_DIR FLOW_HOME PDK_ROOT FLOW_THREADS SLOW_LIB
export WINDOW CLOCK_PERIOD RTL_FILES
export DIE_WIDTH DIE_HEIGHT CORE_MARGIN NORTH_STRIP SOUTH_STRIP EAST_CLEARANCE MACRO_GAP MACRO_HALO RECORD_WIDTH
export PLACE_DENSITY PLACE_TIMING_DRIVEN CLOCK_TAP_SIZE CLOCK_RING_TAP_SIZE CLOCK_LEAF_SIZE CLOCK_LEAF_SPAN CLOCK_FEED_SPAN MIN_ROUTING_LAYER MAX_ROUTING_LAYER DECAP_TARGET SRAM_BUFFER_REACH SRAM_OUTPUT_REACH REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN REPAIR_MAX_WIRE ECO_SETUP_MARGIN ECO_HOLD_MARGIN PORT_DETOUR
export SRAM_LIB := $(VIEW_DIR)/$(SRAM).lib
export TMPDIR := /tmp

SETUP := $(FLOW_DIR)/setup.tcl $(SRAM_LIB) $(VIEW_DIR)/$(SRAM).lef
CONSTRAINTS := $(wildcard $(CONSTRAINTS_DIR)/*.sdc $(CONSTRAINTS_DIR)/*.tcl)

# Run one stage, keep its log and its time, and show its steps. The stage
# runs as a process group of its own, which is stopped when make is, so
# that no stage goes on writing after make has given up on it.
define run_stage
	@mkdir -p $(LOG_DIR)
	@echo "== $(1)"
	@set -m; start=$$(date +%s); \
	( set -o pipefail; $(2) 2>&1 | tee $(LOG_DIR)/$(1).log | { grep --line-buffered -E '^(== |Scan|Cells|Core|Die|Utilization|West|North|Row|Read channel|Region|Soft|Pins|SRAMs|Crossing|Chains|Domain|Stations|Clock|Taps of|Balance|Timing in|Setup at|class|reg to|into|out of|from ports|to ports|bounded|ss_100C|ff_n40C|worst slack|tns|Overflow|Total|Antenna|Wrote|FAIL|PASS|ERROR|Error|\[ERROR)' || true; } ) & \
	stage=$$!; trap 'kill -TERM -- -'$$stage' 2>/dev/null; exit 130' INT TERM HUP; \
	wait $$stage; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/times.txt; exit $$status
endef

# Write a stage key, a hash of the stage's inputs and settings, and replace
# the old one only when it differs, so that stages rerun on content alone
define write_key
	@mkdir -p $(KEY_DIR)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan place scan cts repair global_route route final gds eco handoff
.PHONY: signoff-flow ci-flow check-flow check-floorplan timing FORCE

PLACED_ODB := $(BUILD_DIR)/scan.odb

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/placed.odb
scan: $(BUILD_DIR)/scan.odb
cts: $(BUILD_DIR)/cts.odb
repair: $(BUILD_DIR)/repaired.odb
global_route: $(BUILD_DIR)/global_route.odb
route: $(BUILD_DIR)/routed.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
eco: $(BUILD_DIR)/eco.odb

# Run-time SRAM views: the Liberty without the 0.04 ns pin slew limit, the
# LEF with a gate area on each input so that the router protects them
$(SRAM_LIB): $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	grep -v 'max_transition *: *0.04 *;' $< > $@

$(VIEW_DIR)/$(SRAM).lef: $(SRAM_KIT)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# Stage keys
$(KEY_DIR)/synth: $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(SRAM_LIB) FORCE
	$(call write_key,$(WINDOW) $(CLOCK_PERIOD))

$(KEY_DIR)/floorplan: $(KEY_DIR)/synth $(SETUP) $(CONSTRAINTS) $(addprefix $(FLOW_DIR)/,floorplan.tcl scan.tcl macros.tcl pins.tcl regions.tcl) FORCE
	$(call write_key,$(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_MARGIN) $(NORTH_STRIP) $(SOUTH_STRIP) $(EAST_CLEARANCE) $(MACRO_GAP) $(MACRO_HALO) $(RECORD_WIDTH))

$(KEY_DIR)/pdn: $(KEY_DIR)/floorplan $(FLOW_DIR)/pdn.tcl FORCE
	$(call write_key,)

$(KEY_DIR)/global_place: $(KEY_DIR)/pdn $(FLOW_DIR)/place.tcl FORCE
	$(call write_key,$(PLACE_DENSITY) $(PLACE_TIMING_DRIVEN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(KEY_DIR)/placed: $(KEY_DIR)/global_place $(FLOW_DIR)/detail_place.tcl FORCE
	$(call write_key,)

$(KEY_DIR)/scan: $(KEY_DIR)/placed $(FLOW_DIR)/scan_chains.tcl $(FLOW_DIR)/scan_enable.tcl FORCE
	$(call write_key,)

$(KEY_DIR)/cts: $(KEY_DIR)/scan $(addprefix $(FLOW_DIR)/,cts.tcl clock_tree.tcl clock_balance.tcl) FORCE
	$(call write_key,$(CLOCK_TAP_SIZE) $(CLOCK_RING_TAP_SIZE) $(CLOCK_LEAF_SIZE) $(CLOCK_LEAF_SPAN) $(CLOCK_FEED_SPAN))

$(KEY_DIR)/shift_hold: $(KEY_DIR)/cts $(FLOW_DIR)/shift_hold.tcl FORCE
	$(call write_key,)

$(KEY_DIR)/repaired: $(KEY_DIR)/shift_hold $(FLOW_DIR)/repair.tcl FORCE
	$(call write_key,)

$(KEY_DIR)/balanced: $(KEY_DIR)/repaired $(addprefix $(FLOW_DIR)/,balance.tcl clock_balance.tcl grt_settings.tcl) FORCE
	$(call write_key,)

$(KEY_DIR)/global_route: $(KEY_DIR)/balanced $(addprefix $(FLOW_DIR)/,global_route.tcl grt_settings.tcl clock_balance.tcl) FORCE
	$(call write_key,$(SRAM_BUFFER_REACH) $(SRAM_OUTPUT_REACH) $(REPAIR_SLEW_MARGIN) $(REPAIR_CAP_MARGIN) $(REPAIR_MAX_WIRE))

$(KEY_DIR)/route_hold: $(KEY_DIR)/global_route $(FLOW_DIR)/route_hold.tcl FORCE
	$(call write_key,)

$(KEY_DIR)/routed: $(KEY_DIR)/route_hold $(FLOW_DIR)/route.tcl $(FLOW_DIR)/antennas.tcl FORCE
	$(call write_key,$(DECAP_TARGET))

$(KEY_DIR)/antennas: $(KEY_DIR)/routed $(FLOW_DIR)/route_antennas.tcl $(FLOW_DIR)/antennas.tcl FORCE
	$(call write_key,)

$(KEY_DIR)/eco: $(KEY_DIR)/antennas $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/slew_eco.tcl $(FLOW_DIR)/antennas.tcl FORCE
	$(call write_key,$(ECO) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(SLEW_ECO))

$(KEY_DIR)/late_eco: $(KEY_DIR)/eco $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/late_eco.tcl $(FLOW_DIR)/antennas.tcl FORCE
	$(call write_key,$(CLOCK_FEED_SPAN) $(PORT_DETOUR) $(REPAIR_MAX_WIRE))

$(KEY_DIR)/final: $(KEY_DIR)/late_eco $(FLOW_DIR)/final.tcl FORCE
	$(call write_key,)

$(KEY_DIR)/gds: $(KEY_DIR)/final $(FLOW_DIR)/stream.py FORCE
	$(call write_key,)

# Stages
$(BUILD_DIR)/synth.v: $(KEY_DIR)/synth
	$(call run_stage,synth,$(YOSYS) -c $(FLOW_DIR)/synth.tcl)

$(BUILD_DIR)/floorplan.odb: $(KEY_DIR)/floorplan | $(BUILD_DIR)/synth.v
	$(call run_stage,floorplan,$(OPENROAD) -no_init -exit $(FLOW_DIR)/floorplan.tcl)

$(BUILD_DIR)/pdn.odb: $(KEY_DIR)/pdn | $(BUILD_DIR)/floorplan.odb
	$(call run_stage,pdn,$(OPENROAD) -no_init -exit $(FLOW_DIR)/pdn.tcl)

$(BUILD_DIR)/global_place.odb: $(KEY_DIR)/global_place | $(BUILD_DIR)/pdn.odb
	$(call run_stage,global_place,$(OPENROAD) -no_init -exit $(FLOW_DIR)/place.tcl)

$(BUILD_DIR)/placed.odb: $(KEY_DIR)/placed | $(BUILD_DIR)/global_place.odb
	$(call run_stage,detail_place,$(OPENROAD) -no_init -exit $(FLOW_DIR)/detail_place.tcl)

$(BUILD_DIR)/scan.odb: $(KEY_DIR)/scan | $(BUILD_DIR)/placed.odb
	$(call run_stage,scan,$(OPENROAD) -no_init -exit $(FLOW_DIR)/scan_chains.tcl)

$(BUILD_DIR)/cts.odb: $(KEY_DIR)/cts | $(BUILD_DIR)/scan.odb
	$(call run_stage,cts,$(OPENROAD) -no_init -exit $(FLOW_DIR)/cts.tcl)

$(BUILD_DIR)/shift_hold.odb: $(KEY_DIR)/shift_hold | $(BUILD_DIR)/cts.odb
	$(call run_stage,shift_hold,$(OPENROAD) -no_init -exit $(FLOW_DIR)/shift_hold.tcl)

$(BUILD_DIR)/repaired.odb: $(KEY_DIR)/repaired | $(BUILD_DIR)/shift_hold.odb
	$(call run_stage,repair,$(OPENROAD) -no_init -exit $(FLOW_DIR)/repair.tcl)

$(BUILD_DIR)/balanced.odb: $(KEY_DIR)/balanced | $(BUILD_DIR)/repaired.odb
	$(call run_stage,balance,$(OPENROAD) -no_init -exit $(FLOW_DIR)/balance.tcl)

$(BUILD_DIR)/global_route.odb: $(KEY_DIR)/global_route | $(BUILD_DIR)/balanced.odb
	$(call run_stage,global_route,$(OPENROAD) -no_init -exit $(FLOW_DIR)/global_route.tcl)

$(BUILD_DIR)/route_hold.odb: $(KEY_DIR)/route_hold | $(BUILD_DIR)/global_route.odb
	$(call run_stage,route_hold,$(OPENROAD) -no_init -exit $(FLOW_DIR)/route_hold.tcl)

$(BUILD_DIR)/routed.odb: $(KEY_DIR)/routed | $(BUILD_DIR)/route_hold.odb
	$(call run_stage,route,$(OPENROAD) -no_init -exit $(FLOW_DIR)/route.tcl)

# Each ECO round extracts its database at both corners, each in a session of
# its own, then repairs on those parasitics and routes what changed: func
# repairs slew, setup and hold, scan_shift slew and hold, and the last round
# slew and capacitance alone on the final wires
define eco_round
	$(call run_stage,eco_extract_$(1)_ss,ECO_FROM=$(2) ECO_CORNER=ss_100C_1v60 $(OPENROAD) -no_init -exit $(FLOW_DIR)/eco_extract.tcl)
	$(call run_stage,eco_extract_$(1)_ff,ECO_FROM=$(2) ECO_CORNER=ff_n40C_1v95 $(OPENROAD) -no_init -exit $(FLOW_DIR)/eco_extract.tcl)
	$(call run_stage,eco_$(1),ECO_MODE=$(1) ECO_FROM=$(2) ECO_TO=$(3) $(OPENROAD) -no_init -exit $(FLOW_DIR)/eco.tcl)
endef

$(BUILD_DIR)/antennas.odb: $(KEY_DIR)/antennas | $(BUILD_DIR)/routed.odb
	$(call run_stage,route_antennas,$(OPENROAD) -no_init -exit $(FLOW_DIR)/route_antennas.tcl)

$(BUILD_DIR)/eco.odb: $(KEY_DIR)/eco | $(BUILD_DIR)/antennas.odb
ifeq ($(ECO),1)
	$(call eco_round,func,antennas,eco_func)
	$(call eco_round,scan_shift,eco_func,eco_scan_shift)
	$(call eco_round,electrical,eco_scan_shift,eco)
else ifeq ($(SLEW_ECO),1)
	$(call run_stage,eco_extract_slew_ss,ECO_FROM=antennas ECO_CORNER=ss_100C_1v60 $(OPENROAD) -no_init -exit $(FLOW_DIR)/eco_extract.tcl)
	$(call run_stage,slew_eco,$(OPENROAD) -no_init -exit $(FLOW_DIR)/slew_eco.tcl)
else
	cp $(BUILD_DIR)/antennas.odb $@.partial
	mv $@.partial $@
endif

# Repeat the long test-clock feeds and repair the last setup misses, on
# parasitics extracted at ss
$(BUILD_DIR)/late_eco.odb: $(KEY_DIR)/late_eco | $(BUILD_DIR)/eco.odb
	$(call run_stage,eco_extract_late_ss,ECO_FROM=eco ECO_CORNER=ss_100C_1v60 $(OPENROAD) -no_init -exit $(FLOW_DIR)/eco_extract.tcl)
	$(call run_stage,late_eco,$(OPENROAD) -no_init -exit $(FLOW_DIR)/late_eco.tcl)

$(BUILD_DIR)/final.odb: $(KEY_DIR)/final | $(BUILD_DIR)/late_eco.odb
	$(call run_stage,final,$(OPENROAD) -no_init -exit $(FLOW_DIR)/final.tcl)

# Stream the final DEF with the kit's cells and the SRAM
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
GDS_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(abspath $(VIEW_DIR)/$(SRAM).lef)
GDS_CELLS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_KIT)/gds/$(SRAM).gds

$(BUILD_DIR)/final.gds: $(KEY_DIR)/gds | $(BUILD_DIR)/final.odb
	$(call run_stage,gds,klayout -zz -r $(FLOW_DIR)/stream.py -rd tech=$(PLATFORM_DIR)/sky130hd.lyt \
		-rd lefs="$(GDS_LEFS)" -rd def_file=$(BUILD_DIR)/final.def -rd gds="$(GDS_CELLS)" \
		-rd top=$(FLOW_DESIGN) -rd out=$@)

include $(FLOW_DIR)/handoff.mk

# Build every stage that its inputs call for, to GDS, then judge the result
# with the whole sign-off run. The stages are keyed on content, so that a
# clean checkout builds them all. The top Makefile adds the project's own
# checks.
SIGNOFF ?= signoff
CONFIG ?= signoff/rossland_esr.toml
SIGNOFF_OUT ?= build/signoff/$(FLOW_DESIGN)
SIGNOFF_FLAGS ?=

signoff-flow: $(BUILD_DIR)/final.gds
	@mkdir -p $(LOG_DIR)
	set -o pipefail; $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(LOG_DIR)/signoff.log

# Checks of the placed design with its scan chains. The check targets run
# on the database as it stands, so that a wrong setting or a faulty copy
# given as CHECK_DB is checked without a rebuild; ci-flow builds the
# database first.
CHECK_DB ?= $(BUILD_DIR)/scan.odb

define check_flow
	$(call run_stage,check_func,MODE=func $(OPENROAD) -no_init -exit $(FLOW_DIR)/checks.tcl)
	$(call run_stage,check_scan_shift,MODE=scan_shift $(OPENROAD) -no_init -exit $(FLOW_DIR)/checks.tcl)
endef

define check_floorplan
	$(call run_stage,check_floorplan,CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -exit $(FLOW_DIR)/check_floorplan.tcl)
endef

ci-flow: $(BUILD_DIR)/scan.odb
	$(check_flow)
	$(check_floorplan)

check-flow:
	$(check_flow)

check-floorplan:
	$(check_floorplan)

# Timing by path class in both modes
TIMING_STAGE ?= placed

timing: $(BUILD_DIR)/$(TIMING_STAGE).odb
	$(call run_stage,timing_func,STAGE=$(TIMING_STAGE) MODE=func $(OPENROAD) -no_init -exit $(FLOW_DIR)/timing.tcl)
	$(call run_stage,timing_scan_shift,STAGE=$(TIMING_STAGE) MODE=scan_shift $(OPENROAD) -no_init -exit $(FLOW_DIR)/timing.tcl)
