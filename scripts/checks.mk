# Project checks beside sign-off

CHECK_PYTHON ?= python3
CHECK_BUILD ?= build/rossland_esr
CHECK_SPEF_DIR ?= build/signoff/rossland_esr/parasitics
CHECK_SYNTH ?= $(CHECK_BUILD)/synth.v

# Clock trees: the latest of final, routed, cts and cts_trial unless CLOCKS_DB names one
CLOCKS_DB ?=

# Gray buses: as above, placed last; GRAY_FAULT=1 checks a copy with one
# synchronizer flop moved across the die
GRAY_DB ?=
GRAY_FAULT ?=

# Scan chains of the final database, or of SCAN_NETLIST; SCAN_FIXTURE=good
# or bad checks a small netlist made at run time instead. SCAN_FAULT=low or
# high ties one scan flop's SCE in a copy, and SCAN_FOLDER replaces
# build/checks/scan as the scratch folder.
SCAN_CHAINS ?= $(CHECK_BUILD)/reports/scan_chains.rpt
SCAN_DB ?= $(CHECK_BUILD)/final.odb
SCAN_NETLIST ?=
SCAN_FIXTURE ?=
SCAN_FAULT ?=
SCAN_FOLDER ?=

# Four-state reset check; XSTATE_PATCH checks a patched copy of the RTL alone
XSTATE_NETLIST ?= $(CHECK_SYNTH)
XSTATE_PATCH ?=

# Lane flush length in every testbench run; FLUSH_LIMIT replaces the upper
# limit of 16 lane edges, and a low one shows the check failing
FLUSH_LIMIT ?=

# Lane reset assertion in the final database, or in the flat netlist
# LANE_RESET_NETLIST; LANE_RESET_FOLDER replaces build/checks/lane_reset as
# the scratch folder
LANE_RESET_DB ?= $(CHECK_BUILD)/final.odb
LANE_RESET_NETLIST ?=
LANE_RESET_FOLDER ?=

# Utilization; UTIL_FAULT=1 checks a copy of the first database with a smaller core
UTIL_DBS ?= $(CHECK_BUILD)/placed.odb $(CHECK_BUILD)/final.odb
UTIL_FAULT ?=

.PHONY: checks check-clocks check-gray check-scan check-xstate check-flush check-lane-reset check-util

checks: check-clocks check-gray check-scan check-xstate check-flush check-lane-reset check-util

check-clocks:
	$(CHECK_PYTHON) scripts/check_clocks.py --spef $(CHECK_SPEF_DIR) $(if $(CLOCKS_DB),--database $(CLOCKS_DB))

check-gray:
	$(CHECK_PYTHON) scripts/check_gray.py --spef $(CHECK_SPEF_DIR) $(if $(GRAY_DB),--database $(GRAY_DB)) \
		$(if $(GRAY_FAULT),--fault)

check-scan:
	$(CHECK_PYTHON) scripts/check_scan.py --chains $(SCAN_CHAINS) --database $(SCAN_DB) \
		$(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST)) $(if $(SCAN_FIXTURE),--fixture $(SCAN_FIXTURE)) \
		$(if $(SCAN_FAULT),--fault $(SCAN_FAULT)) $(if $(SCAN_FOLDER),--folder $(SCAN_FOLDER))

check-xstate:
	$(CHECK_PYTHON) scripts/check_xstate.py --netlist $(XSTATE_NETLIST) $(if $(XSTATE_PATCH),--patch $(XSTATE_PATCH))

check-flush:
	$(CHECK_PYTHON) scripts/check_flush.py $(if $(FLUSH_LIMIT),--limit $(FLUSH_LIMIT))

check-lane-reset:
	$(CHECK_PYTHON) scripts/check_lane_reset.py --database $(LANE_RESET_DB) \
		$(if $(LANE_RESET_NETLIST),--netlist $(LANE_RESET_NETLIST)) $(if $(LANE_RESET_FOLDER),--folder $(LANE_RESET_FOLDER))

check-util:
	$(CHECK_PYTHON) scripts/check_util.py --netlist $(CHECK_SYNTH) $(addprefix --database ,$(UTIL_DBS)) \
		$(if $(UTIL_FAULT),--fault)
