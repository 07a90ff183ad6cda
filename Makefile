# Borneo-DJR build and sign-off

SHELL       := /bin/bash
NUM_THREADS ?= 6
SIGNOFF     := signoff run signoff/borneo_djr.toml

.PHONY: all test bench reset-x early signoff own-checks model-test clean

all: place

include flow/flow.mk
include flow/views.mk
include model/model.mk

# CHECKS RUN ON EVERY LANDING
test: model-test bench reset-x place early check-floorplan

model-test:
	python3 -m pytest -q tests/model

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

reset-x:
	tests/reset_x/run.sh

early: place
	$(SIGNOFF) --early $(PLACED_ODB) --out build/signoff/early

# OWN CHECKS
# Targets that the sign-off command does not measure, on the final database
OWN_CHECKS := scan_shift clock_tree slvt_share hold_buffers idle_power utilization

own-checks: $(FLOW_OUT)/final.odb
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  checks/$$check/run.sh --db $(FLOW_OUT)/final.odb --out build/checks/$$check || status=1; \
	done; \
	exit $$status

# FULL SIGN-OFF
# The flow to GDS and the hand-off views, then the command and the own checks.
# Both run before the target reports a failure.
signoff: views
	@status=0; \
	$(SIGNOFF) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/model build/checks
