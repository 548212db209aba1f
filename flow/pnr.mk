PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/vertex_selector.v
PNR_UNIT_REPORT ?= build/synth/summary.txt
PNR_SDC ?= constraints/vertex_selector_func.sdc
PNR_CELL_LIST ?= build/celllist
PNR_PYTHON ?= python3
PNR_PICTURE_TOOL ?= openroad

PNR_ENV = PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_UNIT_REPORT=$(PNR_UNIT_REPORT) \
  PNR_SDC=$(PNR_SDC) PNR_APPROVED=$(PNR_CELL_LIST)/approved.txt PNR_DONT_USE=$(PNR_CELL_LIST)/dont_use.txt

PNR_COMMON = flow/settings/common.tcl
PNR_CONSTRAINTS = $(PNR_SDC) $(wildcard constraints/*.sdc)
PNR_STAGES = 1_floorplan 2_pdn 3_scan_swap 4_place_global 5_scan_stitch 6_place

pnr_inputs_1_floorplan = $(PNR_NETLIST) $(PNR_UNIT_REPORT) flow/floorplan.tcl $(PNR_COMMON) flow/settings/floorplan.tcl
pnr_inputs_2_pdn = $(PNR_DIR)/1_floorplan.odb flow/pdn.tcl $(PNR_COMMON) flow/settings/pdn.tcl
pnr_inputs_3_scan_swap = $(PNR_DIR)/2_pdn.odb flow/scan_swap.tcl $(PNR_COMMON) flow/settings/scan.tcl \
  $(PNR_CELL_LIST)/approved.txt
pnr_inputs_4_place_global = $(PNR_DIR)/3_scan_swap.odb flow/place.tcl $(PNR_COMMON) flow/settings/place.tcl \
  $(PNR_CONSTRAINTS) $(PNR_CELL_LIST)/dont_use.txt
pnr_inputs_5_scan_stitch = $(PNR_DIR)/4_place_global.odb flow/scan_stitch.tcl $(PNR_COMMON) flow/settings/scan.tcl
pnr_inputs_6_place = $(PNR_DIR)/5_scan_stitch.odb flow/place.tcl flow/slvt_swap.tcl $(PNR_COMMON) \
  flow/settings/place.tcl $(PNR_CONSTRAINTS) $(PNR_CELL_LIST)/dont_use.txt $(PNR_CELL_LIST)/approved.txt \
  $(PNR_CELL_LIST)/physical.txt

pnr_script_1_floorplan = flow/floorplan.tcl
pnr_script_2_pdn = flow/pdn.tcl
pnr_script_3_scan_swap = flow/scan_swap.tcl
pnr_script_4_place_global = flow/place.tcl
pnr_script_5_scan_stitch = flow/scan_stitch.tcl
pnr_script_6_place = flow/place.tcl
pnr_step_4_place_global = global
pnr_step_6_place = detail

.PHONY: pnr-floorplan pnr-place pnr-picture pnr-utilization check-floorplan test-floorplan-check pnr-force

pnr-floorplan: $(PNR_DIR)/3_scan_swap.odb
pnr-place: $(PNR_DIR)/6_place.odb $(PNR_DIR)/6_place.png $(PNR_DIR)/6_place.utilization

$(PNR_DIR):
	mkdir -p $@

# A stage runs again when the content of its inputs changes: the stamp beside its database holds
# their checksums and is rewritten only when these differ.
define pnr_stage
$(PNR_DIR)/$(1).inputs: $(pnr_inputs_$(1)) pnr-force | $(PNR_DIR)
	@sha256sum $(pnr_inputs_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).inputs
	@test -n "$(PNR_RUN)" || { echo "pnr: PNR_RUN is not set, include the tools' make file first"; exit 1; }
	@echo "pnr: $(1)"
	@start=$$$$(date +%s); \
	if ! env $(PNR_ENV) PNR_PLACE_STEP=$(pnr_step_$(1)) $(PNR_RUN) $(pnr_script_$(1)) > $(PNR_DIR)/$(1).log 2>&1; then \
	  tail -20 $(PNR_DIR)/$(1).log; echo "pnr: $(1) failed, see $(PNR_DIR)/$(1).log"; exit 1; fi; \
	printf '%s\t%s\n' $(1) $$$$(( $$$$(date +%s) - start )) > $(PNR_DIR)/$(1).runtime
	@cat $(PNR_DIR)/$(1).runtime

$(PNR_DIR)/$(1).def: $(PNR_DIR)/$(1).odb
	@test -f $$@
endef
$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(stage))))

pnr-force:

$(PNR_DIR)/6_place.png: $(PNR_DIR)/6_place.def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_REGIONS=$(PNR_DIR)/regions.tsv QT_QPA_PLATFORM=offscreen \
	  $(PNR_PICTURE_TOOL) -exit scripts/layout_picture.tcl > $(PNR_DIR)/picture.log 2>&1

$(PNR_DIR)/6_place.utilization: $(PNR_DIR)/6_place.def scripts/utilization.py
	$(PNR_PYTHON) scripts/utilization.py $< --regions $(PNR_DIR)/regions.tsv > $@
	@cat $@

pnr-utilization: $(PNR_DIR)/6_place.utilization

check-floorplan: $(PNR_DIR)/6_place.def
	$(PNR_PYTHON) scripts/check_floorplan.py --placed $(PNR_DIR)/6_place.def \
	  --floorplan $(PNR_DIR)/3_scan_swap.def --regions $(PNR_DIR)/regions.tsv \
	  --chains $(PNR_DIR)/scan_chains.tsv --settings flow/settings

FLOORPLAN_CASES = $(sort $(wildcard tests/cases/floorplan/*/))

test-floorplan-check: | $(PNR_DIR)
	@passed=0; failed=0; \
	for case in $(FLOORPLAN_CASES); do \
	  expect=fail; [ -f $$case/expect_pass ] && expect=pass; \
	  if $(PNR_PYTHON) scripts/check_floorplan.py --case $$case > $(PNR_DIR)/case.out 2>&1; then got=pass; else got=fail; fi; \
	  if [ $$got = fail ] && ! grep -qF -f $$case/expect_fail $(PNR_DIR)/case.out; then got="fail for another reason"; fi; \
	  if [ "$$got" = $$expect ]; then echo "ok    $$case ($$got): $$(tail -1 $(PNR_DIR)/case.out)"; passed=$$((passed + 1)); \
	  else echo "WRONG $$case: expected $$expect, got $$got"; cat $(PNR_DIR)/case.out; failed=$$((failed + 1)); fi; \
	done; \
	[ -n "$(FLOORPLAN_CASES)" ] || { echo "no floorplan cases"; exit 1; }; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
