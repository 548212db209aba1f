# Release 1.3: the eight-slot derivative's netlist laid out again for power and area, as a drop-in for
# release 1.2. It takes the derivative's synthesized netlist and source copy, and lays it out in a
# folder of its own with flow/settings_s8_lp on top of flow/settings_s8.
S8_LP_DIR ?= build/s8_lp
S8_LP_PNR = $(S8_LP_DIR)/pnr
S8_LP_SETTINGS = flow/settings_s8_lp
S8_LP_CONFIG = signoff/vertex_selector_s8_lp.toml
S8_LP_CHAINS = $(S8_LP_PNR)/scan_chains_cts.tsv

# the chip top swaps the block for release 1.2's without touching its own netlist
S8_LP_CELL_NAME = $(S8_CELL_NAME)
S8_LP_RELEASE = 1.3

S8_LP_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(S8_LP_PNR) PNR_SETTINGS=$(S8_LP_SETTINGS) \
  PNR_SETTINGS_BASE=$(S8_SETTINGS) PNR_NETLIST=$(S8_SYNTH)/vertex_selector.v PNR_UNIT_REPORT=$(S8_SYNTH)/summary.txt \
  SYNTH_DIR=$(S8_SYNTH) SYNTH_SOURCES=$(S8_DIR)/files.f SYNTH_RTL="$(S8_DIR)/files.f $(S8_DIR)/rtl.sha256 scripts/rtl_sources.py" \
  HANDOFF_DIR=$(S8_LP_DIR)/handoff HANDOFF_CELL_NAME=$(S8_LP_CELL_NAME) VERIFY_DIR=$(S8_LP_DIR)/verify \
  EQUIV_RTL_PARAMETERS=SEED_SLOTS=8 PNR_LIMITS=signoff/vertex_selector_s8.limits.toml SCAN_CHAINS=$(S8_LP_CHAINS) \
  HANDOFF_SCAN_CHAINS=$(S8_LP_CHAINS)

.PHONY: s8-lp s8-lp-place s8-lp-route s8-lp-picture s8-lp-check-place-timing s8-lp-check-route s8-lp-crossbar-report \
  s8-lp-hold-report s8-lp-handoff s8-lp-handoff-check test-handoff-manifest-s8-lp signoff-s8-lp-early signoff-s8-lp-lock ci-s8-lp

s8-lp: s8-lp-route

ifneq ($(PNR_DIR),$(S8_LP_PNR))

s8-lp-place: s8-synth
	$(S8_LP_MAKE) pnr-place

s8-lp-route: s8-synth
	$(S8_LP_MAKE) pnr-final

s8-lp-picture: s8-lp-route
	convert $(S8_LP_PNR)/final_cells.png -resize 800x -colors 32 runs/s8_lp_routed.png

s8-lp-check-place-timing: s8-lp-place
	$(CHECK_FIGURE) $(S8_LP_PNR)/6_place_timing.rpt --field wns --min -43 --key s8_lp_place_wns

s8-lp-check-route: s8-lp-route
	$(CHECK_FIGURE) $(S8_LP_PNR)/8_route_timing.rpt --field overflow --max 0 --key s8_lp_route_overflow
	$(CHECK_FIGURE) $(S8_LP_PNR)/8_route_timing.rpt --field drc_router --max 0 --key s8_lp_route_drc
	$(CHECK_FIGURE) $(S8_LP_PNR)/8_route_timing.rpt --field drc_check --max 0 --key s8_lp_route_drc
	$(CHECK_FIGURE) $(S8_LP_PNR)/9_final_timing.rpt --field setup_wns_ss --min 0 --key s8_lp_route_setup
	$(CHECK_FIGURE) $(S8_LP_PNR)/9_final_timing.rpt --field hold_wns_ff --min 0 --key s8_lp_route_hold

s8-lp-crossbar-report: s8-lp-route
	$(S8_LP_MAKE) crossbar-report

signoff-s8-lp-early: s8-lp-place s8-cases
	signoff run $(S8_LP_CONFIG) --early $(S8_LP_PNR)/6_place.def --out build/signoff/s8_lp_early

S8_LP_CHECKS = s8-lp-scan-sim s8-lp-four-state s8-lp-check-cell-list-saved s8-lp-utilization-final s8-lp-check-floorplan \
  s8-lp-clock-report-final s8-lp-clock-balance-check s8-lp-equiv-final s8-lp-hold-check s8-lp-handoff-check
.PHONY: $(S8_LP_CHECKS)

s8-lp-scan-sim s8-lp-utilization-final s8-lp-clock-report-final s8-lp-clock-balance-check s8-lp-check-floorplan s8-lp-equiv-final: s8-lp-%: s8-lp-route
	$(S8_LP_MAKE) $*

s8-lp-four-state: s8-lp-route
	$(FOUR_STATE) --design s8/design.json --out $(S8_LP_DIR)/verify/four_state/rtl
	$(S8_LP_MAKE) four-state-netlist

