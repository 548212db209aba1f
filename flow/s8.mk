# The eight-slot derivative: release 1.1's sources (the release 1.0 RTL, bench and model with the
# patches in eco/) with the patches in s8/ on top, at SEED_SLOTS = 8, in a build folder of its own and
# with the settings in flow/settings_s8 where they differ from release 1.0's.
S8_DIR ?= build/s8
S8_SOURCE = $(S8_DIR)/src
S8_SYNTH = $(S8_DIR)/synth
S8_PNR = $(S8_DIR)/pnr
S8_SETTINGS = flow/settings_s8
S8_CONFIG = signoff/vertex_selector_s8.toml

S8_PATCHES = $(sort $(wildcard eco/*.patch)) s8/slots.patch $(filter-out s8/slots.patch,$(sort $(wildcard s8/*.patch)))
S8_SOURCE_INPUTS = $(S8_PATCHES) $(wildcard rtl/*.sv rtl/*.v rtl/*.f rtl/macro_models/*.v tb/*.sv tb/*.svh \
  tests/cases/*.py model/*.py) design.json
S8_CASES = $(S8_SOURCE)/tests/cases
S8_BENCH_DIR = $(S8_DIR)/bench

# the derivative's own cell name in its hand-off set, so that the chip top cannot take it for release 1.0's block
S8_CELL_NAME = vertex_selector_s8

# Every rule of release 1.0's flow, pointed at the derivative's folders and settings.
S8_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(S8_PNR) PNR_SETTINGS=$(S8_SETTINGS) \
  PNR_NETLIST=$(S8_SYNTH)/vertex_selector.v PNR_UNIT_REPORT=$(S8_SYNTH)/summary.txt \
  SYNTH_DIR=$(S8_SYNTH) SYNTH_SOURCES=$(S8_DIR)/files.f SYNTH_RTL="$(S8_DIR)/files.f $(S8_DIR)/rtl.sha256 scripts/rtl_sources.py" \
  HANDOFF_DIR=$(S8_DIR)/handoff HANDOFF_CELL_NAME=$(S8_CELL_NAME) VERIFY_DIR=$(S8_DIR)/verify EQUIV_RTL_PARAMETERS=SEED_SLOTS=8 \
  PNR_LIMITS=signoff/vertex_selector_s8.limits.toml

.PHONY: s8 s8-source s8-synth s8-place s8-route s8-cases bench-s8 s8-force signoff-s8-function signoff-s8-early \
  s8-check-place-timing s8-check-route s8-picture

s8: s8-route

s8-source: $(S8_SOURCE)/.applied

$(S8_DIR)/source.inputs: $(S8_SOURCE_INPUTS) s8-force
	@mkdir -p $(S8_DIR)
	@sha256sum $(S8_SOURCE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

s8-force:

$(S8_SOURCE)/.applied: $(S8_DIR)/source.inputs
	$(call patched_source,$(S8_SOURCE),$(S8_PATCHES))

# The file list and the checksums of the RTL copy are rewritten only when their content changes, so
# that a patch of the bench alone leaves synthesis and layout as they are.
$(S8_DIR)/files.f: $(S8_SOURCE)/.applied
	sed 's|^rtl/|$(S8_SOURCE)/rtl/|' $(S8_SOURCE)/rtl/filelist.f > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(S8_DIR)/rtl.sha256: $(S8_SOURCE)/.applied
	cd $(S8_SOURCE) && sha256sum rtl/*.sv rtl/*.f rtl/macro_models/*.v > $(abspath $@).new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# cases for eight slots, written by the patched generator into the source copy
s8-cases: $(S8_CASES)/.generated

$(S8_CASES)/.generated: $(S8_SOURCE)/.applied
	cd $(S8_SOURCE) && $(BENCH_PYTHON) tests/cases/gen_cases.py > $(abspath $(S8_DIR))/cases.log \
	  || { cat $(abspath $(S8_DIR))/cases.log; exit 1; }
	cat $(S8_DIR)/cases.log
	touch $@

$(S8_BENCH_DIR)/verilator/bench: $(S8_SOURCE)/.applied
	rm -rf $(@D)
	mkdir -p $(@D)
	cd $(S8_SOURCE) && $(BENCH_VERILATOR) --top-module vertex_selector_tb --Mdir $(abspath $(@D)) -o bench \
	  $(BENCH_RTL) tb/vertex_selector_tb.sv > $(abspath $(@D))/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

# every run of the derivative's bench, by the loop of the bench target
bench-s8: $(S8_BENCH_DIR)/verilator/bench $(S8_CASES)/.generated
	@$(MAKE) --no-print-directory -o $< bench BENCH_DIR=$(S8_BENCH_DIR) BENCH_PERIOD='+cases=$(S8_CASES) $(BENCH_PERIOD)'

# the synthesis and layout sub-makes take release 1.0's rules alone
ifneq ($(PNR_DIR),$(S8_PNR))

s8-synth: $(S8_DIR)/files.f $(S8_DIR)/rtl.sha256
	$(S8_MAKE) synth

s8-place: s8-synth
	$(S8_MAKE) pnr-place

s8-route: s8-synth
	$(S8_MAKE) pnr-final

s8-picture: s8-route
	$(S8_MAKE) $(S8_PNR)/6_place.png
	convert $(S8_PNR)/6_place.png -resize 1000x -colors 32 runs/s8_placed.png
	convert $(S8_PNR)/final_cells.png -resize 1000x -colors 32 runs/s8_routed.png

# stage figures against their bounds, with the derivative's own keys in signoff/pending
s8-check-place-timing: s8-place
	$(CHECK_FIGURE) $(S8_PNR)/6_place_timing.rpt --field wns --min -43 --key s8_place_wns

s8-check-route: s8-route
	$(CHECK_FIGURE) $(S8_PNR)/8_route_timing.rpt --field overflow --max 0 --key s8_route_overflow
	$(CHECK_FIGURE) $(S8_PNR)/8_route_timing.rpt --field drc_router --max 0 --key s8_route_drc
	$(CHECK_FIGURE) $(S8_PNR)/8_route_timing.rpt --field drc_check --max 0 --key s8_route_drc
	$(CHECK_FIGURE) $(S8_PNR)/9_final_timing.rpt --field setup_wns_ss --min 0 --key s8_route_setup
	$(CHECK_FIGURE) $(S8_PNR)/9_final_timing.rpt --field hold_wns_ff --min 0 --key s8_route_hold

# S8-1: the crossbar timed on the routed layout at both corners
s8-crossbar-report: s8-route
	$(S8_MAKE) crossbar-report

signoff-s8-function: s8-cases
	signoff run $(S8_CONFIG) --only lock,design,bench --out build/signoff/s8_function

signoff-s8-early: s8-place
	signoff run $(S8_CONFIG) --early $(S8_PNR)/6_place.def --out build/signoff/s8_early

# the project's checks on the derivative's databases and hand-off set, as on release 1.0's
S8_CHECKS = s8-scan-sim s8-four-state s8-check-cell-list-saved s8-utilization-final s8-check-floorplan \
  s8-clock-report-final s8-clock-balance-check s8-equiv-final s8-handoff-check test-handoff-identity
.PHONY: $(S8_CHECKS) s8-handoff

s8-handoff: s8-route
	$(S8_MAKE) handoff

s8-handoff-check:
	$(S8_MAKE) handoff-check

# Each case puts a view of one block into the other's set, and the identity check must reject it. The
# cases are built from both real sets, so they run in sign-off rather than in CI.
HANDOFF_IDENTITY_CASES = $(sort $(dir $(wildcard tests/cases/handoff_identity/*/edit)))
HANDOFF_IDENTITY_WORK = $(S8_DIR)/handoff_work/identity

