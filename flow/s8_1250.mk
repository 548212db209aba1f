# Release 1.5: the eight-slot derivative as a 1.25 GHz speed grade of release 1.4, with release 1.2's cell
# name, outline, ports and pins, and spare cells for later metal-only changes. Its RTL is release 1.4's
# patched copy with the patches in s8/s8_1250/ on top (the decision word held through rst_core_n, the
# latency field after long waits, and the macro models' idle-clock check in shift), in a folder of its
# own, so that releases 1.0 to 1.4 build as before. Its functional constraints are
# constraints/s8_1250/, outside the folder whose files every other release's stages depend on; scan
# shift keeps the shared file. It is laid out with flow/settings_s8_1250 on top of release 1.4's settings.
S8_1250_DIR ?= build/s8_1250
S8_1250_SOURCE = $(S8_1250_DIR)/src
S8_1250_SYNTH = $(S8_1250_DIR)/synth
S8_1250_PNR = $(S8_1250_DIR)/pnr
S8_1250_SETTINGS = flow/settings_s8_1250
S8_1250_SETTINGS_BASE = $(S8_CG_SETTINGS) $(S8_CG_SETTINGS_BASE)
S8_1250_CONFIG = signoff/vertex_selector_s8_1250.toml
S8_1250_DESIGN = s8/design_1250.json
S8_1250_PATCHES = $(sort $(wildcard s8/s8_1250/*.patch))
S8_1250_CHAINS = $(S8_1250_PNR)/scan_chains_cts.tsv
S8_1250_BENCH_DIR = $(S8_1250_DIR)/bench
S8_1250_LIMITS = signoff/vertex_selector_s8_1250.limits.toml
S8_1250_SDC = constraints/s8_1250/vertex_selector_func.sdc
S8_1250_SDC_FILES = $(wildcard constraints/s8_1250/*.sdc) $(wildcard constraints/*.sdc)

# the bench's clock at the speed grade; clk_seed stays at its own 1.28 ns inside the bench
S8_1250_BENCH_PERIOD = +period_ns=0.8

S8_1250_CELL_NAME = $(S8_CELL_NAME)
S8_1250_RELEASE = 1.5

S8_1250_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(S8_1250_PNR) PNR_SETTINGS=$(S8_1250_SETTINGS) \
  PNR_SETTINGS_BASE="$(S8_1250_SETTINGS_BASE)" PNR_NETLIST=$(S8_1250_SYNTH)/vertex_selector.v \
  PNR_UNIT_REPORT=$(S8_1250_SYNTH)/summary.txt SYNTH_DIR=$(S8_1250_SYNTH) SYNTH_SOURCES=$(S8_1250_DIR)/files.f \
  SYNTH_RTL="$(S8_1250_DIR)/files.f $(S8_1250_DIR)/rtl.sha256 scripts/rtl_sources.py" \
  SYNTH_SDC=$(S8_1250_SDC) SYNTH_SDC_HOME=$(CURDIR)/constraints SYNTH_SDC_FILES="$(S8_1250_SDC_FILES)" PNR_SDC=$(S8_1250_SDC) \
  PNR_CONSTRAINTS="$(S8_1250_SDC_FILES)" HANDOFF_SOURCE_SDC_func=$(S8_1250_SDC) \
  HANDOFF_CLOCKS_SDC=constraints/s8_1250/clocks_func.sdc BENCH_PERIOD=$(S8_1250_BENCH_PERIOD) \
  HANDOFF_DIR=$(S8_1250_DIR)/handoff HANDOFF_CELL_NAME=$(S8_1250_CELL_NAME) VERIFY_DIR=$(S8_1250_DIR)/verify \
  EQUIV_RTL_PARAMETERS=SEED_SLOTS=8 PNR_LIMITS=$(S8_1250_LIMITS) SCAN_CHAINS=$(S8_1250_CHAINS) \
  HANDOFF_SCAN_CHAINS=$(S8_1250_CHAINS)

.PHONY: s8-1250 s8-1250-source s8-1250-synth s8-1250-place s8-1250-route s8-1250-picture bench-s8-1250 \
  bench-mutants-s8-1250 signoff-s8-1250-function signoff-s8-1250-early signoff-s8-1250-lock signoff-s8-1250-crossings \
  s8-1250-check-place-timing s8-1250-check-route s8-1250-crossbar-report s8-1250-hold-report s8-1250-handoff \
  s8-1250-handoff-check test-handoff-manifest-s8-1250 ci-s8-1250

s8-1250: s8-1250-route

# release 1.4's patched source, with release 1.5's patches on top
s8-1250-source: $(S8_1250_SOURCE)/.applied

$(S8_1250_DIR)/source.inputs: $(S8_1250_PATCHES) s8-force
	@mkdir -p $(S8_1250_DIR)
	@{ echo "patches: $(S8_1250_PATCHES)"; $(if $(S8_1250_PATCHES),sha256sum $(S8_1250_PATCHES);) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the copy takes the generated cases along, for the bench mutants that run inside it
$(S8_1250_SOURCE)/.applied: $(S8_CG_SOURCE)/.applied $(S8_CASES)/.generated $(S8_1250_DIR)/source.inputs
	rm -rf $(S8_1250_SOURCE)
	mkdir -p $(S8_1250_DIR)
	cp -r $(S8_CG_SOURCE) $(S8_1250_SOURCE)
	rm -f $(S8_1250_SOURCE)/.applied $(S8_1250_SOURCE)/tests/cases/.generated
	for patch in $(S8_1250_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(S8_1250_SOURCE) < $$patch || exit 1; done
	touch $@

$(S8_1250_DIR)/files.f: $(S8_1250_SOURCE)/.applied
	sed 's|^rtl/|$(S8_1250_SOURCE)/rtl/|' $(S8_1250_SOURCE)/rtl/filelist.f > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(S8_1250_DIR)/rtl.sha256: $(S8_1250_SOURCE)/.applied
	cd $(S8_1250_SOURCE) && sha256sum rtl/*.sv rtl/*.f rtl/macro_models/*.v > $(abspath $@).new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# release 1.2's bench and cases, unchanged, on the release 1.5 RTL at the speed grade's clock ratio
$(S8_1250_BENCH_DIR)/verilator/bench: $(S8_1250_SOURCE)/.applied
	rm -rf $(@D)
	mkdir -p $(@D)
	cd $(S8_1250_SOURCE) && $(BENCH_VERILATOR) --top-module vertex_selector_tb --Mdir $(abspath $(@D)) -o bench \
	  $(BENCH_RTL) tb/vertex_selector_tb.sv > $(abspath $(@D))/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

bench-s8-1250: $(S8_1250_BENCH_DIR)/verilator/bench $(S8_CASES)/.generated
	@$(MAKE) --no-print-directory -o $< bench BENCH_DIR=$(S8_1250_BENCH_DIR) \
	  BENCH_PERIOD='+cases=$(S8_CASES) $(S8_1250_BENCH_PERIOD)'

# release 1.2's list of bench mutants, every line applied to the release 1.5 RTL, at the speed grade's period
bench-mutants-s8-1250: $(S8_1250_SOURCE)/.applied
	cd $(S8_1250_SOURCE) && $(BENCH_PYTHON) $(abspath scripts/bench_mutants.py) \
	  $(abspath s8/bench_mutants.txt) --out $(abspath $(S8_1250_DIR))/bench_mutants_s8 \
	  --verilator '$(BENCH_VERILATOR)' --period $(S8_1250_BENCH_PERIOD) --python $(BENCH_PYTHON)

signoff-s8-1250-function: s8-1250-source s8-cases
	signoff run $(S8_1250_CONFIG) --only lock,design,bench --out build/signoff/s8_1250_function

signoff-s8-1250-lock:
	signoff run $(S8_1250_CONFIG) --only lock --out build/signoff/s8_1250_lock

# the synthesis and layout sub-makes take release 1.0's rules alone
ifneq ($(PNR_DIR),$(S8_1250_PNR))

s8-1250-synth: $(S8_1250_DIR)/files.f $(S8_1250_DIR)/rtl.sha256
	$(S8_1250_MAKE) synth

s8-1250-place: s8-1250-synth
	$(S8_1250_MAKE) pnr-place

s8-1250-route: s8-1250-synth
	$(S8_1250_MAKE) pnr-final

s8-1250-picture: s8-1250-route
	convert $(S8_1250_PNR)/final_cells.png -resize 800x -colors 32 runs/s8_1250_routed.png

# the placement milestone of the speed grade: WNS at SS within 5% of 800 ps
s8-1250-check-place-timing: s8-1250-place
	$(CHECK_FIGURE) $(S8_1250_PNR)/6_place_timing.rpt --field wns --min -40 --key s8_1250_place_wns

s8-1250-check-route: s8-1250-route
	$(CHECK_FIGURE) $(S8_1250_PNR)/8_route_timing.rpt --field overflow --max 0 --key s8_1250_route_overflow
	$(CHECK_FIGURE) $(S8_1250_PNR)/8_route_timing.rpt --field drc_router --max 0 --key s8_1250_route_drc
	$(CHECK_FIGURE) $(S8_1250_PNR)/8_route_timing.rpt --field drc_check --max 0 --key s8_1250_route_drc
	$(CHECK_FIGURE) $(S8_1250_PNR)/9_final_timing.rpt --field setup_wns_ss --min 0 --key s8_1250_route_setup
	$(CHECK_FIGURE) $(S8_1250_PNR)/9_final_timing.rpt --field hold_wns_ff --min 0 --key s8_1250_route_hold

s8-1250-crossbar-report: s8-1250-route
	$(S8_1250_MAKE) crossbar-report

signoff-s8-1250-early: s8-1250-place s8-cases
	signoff run $(S8_1250_CONFIG) --early $(S8_1250_PNR)/6_place.def --out build/signoff/s8_1250_early

signoff-s8-1250-crossings: s8-1250-route
	signoff run $(S8_1250_CONFIG) --only crossings --out build/signoff/s8_1250_crossings

S8_1250_CHECKS = s8-1250-scan-sim s8-1250-four-state s8-1250-check-cell-list-saved s8-1250-utilization-final \
  s8-1250-check-floorplan s8-1250-clock-report-final s8-1250-clock-balance-check s8-1250-equiv-final \
  s8-1250-hold-report s8-1250-handoff-check
.PHONY: $(S8_1250_CHECKS) s8-1250-clock-levels

s8-1250-scan-sim s8-1250-utilization-final s8-1250-clock-report-final s8-1250-clock-balance-check \
  s8-1250-check-floorplan s8-1250-equiv-final: s8-1250-%: s8-1250-route
	$(S8_1250_MAKE) $*

s8-1250-clock-levels: s8-1250-route
	$(S8_1250_MAKE) clock-levels

s8-1250-four-state: s8-1250-route
	$(FOUR_STATE) --design $(S8_1250_DESIGN) --out $(S8_1250_DIR)/verify/four_state/rtl
	$(S8_1250_MAKE) four-state-netlist

s8-1250-check-cell-list-saved: s8-1250-route
	$(S8_1250_MAKE) check-cell-list-saved

s8-1250-hold-report:
	$(S8_1250_MAKE) hold-report

s8-1250-handoff: s8-1250-route
	$(S8_1250_MAKE) handoff HANDOFF_RELEASE=$(S8_1250_RELEASE)

s8-1250-handoff-check:
	$(S8_1250_MAKE) handoff-check HANDOFF_RELEASE=$(S8_1250_RELEASE)

# release 1.5's set against release 1.4's: mixed sets must fail
test-handoff-manifest-s8-1250:
	$(S8_1250_MAKE) test-handoff-manifest HANDOFF_RELEASE=$(S8_1250_RELEASE) MANIFEST_OLD_SET=$(S8_CG_DIR)/handoff \
	  MANIFEST_OLD_RELEASE=$(S8_CG_RELEASE) MANIFEST_WORK=$(S8_1250_DIR)/handoff_work/manifest

endif

# release 1.5's checks that take other releases' sets, run in make signoff
S8_1250_SIGNOFF_CHECKS = test-handoff-manifest-s8-1250 unit-s8-1250 unit-s8-1250-bad bench-mutants-s8-1250 \
  port-tests-s8-1250 port-tests-s8-1250-unmended port-tests-s8-1250-bad

# CI: release 1.5's bench and function groups, its layout through detailed routing with its stage
# figures, the early sign-off run, its floorplan, cell-list and scan checks and its unit benches. The
# crossings check, which takes about eight minutes, runs in make signoff with the rest of sign-off.
ci-s8-1250: bench-s8-1250 signoff-s8-1250-function s8-1250-check-place-timing s8-1250-check-route signoff-s8-1250-early \
  s8-1250-check-cell-list-saved s8-1250-check-floorplan s8-1250-scan-sim unit-s8-1250 unit-s8-1250-bad \
  port-tests-s8-1250 port-tests-s8-1250-unmended port-tests-s8-1250-bad

# unit benches of the seed link and FIFO on release 1.5's RTL with clk_core at 800 ps against the seed
# link's 1,280 ps, and the fit engine four-state as release 1.4 runs it
S8_1250_UNIT_DIR = $(S8_1250_DIR)/unit
S8_1250_UNIT = $(PYTHON) tests/unit/run_unit.py --threads 3
S8_1250_UNIT_PERIOD = --core-period-ps 800

.PHONY: unit-s8-1250 unit-s8-1250-bad

unit-s8-1250: $(S8_1250_SOURCE)/.applied
	$(S8_1250_UNIT) --rtl $(S8_1250_SOURCE)/rtl --bench seed_link_tb --bench seed_fifo_tb $(S8_1250_UNIT_PERIOD) \
	  --build $(S8_1250_UNIT_DIR)/release_1.5
	$(S8_1250_UNIT) --rtl $(S8_1250_SOURCE)/rtl --bench fit_engine_tb --simulator $(SIM_UNIT) --build $(S8_1250_UNIT_DIR)/fit

# each of release 1.4's broken copies, applied to release 1.5's RTL, must fail its bench
unit-s8-1250-bad: $(S8_1250_SOURCE)/.applied
	$(S8_1250_UNIT) --bad --rtl $(S8_1250_SOURCE)/rtl --mutations $(S8_CG_UNIT_MUTATIONS) --bench seed_fifo_tb \
	  $(S8_1250_UNIT_PERIOD) --build $(S8_1250_UNIT_DIR)/bad
	$(S8_1250_UNIT) --bad --rtl $(S8_1250_SOURCE)/rtl --mutations $(S8_CG_UNIT_MUTATIONS) --bench fit_engine_tb \
	  --simulator $(SIM_UNIT) --build $(S8_1250_UNIT_DIR)/bad_fit

# Release 1.4's routed layout timed at SS at its own periods and at release 1.5's: the ends that the
# shorter periods fail, by clock and path group, with the budget of each group's worst path.
S8_1250_SCREEN_DIR = $(S8_1250_DIR)/screen
S8_1250_SCREEN_LIMIT = 150
s8_1250_screen = env $(PNR_ENV) PNR_DIR=$(S8_CG_PNR) PNR_SDC=$(1) PNR_SETTINGS=$(S8_CG_SETTINGS) \
  PNR_SETTINGS_BASE="$(S8_CG_SETTINGS_BASE)" PNR_THREADS=2 SCREEN_LAYOUT=$(S8_CG_PNR)/9_final.odb \
  SCREEN_SPEF=$(S8_CG_PNR)/final.spef SCREEN_OUT=$(S8_1250_SCREEN_DIR)/$(2).tsv SCREEN_SLACK_MAX=$(S8_1250_SCREEN_LIMIT) \
  SCREEN_ENDS=$(3) SCREEN_REPORT=$(S8_1250_SCREEN_DIR)/$(2)_paths.rpt $(PNR_RUN) scripts/period_screen.tcl \
  > $(S8_1250_SCREEN_DIR)/$(2).log 2>&1 || { tail -5 $(S8_1250_SCREEN_DIR)/$(2).log; exit 1; }

.PHONY: s8-1250-period-screen
s8-1250-period-screen: s8-cg-route
	mkdir -p $(S8_1250_SCREEN_DIR)
	$(call s8_1250_screen,constraints/vertex_selector_func.sdc,release_1.4,)
	$(call s8_1250_screen,$(S8_1250_SDC),release_1.5,)
	$(PYTHON) scripts/period_screen.py $(S8_1250_SCREEN_DIR)/release_1.4.tsv $(S8_1250_SCREEN_DIR)/release_1.5.tsv \
	  --slack-limit $(S8_1250_SCREEN_LIMIT) --ends-out $(S8_1250_SCREEN_DIR)/worst_ends.txt > /dev/null
	$(call s8_1250_screen,$(S8_1250_SDC),release_1.5,$(S8_1250_SCREEN_DIR)/worst_ends.txt)
	$(PYTHON) scripts/period_screen.py $(S8_1250_SCREEN_DIR)/release_1.4.tsv $(S8_1250_SCREEN_DIR)/release_1.5.tsv \
	  --slack-limit $(S8_1250_SCREEN_LIMIT) --budget $(S8_1250_SCREEN_DIR)/release_1.5_paths.rpt
