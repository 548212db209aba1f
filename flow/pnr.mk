PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/vertex_selector.v
PNR_UNIT_REPORT ?= build/synth/summary.txt
PNR_SDC ?= constraints/vertex_selector_func.sdc
PNR_CELL_LIST ?= build/celllist
PNR_PYTHON ?= python3
PNR_PICTURE_TOOL ?= openroad

# A derivative's settings folder holds only the files that differ from flow/settings, and a stage
# depends on both copies of each.
PNR_SETTINGS ?= flow/settings
PNR_SETTINGS_BASE ?=
PNR_LIMITS ?= signoff/vertex_selector.limits.toml
pnr_setting = $(sort flow/settings/$(1) $(wildcard $(PNR_SETTINGS)/$(1)) $(foreach base,$(PNR_SETTINGS_BASE),$(wildcard $(base)/$(1))))

PNR_ENV = PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_UNIT_REPORT=$(PNR_UNIT_REPORT) \
  PNR_SDC=$(PNR_SDC) PNR_SETTINGS=$(PNR_SETTINGS) PNR_SETTINGS_BASE="$(PNR_SETTINGS_BASE)" PNR_APPROVED=$(PNR_CELL_LIST)/approved.txt PNR_DONT_USE=$(PNR_CELL_LIST)/dont_use.txt \
  PNR_HOOKS=$(PNR_HOOKS)

