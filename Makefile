# Borneo-DJR build and sign-off

SHELL       := /bin/bash
NUM_THREADS ?= 6
SIGNOFF     := signoff run signoff/borneo_djr.toml

.PHONY: all test bench reset-x early signoff model-test clean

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

# FULL SIGN-OFF
signoff:
	$(SIGNOFF) --out build/signoff/full

clean:
	rm -rf build/flow build/signoff build/model
