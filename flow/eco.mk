# Release 1.1: the accept veto as an ECO on the routed database of release 1.0
ECO_PNR = $(ECO_DIR)/pnr
ECO_SYNTH = $(ECO_DIR)/synth
ECO_LOGIC = $(ECO_DIR)/logic
ECO_START = $(PNR_DIR)/9_final.odb
ECO_NAMES ?= $(ECO_SYNTH)/vertex_selector.v

.PHONY: eco eco-synth eco-logic eco-stage

# a sub-make for the ECO's layout sets PNR_DIR to it, and then takes none of these rules
ifneq ($(PNR_DIR),$(ECO_PNR))

eco: eco-stage $(ECO_PNR)/final.gds

# the patched RTL, synthesized as release 1.0 was: the netlist that equivalence proves the ECO against
eco-synth: $(ECO_SYNTH)/vertex_selector.v

# the synthesis sub-makes take the rules of flow/synth.mk alone
ifeq ($(filter $(SYNTH_DIR),$(ECO_SYNTH) $(ECO_LOGIC)),)

$(ECO_DIR)/files.f: $(ECO_SOURCE)/.applied
	sed 's|^rtl/|$(ECO_SOURCE)/rtl/|' $(ECO_SOURCE)/rtl/filelist.f > $@

$(ECO_SYNTH)/vertex_selector.v: $(ECO_DIR)/files.f $(SYNTH_SDC_FILES) $(SYNTH_SCRIPT) $(CELL_LIST_DIR)/approved.txt
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) SYNTH_SOURCES=$(ECO_DIR)/files.f \
	  SYNTH_RTL="$(ECO_DIR)/files.f scripts/rtl_sources.py"

# the veto logic alone, mapped to cells for the ECO stage
eco-logic: $(ECO_LOGIC)/eco1_cells.tcl

$(ECO_LOGIC)/eco1_logic.v: eco/eco1_logic.sv eco/eco1_logic.f eco/eco1_logic.sdc $(SYNTH_SCRIPT) \
  $(CELL_LIST_DIR)/approved.txt
	$(MAKE) --no-print-directory synth SYNTH_TOP=eco1_logic SYNTH_DIR=$(ECO_LOGIC) SYNTH_SOURCES=eco/eco1_logic.f \
	  SYNTH_SDC=eco/eco1_logic.sdc SYNTH_RTL="eco/eco1_logic.sv eco/eco1_logic.f"

# The proof must find a difference in an ECO netlist whose response_data[5] is left on release 1.0's
# data input, so that reads of ACCEPT_VETO lose bit 5.
eco-equiv-bad:
	@mkdir -p $(ECO_DIR)/equiv_bad $(ECO_DIR)/no_hints
	grep -q '\.D(eco1_response_data_next\[5\])' $(ECO_PNR)/final.v
	sed 's/\.D(eco1_response_data_next\[5\])/.D(\\u_table_loader._0729_ )/' $(ECO_PNR)/final.v > $(ECO_DIR)/equiv_bad/final.v
	-$(ECO_MAKE) equiv EQUIV_NETLIST=$(ECO_DIR)/equiv_bad/final.v EQUIV_SCAN=1 EQUIV_DIR=$(ECO_DIR)/equiv_bad/proof \
	  EQUIV_GOLDEN_NETLIST=$(ECO_SYNTH)/vertex_selector.v EQUIV_HINTS=$(ECO_DIR)/no_hints > $(ECO_DIR)/equiv_bad/out.txt 2>&1
	@grep -q '^equivalence exit 1$$' $(ECO_DIR)/equiv_bad/out.txt || \
	  { tail -5 $(ECO_DIR)/equiv_bad/out.txt; echo "eco-equiv-bad: the proof did not find the difference"; exit 1; }
	@echo "eco-equiv-bad: the difference was found, as it must be"

endif

$(ECO_LOGIC)/eco1_cells.tcl: $(ECO_LOGIC)/eco1_logic.v eco/eco1_registers.tsv scripts/eco_cells.py $(ECO_NAMES)
	$(PYTHON) scripts/eco_cells.py $< --registers eco/eco1_registers.tsv --names-from $(ECO_NAMES) --out $@

# The stage runs again when the content of its inputs changes, as the layout stages do.
eco_stage_inputs = $(ECO_START) $(PNR_DIR)/final.spef $(ECO_LOGIC)/eco1_cells.tcl eco/eco1_taps.tsv eco/eco1_registers.tsv \
  $(PNR_DIR)/scan_chains.tsv flow/eco.tcl flow/report.tcl $(PNR_COMMON) flow/settings/corners.tcl \
  flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl flow/settings/eco.tcl $(PNR_CONSTRAINTS) \
  $(PNR_CELL_LIST)/dont_use.txt $(PNR_CELL_LIST)/approved.txt $(PNR_CELL_LIST)/physical.txt

eco-stage: $(ECO_PNR)/10_eco.odb

