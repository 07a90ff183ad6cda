# Borneo-DJR build and sign-off

SHELL       := /bin/bash
NUM_THREADS ?= 6
SIGNOFF     := signoff run signoff/borneo_djr.toml

.PHONY: all test bench reset-x early check-floorplan signoff release14-signoff release-signoff own-checks model-test clean

all: place

include flow/flow.mk
include flow/views.mk
include eco/eco1.mk
include eco/eco2.mk
include eco/eco3.mk
include flow/release15.mk
include model/model.mk

# CHECKS RUN ON EVERY LANDING
# On release 1.5's sources: the RTL and bench with their patches, the repaired
# constraints, and the release flow on them to detailed placement
test: model-test bench reset-x release15-place early check-floorplan

model-test:
	python3 -m pytest -q tests/model

bench: $(ECO3_SRC)/design.json
	$(R15_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

reset-x: $(ECO3_SRC)/design.json
	tests/reset_x/run.sh $$(for file in $(ECO3_SRC)/rtl/*.sv; do echo --replace $$file; done)

early: release15-place
	$(R15_SIGNOFF) --early $(R15_OUT)/detail_place.odb --out build/signoff/early

check-floorplan: release15-place
	$(R15_MAKE) release-check-floorplan

# OWN CHECKS
# Targets that the sign-off command does not measure, on the final database.
# The clock tree check extracts parasitics once, and the power checks reuse them.
CHECK_DB := $(FLOW_OUT)/final.odb
CHECK_SPEF := build/checks/clock_tree/extracted.spef

own-checks: $(CHECK_DB)
	@status=0; \
	checks/clock_tree/run.sh --db $(CHECK_DB) --out build/checks/clock_tree || status=1; \
	checks/hold_buffers/run.sh --db $(CHECK_DB) --spef $(CHECK_SPEF) --out build/checks/hold_buffers || status=1; \
	checks/idle_power/run.sh --db $(CHECK_DB) --spef $(CHECK_SPEF) --out build/checks/idle_power || status=1; \
	checks/scan_shift/run.sh --db $(CHECK_DB) --out build/checks/scan_shift || status=1; \
	checks/slvt_share/run.sh --db $(CHECK_DB) --out build/checks/slvt_share || status=1; \
	checks/utilization/run.sh --db $(CHECK_DB) --floorplan $(FLOW_OUT)/floorplan.odb --out build/checks/utilization || status=1; \
	exit $$status

# FULL SIGN-OFF
# Release 1.5: the release flow on the repaired sources to GDS and its views,
# then the sign-off command on its configuration, the own checks and the views
# check, all run before the target reports a failure. Release 1.4 (the release
# flow on the frozen sources with ECO 1 and ECO 2) and release 1.1 keep targets
# of their own.
signoff: release15-signoff

release14-signoff: views eco1-views eco2-views
	@$(MAKE) --no-print-directory eco2-signoff

release-signoff: views
	@status=0; \
	$(SIGNOFF) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	checks/views/run.sh --views $(VIEWS_OUT) --out build/checks/views || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/eco1 build/eco2 build/eco3 build/release15 build/signoff build/model build/checks
