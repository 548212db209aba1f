# a derivative takes its own table and outline where its settings folder holds them
pin_setting = $(firstword $(wildcard $(PNR_SETTINGS)/$(1)) $(foreach base,$(PNR_SETTINGS_BASE),$(wildcard $(base)/$(1))) flow/settings/$(1))
PIN_ORDER = $(call pin_setting,pin_order.tsv)
PIN_FLOORPLAN = $(call pin_setting,floorplan.tcl)
PINS_PYTHON ?= python3
PINS_GDS_PYTHON ?= $(PYTHON_EXE)
PINS_DIR ?= build/pins
PINS_VIEWS ?= $(HANDOFF_DIR)
PINS_TECHNOLOGY = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_SUPPLIES = VDD:POWER:M9 VSS:GROUND:M9
INTEGRATION_DOC = doc/integration.rst

# each check on a folder that holds the views, the table and the scan results under the hand-off names
pin_check_table = $(PINS_PYTHON) scripts/pin_order.py $(1)/pin_order.tsv
pin_check_pin-order = $(PINS_PYTHON) scripts/check_pin_order.py $(1)/$(HANDOFF_CELL_NAME).lef --table $(1)/pin_order.tsv
pin_check_gds-lef = $(PINS_GDS_PYTHON) scripts/check_gds_lef.py $(1)/$(HANDOFF_CELL_NAME).gds $(1)/$(HANDOFF_CELL_NAME).lef \
  --technology $(PINS_TECHNOLOGY)
pin_check_lef-views = $(PINS_PYTHON) scripts/check_lef_views.py $(1)/$(HANDOFF_CELL_NAME).lef --netlist $(1)/$(HANDOFF_CELL_NAME).v \
  --liberty $(1)/$(HANDOFF_CELL_NAME)_SS.lib $(1)/$(HANDOFF_CELL_NAME)_FF.lib --supply $(HANDOFF_SUPPLIES)
pin_check_scan-table = $(PINS_PYTHON) scripts/scan_table.py $(1)/scan_chains.tsv --shift $(1)/shift

.PHONY: pin-order-doc check-pin-order check-gds-lef check-lef-views scan-table test-pin-checks test-die-size

# The pin table check reads the outline from floorplan settings that may take it from the settings they
# source; each case's settings must give the derivative's outline to its table, or fail as expected.
DIE_SIZE_CASES = $(sort $(wildcard tests/cases/die_size/*/))
DIE_SIZE_TABLE = flow/settings_s8/pin_order.tsv

test-die-size:
	@[ -n "$(DIE_SIZE_CASES)" ] || { echo "no die size cases"; exit 1; }
	@mkdir -p $(PINS_DIR); passed=0; failed=0; \
	for case in $(DIE_SIZE_CASES); do \
	  expect=fail; [ -f $$case/expect_pass ] && expect=pass; \
	  if $(PINS_PYTHON) scripts/pin_order.py $(DIE_SIZE_TABLE) --settings $$case/floorplan.tcl > $(PINS_DIR)/die_case.out 2>&1; \
	  then got=pass; else got=fail; fi; \
	  if [ $$got = fail ] && ! grep -qF -f $$case/expect_fail $(PINS_DIR)/die_case.out; then got="fail for another reason"; fi; \
	  if [ "$$got" = $$expect ]; then echo "ok    $$case ($$got): $$(tail -1 $(PINS_DIR)/die_case.out)"; passed=$$((passed + 1)); \
	  else echo "WRONG $$case: expected $$expect, got $$got"; cat $(PINS_DIR)/die_case.out; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

pin-order-doc:
	$(PINS_PYTHON) scripts/pin_order.py $(PIN_ORDER) --rst $(INTEGRATION_DOC)

check-pin-order:
	$(PINS_PYTHON) scripts/pin_order.py $(PIN_ORDER) --settings $(PIN_FLOORPLAN)
	$(PINS_PYTHON) scripts/check_pin_order.py $(PINS_VIEWS)/$(HANDOFF_CELL_NAME).lef --table $(PIN_ORDER) --settings $(PIN_FLOORPLAN)

check-gds-lef:
	$(call pin_check_gds-lef,$(PINS_VIEWS))

check-lef-views:
	$(call pin_check_lef-views,$(PINS_VIEWS))

# The table is written only when the shift simulation of the same chain list measures every length and polarity.
scan-table: scan-sim
	$(PINS_PYTHON) scripts/scan_table.py $(VERIFY_INPUT)/scan_chains.tsv --shift $(VERIFY_DIR)/shift --rst $(INTEGRATION_DOC)

# Each case edits a copy of the real views or results, so the views and a shift run (make scan-table) must exist.
PIN_CASES = $(sort $(dir $(wildcard tests/cases/handoff_pins/*/edit)))

test-pin-checks:
	@passed=0; failed=0; \
	[ -n "$(PIN_CASES)" ] || { echo "no pin check cases"; exit 1; }; \
	for case in $(PIN_CASES); do \
	  dir=$(PINS_DIR)/cases/$$(basename $$case); \
	  mkdir -p $(PINS_DIR)/cases; \
	  if ! $(PINS_GDS_PYTHON) tests/cases/handoff_pins/make_case.py $$case --views $(PINS_VIEWS) --table $(PIN_ORDER) \
	    --chains $(VERIFY_INPUT)/scan_chains.tsv --shift $(VERIFY_DIR)/shift --out $$dir > $(PINS_DIR)/cases/make.out 2>&1; then \
	    cat $(PINS_DIR)/cases/make.out; echo "WRONG $$case: no case made"; failed=$$((failed + 1)); continue; fi; \
	  got=pass; : > $$dir/out.txt; \
	  for check in $$(cat $$case/check); do \
	    case $$check in \
	      table) command="$(call pin_check_table,$$dir)";; \
	      pin-order) command="$(call pin_check_pin-order,$$dir)";; \
	      gds-lef) command="$(call pin_check_gds-lef,$$dir)";; \
	      lef-views) command="$(call pin_check_lef-views,$$dir)";; \
	      scan-table) command="$(call pin_check_scan-table,$$dir)";; \
	      *) echo "unknown check $$check in $$case" >> $$dir/out.txt; got=fail; continue;; \
	    esac; \
	    $$command >> $$dir/out.txt 2>&1 || got=fail; \
	  done; \
	  $(verify_verdict); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