PNR_COMMON = flow/settings/common.tcl
PNR_CONSTRAINTS = $(PNR_SDC) $(wildcard constraints/*.sdc)
PNR_STAGES = 1_floorplan 2_pdn 3_scan_swap 4_place_global 5_scan_stitch 6_place 7_cts 8_route 9_final

pnr_inputs_1_floorplan = $(PNR_NETLIST) $(PNR_UNIT_REPORT) flow/floorplan.tcl $(PNR_COMMON) $(call pnr_setting,floorplan.tcl) \
  $(call pnr_setting,pin_order.tsv)
pnr_inputs_2_pdn = $(PNR_DIR)/1_floorplan.odb flow/pdn.tcl $(PNR_COMMON) $(call pnr_setting,pdn.tcl)
pnr_inputs_3_scan_swap = $(PNR_DIR)/2_pdn.odb flow/scan_swap.tcl $(PNR_COMMON) $(call pnr_setting,scan.tcl) \
  $(PNR_CELL_LIST)/approved.txt
pnr_inputs_4_place_global = $(PNR_DIR)/3_scan_swap.odb flow/place.tcl $(PNR_COMMON) $(call pnr_setting,place.tcl) \
  $(PNR_CONSTRAINTS) $(PNR_CELL_LIST)/dont_use.txt
pnr_inputs_5_scan_stitch = $(PNR_DIR)/4_place_global.odb flow/scan_stitch.tcl $(PNR_COMMON) $(call pnr_setting,scan.tcl)
pnr_inputs_6_place = $(PNR_DIR)/5_scan_stitch.odb flow/place.tcl flow/spare_cells.tcl flow/slvt_swap.tcl $(PNR_COMMON) \
  $(call pnr_setting,place.tcl) $(call pnr_setting,floorplan.tcl) $(PNR_CONSTRAINTS) $(PNR_CELL_LIST)/dont_use.txt \
  $(PNR_CELL_LIST)/approved.txt $(PNR_CELL_LIST)/physical.txt

pnr_inputs_7_cts = $(PNR_DIR)/6_place.odb flow/cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/scan_restitch.tcl flow/slvt_swap.tcl \
  flow/report.tcl $(PNR_COMMON) $(call pnr_setting,corners.tcl) $(call pnr_setting,place.tcl) $(call pnr_setting,scan.tcl) \
  $(call pnr_setting,cts.tcl) $(PNR_HOOKS) $(PNR_CONSTRAINTS) $(PNR_CELL_LIST)/dont_use.txt $(PNR_CELL_LIST)/approved.txt \
  $(PNR_CELL_LIST)/physical.txt
pnr_inputs_8_route = $(PNR_DIR)/7_cts.odb flow/route.tcl flow/vt_recover.tcl flow/hold_eco.tcl flow/report.tcl \
  scripts/extract_parasitics.tcl $(PNR_COMMON) $(call pnr_setting,corners.tcl) \
  $(call pnr_setting,place.tcl) $(call pnr_setting,cts.tcl) $(call pnr_setting,route.tcl) $(PNR_CONSTRAINTS) \
  $(PNR_CELL_LIST)/dont_use.txt $(PNR_CELL_LIST)/physical.txt
pnr_inputs_9_final = $(PNR_DIR)/8_route.odb flow/final.tcl flow/report.tcl scripts/extract_parasitics.tcl $(PNR_COMMON) \
  $(call pnr_setting,corners.tcl) $(call pnr_setting,cts.tcl) $(call pnr_setting,route.tcl) $(PNR_CONSTRAINTS) \
  $(PNR_CELL_LIST)/physical.txt

pnr_script_1_floorplan = flow/floorplan.tcl
pnr_script_2_pdn = flow/pdn.tcl
pnr_script_3_scan_swap = flow/scan_swap.tcl
pnr_script_4_place_global = flow/place.tcl
pnr_script_5_scan_stitch = flow/scan_stitch.tcl
pnr_script_6_place = flow/place.tcl
pnr_script_7_cts = flow/cts.tcl
pnr_script_8_route = flow/route.tcl
pnr_script_9_final = flow/final.tcl
pnr_step_4_place_global = global
pnr_step_6_place = detail

.PHONY: pnr-floorplan pnr-place pnr-cts pnr-route pnr-final pnr-gds pnr-picture pnr-utilization check-floorplan \
  test-floorplan-check test-clock-report pnr-force

pnr-floorplan: $(PNR_DIR)/3_scan_swap.odb
pnr-place: $(PNR_DIR)/6_place.odb $(PNR_DIR)/6_place.png $(PNR_DIR)/6_place.utilization
pnr-cts: $(PNR_DIR)/7_cts.odb $(PNR_DIR)/7_cts_clock.rpt
pnr-route: $(PNR_DIR)/8_route.odb
pnr-final: $(PNR_DIR)/9_final.odb $(PNR_DIR)/final.gds $(PNR_DIR)/final.png $(PNR_DIR)/final_cells.png
pnr-gds: $(PNR_DIR)/final.gds

$(PNR_DIR):
	mkdir -p $@

# A stage runs again when the content of its inputs changes: the stamp beside its database holds
# their checksums and is rewritten only when these differ. A stage that fails after saving loses its
# database, so the next call runs it again.
define pnr_stage
$(PNR_DIR)/$(1).inputs: $(pnr_inputs_$(1)) pnr-force | $(PNR_DIR)
	@sha256sum $(pnr_inputs_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).inputs
	@test -n "$(PNR_RUN)" || { echo "pnr: PNR_RUN is not set, include the tools' make file first"; exit 1; }
	@echo "pnr: $(1)"
	@start=$$$$(date +%s); \
	if ! env $(PNR_ENV) PNR_PLACE_STEP=$(pnr_step_$(1)) $(PNR_RUN) $(pnr_script_$(1)) > $(PNR_DIR)/$(1).log 2>&1; then \
	  rm -f $(PNR_DIR)/$(1).odb $(PNR_DIR)/$(1).def; \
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

$(PNR_DIR)/final.utilization: $(PNR_DIR)/final.def scripts/utilization.py
	$(PNR_PYTHON) scripts/utilization.py $< --regions $(PNR_DIR)/regions.tsv > $@
	@cat $@

pnr-utilization: $(PNR_DIR)/6_place.utilization $(PNR_DIR)/final.utilization

check-floorplan: $(PNR_DIR)/6_place.def
	$(PNR_PYTHON) scripts/check_floorplan.py --placed $(PNR_DIR)/6_place.def \
	  --floorplan $(PNR_DIR)/3_scan_swap.def --regions $(PNR_DIR)/regions.tsv \
	  --chains $(PNR_DIR)/scan_chains.tsv --settings $(sort flow/settings $(PNR_SETTINGS) $(PNR_SETTINGS_BASE)) \
	  --limits $(PNR_LIMITS)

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

# clock trees, one corner a session
CLOCK_REPORT_CORNERS = ss ff

$(PNR_DIR)/7_cts_clock.rpt: $(PNR_DIR)/7_cts.odb scripts/clock_report.tcl $(call pnr_setting,corners.tcl) $(call pnr_setting,cts.tcl) $(PNR_CONSTRAINTS)
	@for corner in $(CLOCK_REPORT_CORNERS); do \
	  env $(PNR_ENV) CLOCK_REPORT_LAYOUT=$< CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_OUT=$(PNR_DIR)/7_cts_clock_$$corner.rpt \
	    $(PNR_RUN) scripts/clock_report.tcl > $(PNR_DIR)/7_cts_clock_$$corner.log 2>&1 || \
	    { tail -5 $(PNR_DIR)/7_cts_clock_$$corner.log; echo "clock report at $$corner failed"; exit 1; }; \
	done
	cat $(foreach corner,$(CLOCK_REPORT_CORNERS),$(PNR_DIR)/7_cts_clock_$(corner).rpt) > $@
	@cat $@

# the routed trees with their extracted wires
$(PNR_DIR)/9_final_clock.rpt: $(PNR_DIR)/final.def scripts/clock_report.tcl $(call pnr_setting,corners.tcl) $(call pnr_setting,cts.tcl) $(PNR_CONSTRAINTS)
	@for corner in $(CLOCK_REPORT_CORNERS); do \
	  env $(PNR_ENV) CLOCK_REPORT_LAYOUT=$< CLOCK_REPORT_SPEF=$(PNR_DIR)/final.spef CLOCK_REPORT_CORNER=$$corner \
	    CLOCK_REPORT_OUT=$(PNR_DIR)/9_final_clock_$$corner.rpt \
	    $(PNR_RUN) scripts/clock_report.tcl > $(PNR_DIR)/9_final_clock_$$corner.log 2>&1 || \
	    { tail -5 $(PNR_DIR)/9_final_clock_$$corner.log; echo "clock report at $$corner failed"; exit 1; }; \
	done
	cat $(foreach corner,$(CLOCK_REPORT_CORNERS),$(PNR_DIR)/9_final_clock_$(corner).rpt) > $@
	@cat $@

# SRAM clock pins and port registers of clk_core against the mean of its registers, from the routed
# clock reports, with release 1.0's bounds
CLOCK_BALANCE = $(PNR_PYTHON) scripts/check_clock_balance.py
CLOCK_BALANCE_BOUNDS = --sram ss=21.2 --sram ff=11.1 --port ss=30 --port ff=30
CLOCK_BALANCE_CASES = $(sort $(wildcard tests/cases/clock_balance/*/))

