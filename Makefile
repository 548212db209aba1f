# vertex selector: RTL to placed block, checks and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/vertex_selector.toml

include tools/tools.mk
include flow/cell_list.mk
include flow/synth.mk
include flow/bench.mk
include flow/pnr.mk
include flow/verify.mk

.PHONY: all test model-test ci signoff signoff-early signoff-function lock

all: synth pnr-place

# model
model-test:
	$(PYTHON) -m pytest -q model

# sign-off command, groups as CI runs them
lock:
	signoff lock

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/function

signoff-early: $(PNR_DIR)/6_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/6_place.def --out build/signoff/early

signoff:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full

# everything a landing must pass
test: model-test test-cell-list signoff-function

ci: test synth pnr-place signoff-early check-floorplan test-floorplan-check check-cell-list-placed