s8-lp-check-cell-list-saved: s8-lp-route
	$(S8_LP_MAKE) check-cell-list-saved

s8-lp-handoff: s8-lp-route
	$(S8_LP_MAKE) handoff HANDOFF_RELEASE=$(S8_LP_RELEASE)

s8-lp-handoff-check:
	$(S8_LP_MAKE) handoff-check HANDOFF_RELEASE=$(S8_LP_RELEASE)

# release 1.3's set against release 1.2's: mixed sets must fail
test-handoff-manifest-s8-lp:
	$(S8_LP_MAKE) test-handoff-manifest HANDOFF_RELEASE=$(S8_LP_RELEASE) MANIFEST_OLD_SET=$(S8_DIR)/handoff \
	  MANIFEST_WORK=$(S8_LP_DIR)/handoff_work/manifest

endif

# clk_core's insertion level by level on the routed layout, in $(S8_LP_DIR)/clock_levels_ss.rpt; two such
# reports go side by side with scripts/compare_clock_levels.py
.PHONY: s8-lp-clock-levels
s8-lp-clock-levels:
	$(S8_LP_MAKE) clock-levels

# hold cells of the layout by the endpoints they serve, and their count against the release's target
S8_LP_HOLD_CELLS_MAX = 2800

s8-lp-hold-report:
	$(S8_LP_MAKE) hold-report

s8-lp-hold-check:
	$(S8_LP_MAKE) hold-report > $(S8_LP_DIR)/hold_report.txt
	sed -n 's/^cells named like .*: \([0-9]*\), all classified$$/hold_cells \1/p' $(S8_LP_DIR)/hold_report.txt \
	  > $(S8_LP_DIR)/hold_count.txt
	$(CHECK_FIGURE) $(S8_LP_DIR)/hold_count.txt --field hold_cells --max $(S8_LP_HOLD_CELLS_MAX) --key s8_lp_hold_cells

# CI: release 1.3's layout through detailed routing with its stage figures, and the early sign-off run
signoff-s8-lp-lock:
	signoff run $(S8_LP_CONFIG) --only lock --out build/signoff/s8_lp_lock

ci-s8-lp: signoff-s8-lp-lock s8-lp-check-place-timing s8-lp-check-route signoff-s8-lp-early s8-lp-check-floorplan s8-lp-check-cell-list-saved \
  s8-lp-scan-sim s8-lp-hold-check

# Hold at FF on estimated against extracted wires, on release 1.2's routed layout: the measure behind
# the hold repair's margin on the global routes.
.PHONY: s8-hold-wire-error
s8-hold-wire-error:
	env $(PNR_ENV) PNR_DIR=$(S8_PNR) PNR_SETTINGS=$(S8_SETTINGS) PNR_NETLIST=$(S8_SYNTH)/vertex_selector.v \
	  WIRE_ERROR_LAYOUT=$(S8_PNR)/9_final.odb WIRE_ERROR_SPEF=$(S8_PNR)/final.spef WIRE_ERROR_OUT=$(S8_DIR)/hold_wire_error \
	  $(PNR_RUN) scripts/hold_wire_error.tcl > $(S8_DIR)/hold_wire_error.log 2>&1 || { tail -5 $(S8_DIR)/hold_wire_error.log; exit 1; }
	$(PYTHON) scripts/hold_wire_error.py $(S8_DIR)/hold_wire_error

# Setup at SS as the flow times it against sign-off's own timing, on release 1.3's routed layout: the
# measure behind the threshold swaps' margin of release 1.4.
S8_LP_SIGNOFF_TIMING ?= build/signoff/s8_lp/timing/func/SS/sta.tsv
SETUP_GAP_DIR ?= $(S8_LP_DIR)/setup_gap
.PHONY: s8-lp-setup-gap
s8-lp-setup-gap:
	@test -f $(S8_LP_SIGNOFF_TIMING) || { echo "no sign-off timing $(S8_LP_SIGNOFF_TIMING), see make signoff"; exit 1; }
	mkdir -p $(SETUP_GAP_DIR)
	env $(PNR_ENV) PNR_DIR=$(S8_LP_PNR) PNR_SETTINGS=$(S8_LP_SETTINGS) PNR_SETTINGS_BASE=$(S8_SETTINGS) \
	  PNR_NETLIST=$(S8_SYNTH)/vertex_selector.v SETUP_GAP_LAYOUT=$(S8_LP_PNR)/9_final.odb SETUP_GAP_SPEF=$(S8_LP_PNR)/final.spef \
	  SETUP_GAP_OUT=$(SETUP_GAP_DIR)/flow.tsv $(PNR_RUN) scripts/setup_gap.tcl > $(SETUP_GAP_DIR)/flow.log 2>&1 || \
	  { tail -5 $(SETUP_GAP_DIR)/flow.log; exit 1; }
	$(PYTHON) scripts/setup_gap.py $(SETUP_GAP_DIR)/flow.tsv $(S8_LP_SIGNOFF_TIMING)