test-handoff-identity:
	@passed=0; failed=0; \
	[ -n "$(HANDOFF_IDENTITY_CASES)" ] || { echo "no identity cases"; exit 1; }; \
	mkdir -p $(HANDOFF_IDENTITY_WORK); \
	for case in $(HANDOFF_IDENTITY_CASES); do \
	  dir=$(HANDOFF_IDENTITY_WORK)/$$(basename $$case); \
	  if ! $(PYTHON) tests/cases/handoff_identity/make_case.py $$case --release $(HANDOFF_DIR) \
	    --release-cell $(HANDOFF_CELL_NAME) --derivative $(S8_DIR)/handoff --derivative-cell $(S8_CELL_NAME) \
	    --derivative-layout $(S8_PNR) --out $$dir > $(HANDOFF_IDENTITY_WORK)/make.out 2>&1; then \
	    cat $(HANDOFF_IDENTITY_WORK)/make.out; echo "WRONG $$case: no case made"; failed=$$((failed + 1)); continue; fi; \
	  got=pass; \
	  $(call handoff_identity,$$dir/views,$$(cat $$dir/cell)) > $$dir/out.txt 2>&1 || got=fail; \
	  $(verify_verdict); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

s8-scan-sim s8-utilization-final s8-clock-report-final s8-clock-balance-check s8-check-floorplan s8-equiv-final: s8-%: s8-route
	$(S8_MAKE) $*

s8-four-state: s8-route
	$(FOUR_STATE) --design s8/design.json --out $(S8_DIR)/verify/four_state/rtl
	$(S8_MAKE) four-state-netlist

s8-check-cell-list-saved: s8-route
	$(S8_MAKE) check-cell-list-saved

endif

# bump sites for the derivative's die, written once from its grid and committed
.PHONY: s8-power-sources
s8-power-sources: s8-place
	$(PYTHON) scripts/power_sources.py $(S8_PNR)/2_pdn.def --out signoff/power_sources_s8.toml

# CI: the derivative's bench and function groups. Releases 1.2 and 1.3 are laid out in make signoff
# only, and CI lays out release 1.4 (ci-s8-cg).
.PHONY: ci-s8
ci-s8: bench-s8 signoff-s8-function

# the list of bench-mutants on the derivative's source copy and cases
.PHONY: bench-mutants-s8
bench-mutants-s8: $(S8_CASES)/.generated
	cd $(S8_SOURCE) && $(BENCH_PYTHON) $(abspath scripts/bench_mutants.py) \
	  $(abspath tests/cases/bench_mutants/mutations.txt) --out $(abspath $(S8_DIR))/bench_mutants \
	  --verilator '$(BENCH_VERILATOR)' --period $(BENCH_PERIOD) --python $(BENCH_PYTHON)
	cd $(S8_SOURCE) && $(BENCH_PYTHON) $(abspath scripts/bench_mutants.py) \
	  $(abspath s8/bench_mutants.txt) --out $(abspath $(S8_DIR))/bench_mutants_s8 \
	  --verilator '$(BENCH_VERILATOR)' --period $(BENCH_PERIOD) --python $(BENCH_PYTHON)

# hold cells of the derivative's routed layout, by the endpoints they serve
.PHONY: s8-hold-report
s8-hold-report:
	$(S8_MAKE) hold-report