.PHONY: clock-balance-check test-clock-balance
clock-balance-check: $(PNR_DIR)/9_final_clock.rpt
	$(CLOCK_BALANCE) $(foreach corner,$(CLOCK_REPORT_CORNERS),--report $(corner)=$(PNR_DIR)/9_final_clock_$(corner).rpt) \
	  $(CLOCK_BALANCE_BOUNDS)

# Each case holds a report a corner, and bounds in place of the check's where it has them.
test-clock-balance:
	@passed=0; failed=0; out=$$(mktemp); \
	[ -n "$(CLOCK_BALANCE_CASES)" ] || { echo "no clock balance cases"; exit 1; }; \
	for case in $(CLOCK_BALANCE_CASES); do \
	  bounds="$(CLOCK_BALANCE_BOUNDS)"; [ -f $$case/bounds ] && bounds=$$(cat $$case/bounds); \
	  expect=fail; [ -f $$case/expect_pass ] && expect=pass; \
	  if $(CLOCK_BALANCE) $(foreach corner,$(CLOCK_REPORT_CORNERS),--report $(corner)=$$case/$(corner).rpt) $$bounds \
	    > $$out 2>&1; then got=pass; else got=fail; fi; \
	  if [ $$got = fail ] && ! grep -qF -f $$case/expect_fail $$out; then got="fail for another reason"; fi; \
	  if [ "$$got" = $$expect ]; then echo "ok    $$case ($$got): $$(grep -m1 FAIL $$out || tail -1 $$out)"; \
	    passed=$$((passed + 1)); \
	  else echo "WRONG $$case: expected $$expect, got $$got"; cat $$out; failed=$$((failed + 1)); fi; \
	done; \
	rm -f $$out; echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the bundle memories' reads into the crossbar, routed
$(PNR_DIR)/9_final_crossbar.rpt: $(PNR_DIR)/final.def scripts/crossbar_report.tcl $(call pnr_setting,corners.tcl) $(PNR_CONSTRAINTS)
	@for corner in $(CLOCK_REPORT_CORNERS); do \
	  env $(PNR_ENV) CROSSBAR_LAYOUT=$(PNR_DIR)/9_final.odb CROSSBAR_SPEF=$(PNR_DIR)/final.spef CROSSBAR_CORNER=$$corner \
	    CROSSBAR_OUT=$(PNR_DIR)/9_final_crossbar_$$corner.rpt \
	    $(PNR_RUN) scripts/crossbar_report.tcl > $(PNR_DIR)/9_final_crossbar_$$corner.log 2>&1 || \
	    { tail -5 $(PNR_DIR)/9_final_crossbar_$$corner.log; echo "crossbar report at $$corner failed"; exit 1; }; \
	done
	grep -h -A3 "^corner" $(foreach corner,$(CLOCK_REPORT_CORNERS),$(PNR_DIR)/9_final_crossbar_$(corner).rpt) > $@
	@cat $@

