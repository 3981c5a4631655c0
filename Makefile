# Rossland-ESR build

SHELL := /bin/bash
.DEFAULT_GOAL := ci
export TMPDIR ?= /tmp

BUILD := build
CONFIG := signoff/rossland_esr.toml
SIGNOFF := signoff
SIGNOFF_JOBS ?= 4

include flow/flow.mk
include model/model.mk
include scripts/checks.mk

.PHONY: ci ci-function ci-early test bench sweep signoff

# Run the checks that every landing must pass. The RTL checks run beside
# the flow to placement, which they share nothing with; each part's output
# is printed whole when it ends.
ci:
	$(MAKE) -j2 --output-sync=target ci-function ci-flow
	$(MAKE) ci-early

# Check the lock, design, bench and mutants on the RTL, then the bench runs
# of the rejoin sweep
ci-function:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function
	$(MAKE) sweep

# Hold the placed database's constraints and taps to the limits
ci-early: $(PLACED_ODB)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

# Build to GDS, run the whole sign-off, then the project's own checks on
# the final layout and the hand-off views. The sign-off verdict is kept, and
# the checks run whatever it is; the target fails if any part failed.
signoff:
	@status=0; $(MAKE) signoff-flow || status=1; $(MAKE) -k checks || status=1; $(MAKE) handoff || status=1; \
	grep '^SIGNOFF ' $(LOG_DIR)/signoff.log || echo 'signoff: no verdict'; exit $$status

# Run the bench alone, without mutants
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# Run the rejoin sweep's case files on the testbench. Sign-off's bench takes
# at most twelve runs, and the sweep needs more shot tags than they hold.
# SWEEP_RTL names a folder with other RTL to run it on.
SWEEP_RTL ?=
sweep:
	python3 scripts/bench_sweep.py $(if $(SWEEP_RTL),--rtl $(SWEEP_RTL))

test: ci

.PHONY: picture picture-routed

# Draw the placed layout, cells coloured by unit
picture: $(PLACED_ODB)
	mkdir -p $(BUILD)/picture
	DB=$(PLACED_ODB) BOXES=$(BUILD)/picture/placed.csv openroad -no_init -exit scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_png.py -rd boxes=$(BUILD)/picture/placed.csv -rd png=doc/layout_placed.png

# Draw the routed layout's met2 to met5 from the final GDS
picture-routed: $(BUILD_DIR)/final.gds
	klayout -zz -r scripts/routed_png.py -rd gds=$(BUILD_DIR)/final.gds -rd png=doc/layout_routed.png
