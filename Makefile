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

.PHONY: all test model-test ci signoff signoff-early signoff-function lock check-place-timing \
  check-cell-list-saved test-check-slack picture

all: synth pnr-place

# model
model-test:
	$(PYTHON) -m pytest -q model

# sign-off command, groups as CI runs them; each run gets its own folder
lock:
	signoff lock

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early: $(PNR_DIR)/6_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/6_place.def --out build/signoff/early

signoff:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full

# placement timing against the bound of 5% of the period
check-place-timing: $(PNR_DIR)/6_place.def
	$(PYTHON) scripts/check_slack.py $(PNR_DIR)/6_place_timing.rpt --min-ps -43 --key place_wns

test-check-slack:
	@for case in missed no_wns; do \
	  if $(PYTHON) scripts/check_slack.py tests/cases/slack/$$case.rpt --min-ps -43 --key none --pending /dev/null; then \
	    echo "check_slack passed the bad input $$case"; exit 1; fi; done
	$(PYTHON) scripts/check_slack.py tests/cases/slack/met.rpt --min-ps -43 --key none --pending /dev/null

# the approved list holds in the netlist and in every saved layout
check-cell-list-saved: $(PNR_DIR)/6_place.def
	$(MAKE) check-cell-list CELL_LIST_DATABASES="$(SYNTH_NETLIST) $$(ls $(PNR_DIR)/*.def)"

# the committed picture, reduced for the README
picture: $(PNR_DIR)/6_place.png
	convert $< -resize 1000x -colors 32 runs/placed.png

test: model-test test-cell-list test-check-slack test-floorplan-check signoff-function

ci: test synth pnr-place check-place-timing check-floorplan check-cell-list-saved signoff-early scan-sim four-state