crossbar-report: $(PNR_DIR)/9_final_crossbar.rpt

CLOCK_REPORT_CASES = $(sort $(wildcard tests/cases/clock_report/*/))

test-clock-report: | $(PNR_DIR)
	@passed=0; failed=0; \
	for case in $(CLOCK_REPORT_CASES); do \
	  expect=fail; [ -f $$case/expect_pass ] && expect=pass; \
	  if env $(PNR_ENV) CLOCK_REPORT_LAYOUT=$$case/layout.def CLOCK_REPORT_SDC=$$case/constraints.sdc \
	    CLOCK_REPORT_CORNER=ss CLOCK_REPORT_OUT=$(PNR_DIR)/case_clock.rpt \
	    $(PNR_RUN) scripts/clock_report.tcl > $(PNR_DIR)/case_clock.out 2>&1; then got=pass; else got=fail; fi; \
	  if [ $$got = fail ] && ! grep -qF -f $$case/expect_fail $(PNR_DIR)/case_clock.out; then got="fail for another reason"; fi; \
	  if [ "$$got" = $$expect ]; then echo "ok    $$case ($$got)"; passed=$$((passed + 1)); \
	  else echo "WRONG $$case: expected $$expect, got $$got"; tail -5 $(PNR_DIR)/case_clock.out; failed=$$((failed + 1)); fi; \
	done; \
	[ -n "$(CLOCK_REPORT_CASES)" ] || { echo "no clock report cases"; exit 1; }; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# GDS: the routed DEF with the kit's cell layouts; the SRAMs have none and stay black boxes
PNR_PLATFORM = $(FLOW_HOME)/platforms/asap7
PNR_LEFS = $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(PNR_BLACK_BOXES),$(PNR_PLATFORM)/lef/$(macro).lef)
PNR_CELL_GDS = $(foreach flavour,R L SL,$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
PNR_BLACK_BOXES = fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46
PNR_GDS_PYTHON ?= $(PYTHON_EXE)

$(PNR_DIR)/final.def: $(PNR_DIR)/9_final.odb
	@test -f $@

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def scripts/merge_gds.py
	$(PNR_GDS_PYTHON) scripts/merge_gds.py $< $@ --technology $(PNR_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PNR_LEFS) --cells $(PNR_CELL_GDS) --black-box $(PNR_BLACK_BOXES) > $(PNR_DIR)/gds.log 2>&1 || \
	  { cat $(PNR_DIR)/gds.log; exit 1; }
	@tail -1 $(PNR_DIR)/gds.log

$(PNR_DIR)/final.png: $(PNR_DIR)/final.def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_REGIONS=$(PNR_DIR)/regions.tsv LAYOUT_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  $(PNR_PICTURE_TOOL) -exit scripts/layout_picture.tcl > $(PNR_DIR)/final_picture.log 2>&1

$(PNR_DIR)/final_cells.png: $(PNR_DIR)/final.def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_REGIONS=$(PNR_DIR)/regions.tsv QT_QPA_PLATFORM=offscreen \
	  $(PNR_PICTURE_TOOL) -exit scripts/layout_picture.tcl > $(PNR_DIR)/final_cells_picture.log 2>&1

# hand-off views: timing views one corner a session, abstract, layout, netlist, parasitics, cell list; the
# constraints come from flow/handoff.mk
HANDOFF_DIR ?= build/handoff

# Two blocks with the same ports and another outline must not be mixed up at the chip top, so a
# derivative's set names its own cell in every view. The flow's files name the routed design, and the
# set's copies of them are renamed where the two differ.
HANDOFF_CELL_NAME ?= vertex_selector
# the functional clocks that the timing views are written at
HANDOFF_CLOCKS_SDC ?= constraints/clocks_func.sdc
# the chain order, in the set of a release whose chains differ from those the netlist was first stitched with
HANDOFF_SCAN_CHAINS ?=
HANDOFF_ROUTED_NAME = vertex_selector
handoff_renamed = $(filter-out $(HANDOFF_ROUTED_NAME),$(HANDOFF_CELL_NAME))
handoff_copy = $(if $(handoff_renamed),$(PNR_PYTHON) scripts/rename_cell.py $(1) $(2) --from $(HANDOFF_ROUTED_NAME) \
  --to $(HANDOFF_CELL_NAME),cp $(1) $(2))

.PHONY: handoff
handoff: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds flow/handoff.tcl $(if $(handoff_renamed),scripts/rename_cell.py)
	@test -n "$(HANDOFF_SDC_FILES)" || { echo "handoff: flow/handoff.mk writes the constraints, include it"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	for corner in SS FF; do \
	  env $(PNR_ENV) HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CELL_NAME=$(HANDOFF_CELL_NAME) \
	    HANDOFF_CLOCKS_SDC=$(HANDOFF_CLOCKS_SDC) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/views_$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/views_$$corner.log; exit 1; }; \
	done
	$(if $(handoff_renamed),$(call handoff_copy,$(HANDOFF_DIR)/$(HANDOFF_CELL_NAME).lef,$(HANDOFF_DIR)/$(HANDOFF_CELL_NAME).lef))
	$(call handoff_copy,$(PNR_DIR)/final.gds,$(HANDOFF_DIR)/$(HANDOFF_CELL_NAME).gds)
	$(call handoff_copy,$(PNR_DIR)/final.v,$(HANDOFF_DIR)/$(HANDOFF_CELL_NAME).v)
	$(call handoff_copy,$(PNR_DIR)/final.spef,$(HANDOFF_DIR)/$(HANDOFF_CELL_NAME).spef)
	mkdir -p $(HANDOFF_DIR)/cell_list
	cp $(foreach list,approved removed counts physical,$(PNR_CELL_LIST)/$(list).txt) $(HANDOFF_DIR)/cell_list/
	$(if $(HANDOFF_SCAN_CHAINS),cp $(HANDOFF_SCAN_CHAINS) $(HANDOFF_DIR)/scan_chains.tsv)
	ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/constraints $(HANDOFF_DIR)/cell_list
	$(if $(HANDOFF_RELEASE),$(HANDOFF_MANIFEST) write $(HANDOFF_DIR) --release $(HANDOFF_RELEASE) --cell $(HANDOFF_CELL_NAME))

# Insertion delay of each clock at SS level by level on the routed layout, with its extracted wires. Like
# the hold report, it reads the layout as it stands and never runs a stage.
CLOCK_LEVELS_OUT ?= $(PNR_DIR)/../clock_levels_ss.rpt
CLOCK_LEVELS_THREADS ?= 4
.PHONY: clock-levels
clock-levels:
	@test -n "$(PNR_RUN)" || { echo "clock levels: PNR_RUN is not set, include the tools' make file first"; exit 1; }
	env $(PNR_ENV) PNR_THREADS=$(CLOCK_LEVELS_THREADS) CLOCK_LEVELS_LAYOUT=$(PNR_DIR)/9_final.odb \
	  CLOCK_LEVELS_SPEF=$(PNR_DIR)/final.spef CLOCK_LEVELS_OUT=$(CLOCK_LEVELS_OUT) \
	  $(PNR_RUN) scripts/clock_levels.tcl > $(CLOCK_LEVELS_OUT).log 2>&1 || { tail -5 $(CLOCK_LEVELS_OUT).log; exit 1; }
	@cat $(CLOCK_LEVELS_OUT)

# Hold cells of the routed layout by the endpoints they serve, in $(PNR_DIR)/hold_cells.rpt. It reads the
# layout as it stands and never runs a stage. HOLD_REPORT_LAYOUT, HOLD_REPORT_SPEF (empty for wires
# estimated from placement) and HOLD_REPORT_OUT in the environment point it at another database.
HOLD_REPORT_THREADS ?= 2
.PHONY: hold-report
hold-report:
	@test -n "$(PNR_RUN)" || { echo "hold report: PNR_RUN is not set, include the tools' make file first"; exit 1; }
	@log=$$(mktemp); \
	if env $(PNR_ENV) PNR_THREADS=$(HOLD_REPORT_THREADS) $(PNR_RUN) scripts/hold_cells.tcl > $$log 2>&1; then \
	  sed -n '/^hold cells of/,$$p' $$log; rm -f $$log; \
	else tail -20 $$log; rm -f $$log; echo "hold report failed"; exit 1; fi
