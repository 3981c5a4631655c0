# Hand-off views of rossland_esr

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_FAULT ?=
HANDOFF_OPENROAD = $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit $(FLOW_DIR)/handoff.tcl
HANDOFF_CHECK = python3 $(FLOW_DIR)/handoff_check.py --folder $(HANDOFF_DIR) --database $(BUILD_DIR)/final.odb \
	--threads $(HANDOFF_THREADS) $(if $(HANDOFF_FAULT),--fault $(HANDOFF_FAULT))

.PHONY: handoff-check

# Write the views from the final database: parasitics and a timing model
# per corner, each corner in a session of its own, then the abstract and
# netlist, and the constraints of each mode with both corners' parasitics
define handoff_views
	$(call run_stage,handoff_ss,VIEW=timing CORNER=ss_100C_1v60 $(HANDOFF_OPENROAD))
	$(call run_stage,handoff_ff,VIEW=timing CORNER=ff_n40C_1v95 $(HANDOFF_OPENROAD))
	$(call run_stage,handoff_abstract,VIEW=abstract $(HANDOFF_OPENROAD))
	$(call run_stage,handoff_func,VIEW=sdc MODE=func $(HANDOFF_OPENROAD))
	$(call run_stage,handoff_scan_shift,VIEW=sdc MODE=scan_shift $(HANDOFF_OPENROAD))
	cp $(BUILD_DIR)/final.gds $(HANDOFF_DIR)/$(FLOW_DESIGN).gds
endef

# Read each view back with the tool that consumes it
define handoff_checks
	$(call run_stage,handoff_check_abstract,$(HANDOFF_CHECK) abstract)
	$(call run_stage,handoff_check_netlist,$(HANDOFF_CHECK) netlist)
	$(call run_stage,handoff_check_parasitics,$(HANDOFF_CHECK) parasitics)
	$(call run_stage,handoff_check_constraints,$(HANDOFF_CHECK) constraints)
	$(call run_stage,handoff_check_models,$(HANDOFF_CHECK) models)
endef

# Empty the folder first, so that a view that is not written again can't
# pass its check as an old copy
handoff: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds
	rm -rf $(HANDOFF_DIR)
	$(handoff_views)
	$(handoff_checks)

# Check the views as they stand, or with HANDOFF_FAULT a damaged copy of one
# (lef, netlist, spef, sdc or liberty), which must fail
handoff-check:
	$(if $(HANDOFF_FAULT),$(call run_stage,handoff_check_fault,$(HANDOFF_CHECK)),$(handoff_checks))