$(ECO_PNR)/10_eco.inputs: $(eco_stage_inputs) pnr-force
	@mkdir -p $(ECO_PNR)
	@sha256sum $(eco_stage_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_PNR)/10_eco.odb: $(ECO_PNR)/10_eco.inputs
	@echo "pnr: 10_eco"
	@start=$$(date +%s); \
	if ! env $(PNR_ENV) PNR_DIR=$(ECO_PNR) ECO_START=$(ECO_START) ECO_CELLS=$(ECO_LOGIC)/eco1_cells.tcl \
	  ECO_START_SPEF=$(PNR_DIR)/final.spef ECO_TAPS=eco/eco1_taps.tsv ECO_REGISTERS=eco/eco1_registers.tsv ECO_CHAINS=$(PNR_DIR)/scan_chains.tsv \
	  $(PNR_RUN) flow/eco.tcl > $(ECO_PNR)/10_eco.log 2>&1; then \
	  rm -f $(ECO_PNR)/10_eco.odb $(ECO_PNR)/10_eco.def; \
	  tail -20 $(ECO_PNR)/10_eco.log; echo "pnr: 10_eco failed, see $(ECO_PNR)/10_eco.log"; exit 1; fi; \
	printf '%s\t%s\n' 10_eco $$(( $$(date +%s) - start )) > $(ECO_PNR)/10_eco.runtime
	@cat $(ECO_PNR)/10_eco.runtime
	ln -sf 10_eco.odb $(ECO_PNR)/9_final.odb
	ln -sf 10_eco.def $(ECO_PNR)/final.def
	ln -sf 10_eco_timing.rpt $(ECO_PNR)/9_final_timing.rpt
	cp $(PNR_DIR)/regions.tsv $(ECO_PNR)/regions.tsv

# The release 1.0 rules serve the ECO's layout from here on. With no stages defined, its database
# is taken as built.
ECO_MAKE = $(MAKE) --no-print-directory PNR_STAGES= PNR_DIR=$(ECO_PNR) HANDOFF_DIR=$(ECO_DIR)/handoff \
  SYNTH_DIR=$(ECO_SYNTH) SYNTH_SOURCES=$(ECO_DIR)/files.f SYNTH_RTL="$(ECO_DIR)/files.f scripts/rtl_sources.py" \
  VERIFY_DIR=$(ECO_DIR)/verify

$(ECO_PNR)/final.gds: $(ECO_PNR)/10_eco.odb
	$(ECO_MAKE) $(ECO_PNR)/final.gds $(ECO_PNR)/final.png $(ECO_PNR)/final_cells.png

# the changed area, new cells marked, for the run record
ECO_PICTURE_LEFS = $(foreach flavour,R L SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(PNR_BLACK_BOXES),$(PNR_PLATFORM)/lef/$(macro).lef)

$(ECO_PNR)/eco_area.png: $(ECO_PNR)/10_eco.odb scripts/eco_picture.py
	$(PNR_PYTHON) scripts/eco_picture.py $(ECO_PNR)/10_eco.def --crop --changes $(ECO_PNR)/10_eco_changes.rpt \
	  --lef $(ECO_PICTURE_LEFS) --out $(ECO_PNR)/eco_area.svg
	convert $(ECO_PNR)/eco_area.svg $@

.PHONY: eco-picture
eco-picture: $(ECO_PNR)/eco_area.png
	convert $< -colors 32 runs/eco_e1.png

eco-handoff: $(ECO_PNR)/final.gds
	$(ECO_MAKE) handoff

# the project's checks on the ECO's databases, as on release 1.0's
ECO_CHECKS = eco-scan-sim eco-four-state eco-check-cell-list-saved eco-utilization-final eco-check-floorplan \
  eco-clock-report-final eco-equiv-final eco-handoff-check
.PHONY: eco-handoff eco-equiv-bad $(ECO_CHECKS)

eco-scan-sim eco-utilization-final eco-clock-report-final eco-handoff-check: eco-%:
	$(ECO_MAKE) $*

eco-four-state:
	$(FOUR_STATE) --design eco/design.json --out $(ECO_DIR)/verify/four_state/rtl
	$(ECO_MAKE) four-state-netlist

eco-check-cell-list-saved:
	$(ECO_MAKE) check-cell-list CELL_LIST_DATABASES="$(ECO_SYNTH)/vertex_selector.v $(ECO_LOGIC)/eco1_logic.v \
	  $(ECO_PNR)/final.v $(ECO_PNR)/10_eco.def"

# new cells against the floorplan of release 1.0
eco-check-floorplan:
	$(PNR_PYTHON) scripts/check_floorplan.py --placed $(ECO_PNR)/10_eco.def --floorplan $(PNR_DIR)/3_scan_swap.def \
	  --regions $(ECO_PNR)/regions.tsv --chains $(ECO_PNR)/scan_chains.tsv --settings flow/settings \
	  --limits $(PNR_LIMITS)

# The routed ECO netlist is proved against the patched RTL in two steps: the patched RTL's own
# netlist against that RTL, and the ECO netlist against that netlist, register for register. The
# ECO netlist's logic comes from release 1.0's synthesis and its registers take their names from the
# patched one, so neither synthesis's hints fit a direct proof.
eco-equiv-final:
	$(ECO_MAKE) equiv EQUIV_DIR=$(ECO_DIR)/equiv_synth
	@mkdir -p $(ECO_DIR)/no_hints
	$(ECO_MAKE) equiv EQUIV_NETLIST=$(ECO_PNR)/final.v EQUIV_SCAN=1 EQUIV_DIR=$(ECO_DIR)/equiv_final \
	  EQUIV_GOLDEN_NETLIST=$(ECO_SYNTH)/vertex_selector.v EQUIV_HINTS=$(ECO_DIR)/no_hints

endif
