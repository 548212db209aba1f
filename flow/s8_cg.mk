# Release 1.4: the eight-slot derivative with clock gates in front of its idle pipeline registers and
# seed FIFO words, as a drop-in for releases 1.2 and 1.3. Its RTL is release 1.2's source copy with
# s8/cg/clock_enables.patch on top, in a folder of its own, so that releases 1.0 to 1.3 build as before.
# It is laid out with flow/settings_s8_cg on top of release 1.3's settings.
S8_CG_DIR ?= build/s8_cg
S8_CG_SOURCE = $(S8_CG_DIR)/src
S8_CG_SYNTH = $(S8_CG_DIR)/synth
S8_CG_PNR = $(S8_CG_DIR)/pnr
S8_CG_SETTINGS = flow/settings_s8_cg
S8_CG_SETTINGS_BASE = $(S8_LP_SETTINGS) $(S8_SETTINGS)
S8_CG_CONFIG = signoff/vertex_selector_s8_cg.toml
S8_CG_DESIGN = s8/design_cg.json
S8_CG_PATCHES = s8/cg/clock_enables.patch
S8_CG_CHAINS = $(S8_CG_PNR)/scan_chains_cts.tsv
S8_CG_BENCH_DIR = $(S8_CG_DIR)/bench

S8_CG_CELL_NAME = $(S8_CELL_NAME)
S8_CG_RELEASE = 1.4

S8_CG_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(S8_CG_PNR) PNR_SETTINGS=$(S8_CG_SETTINGS) \
  PNR_SETTINGS_BASE="$(S8_CG_SETTINGS_BASE)" PNR_NETLIST=$(S8_CG_SYNTH)/vertex_selector.v \
  PNR_UNIT_REPORT=$(S8_CG_SYNTH)/summary.txt SYNTH_DIR=$(S8_CG_SYNTH) SYNTH_SOURCES=$(S8_CG_DIR)/files.f \
  SYNTH_RTL="$(S8_CG_DIR)/files.f $(S8_CG_DIR)/rtl.sha256 scripts/rtl_sources.py" \
  HANDOFF_DIR=$(S8_CG_DIR)/handoff HANDOFF_CELL_NAME=$(S8_CG_CELL_NAME) VERIFY_DIR=$(S8_CG_DIR)/verify \
  EQUIV_RTL_PARAMETERS=SEED_SLOTS=8 PNR_LIMITS=signoff/vertex_selector_s8.limits.toml SCAN_CHAINS=$(S8_CG_CHAINS) \
  HANDOFF_SCAN_CHAINS=$(S8_CG_CHAINS)

.PHONY: s8-cg s8-cg-source s8-cg-synth s8-cg-place s8-cg-route s8-cg-picture bench-s8-cg s8-cg-equiv-rtl \
  bench-mutants-s8-cg signoff-s8-cg-function signoff-s8-cg-early signoff-s8-cg-lock s8-cg-check-place-timing \
  s8-cg-check-route s8-cg-crossbar-report s8-cg-hold-report s8-cg-hold-check s8-cg-handoff s8-cg-handoff-check \
  test-handoff-manifest-s8-cg ci-s8-cg

s8-cg: s8-cg-route

# release 1.2's patched source, with the clock enables on top
s8-cg-source: $(S8_CG_SOURCE)/.applied

# the copy takes the generated cases along, for the bench mutants that run inside it
$(S8_CG_SOURCE)/.applied: $(S8_SOURCE)/.applied $(S8_CASES)/.generated $(S8_CG_PATCHES)
	rm -rf $(S8_CG_SOURCE)
	mkdir -p $(S8_CG_DIR)
	cp -r $(S8_SOURCE) $(S8_CG_SOURCE)
	rm -f $(S8_CG_SOURCE)/.applied $(S8_CG_SOURCE)/tests/cases/.generated
	for patch in $(S8_CG_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(S8_CG_SOURCE) < $$patch || exit 1; done
	touch $@

$(S8_CG_DIR)/files.f: $(S8_CG_SOURCE)/.applied
	sed 's|^rtl/|$(S8_CG_SOURCE)/rtl/|' $(S8_CG_SOURCE)/rtl/filelist.f > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(S8_CG_DIR)/rtl.sha256: $(S8_CG_SOURCE)/.applied
	cd $(S8_CG_SOURCE) && sha256sum rtl/*.sv rtl/*.f rtl/macro_models/*.v > $(abspath $@).new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# release 1.2's bench and cases, unchanged, on the release 1.4 RTL
$(S8_CG_BENCH_DIR)/verilator/bench: $(S8_CG_SOURCE)/.applied
	rm -rf $(@D)
	mkdir -p $(@D)
	cd $(S8_CG_SOURCE) && $(BENCH_VERILATOR) --top-module vertex_selector_tb --Mdir $(abspath $(@D)) -o bench \
	  $(BENCH_RTL) tb/vertex_selector_tb.sv > $(abspath $(@D))/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

bench-s8-cg: $(S8_CG_BENCH_DIR)/verilator/bench $(S8_CASES)/.generated
	@$(MAKE) --no-print-directory -o $< bench BENCH_DIR=$(S8_CG_BENCH_DIR) BENCH_PERIOD='+cases=$(S8_CASES) $(BENCH_PERIOD)'

# release 1.2's list of bench mutants, every line applied to the release 1.4 RTL
bench-mutants-s8-cg: $(S8_CG_SOURCE)/.applied
	cd $(S8_CG_SOURCE) && $(BENCH_PYTHON) $(abspath scripts/bench_mutants.py) \
	  $(abspath s8/bench_mutants.txt) --out $(abspath $(S8_CG_DIR))/bench_mutants_s8 \
	  --verilator '$(BENCH_VERILATOR)' --period $(BENCH_PERIOD) --python $(BENCH_PYTHON)

# the release 1.4 RTL against release 1.2's at the top's ports after a common reset
S8_CG_EQUIV_RTL_DIR = $(S8_CG_DIR)/equiv_rtl
S8_CG_EQUIV_RTL_WALL_S ?= 3600

s8-cg-equiv-rtl: $(S8_CG_DIR)/files.f $(S8_DIR)/files.f
	rm -rf $(S8_CG_EQUIV_RTL_DIR)
	mkdir -p $(S8_CG_EQUIV_RTL_DIR)
	$(PYTHON) scripts/rtl_sources.py $(S8_DIR)/files.f --out $(S8_CG_EQUIV_RTL_DIR)/golden > /dev/null
	$(PYTHON) scripts/rtl_sources.py $(S8_CG_DIR)/files.f --out $(S8_CG_EQUIV_RTL_DIR)/candidate > /dev/null
	sed "s|^|$(CURDIR)/|" $(S8_CG_EQUIV_RTL_DIR)/golden/files.f > $(S8_CG_EQUIV_RTL_DIR)/golden.f
	sed "s|^|$(CURDIR)/|" $(S8_CG_EQUIV_RTL_DIR)/candidate/files.f > $(S8_CG_EQUIV_RTL_DIR)/candidate.f
	EQUIV_TOP=$(SYNTH_TOP) EQUIV_PARAMETERS="SEED_SLOTS=8" EQUIV_LIBS="$(SYNTH_LIBS)" \
	  EQUIV_CLOCKS="clk_core clk_axi clk_seed" EQUIV_RESETS="rst_core_n=0 rst_axi_n=0 rst_seed_n=0" \
	  EQUIV_CONSTANTS="scan_en=0" EQUIV_THREADS=$(EQUIV_RTL_THREADS) EQUIV_WALL_S=$(S8_CG_EQUIV_RTL_WALL_S) \
	  $(EQUIV_RTL) $(S8_CG_EQUIV_RTL_DIR)/golden.f $(S8_CG_EQUIV_RTL_DIR)/candidate.f $(S8_CG_EQUIV_RTL_DIR)/proof \
	  > $(S8_CG_EQUIV_RTL_DIR)/out.txt 2>&1; status=$$?; tail -3 $(S8_CG_EQUIV_RTL_DIR)/out.txt; exit $$status

signoff-s8-cg-function: s8-cg-source s8-cases
	signoff run $(S8_CG_CONFIG) --only lock,design,bench --out build/signoff/s8_cg_function

signoff-s8-cg-lock:
	signoff run $(S8_CG_CONFIG) --only lock --out build/signoff/s8_cg_lock

# the synthesis and layout sub-makes take release 1.0's rules alone
ifneq ($(PNR_DIR),$(S8_CG_PNR))

s8-cg-synth: $(S8_CG_DIR)/files.f $(S8_CG_DIR)/rtl.sha256
	$(S8_CG_MAKE) synth

s8-cg-place: s8-cg-synth
	$(S8_CG_MAKE) pnr-place

s8-cg-route: s8-cg-synth
	$(S8_CG_MAKE) pnr-final

s8-cg-picture: s8-cg-route
	convert $(S8_CG_PNR)/final_cells.png -resize 800x -colors 32 runs/s8_cg_routed.png

s8-cg-check-place-timing: s8-cg-place
	$(CHECK_FIGURE) $(S8_CG_PNR)/6_place_timing.rpt --field wns --min -43 --key s8_cg_place_wns

s8-cg-check-route: s8-cg-route
	$(CHECK_FIGURE) $(S8_CG_PNR)/8_route_timing.rpt --field overflow --max 0 --key s8_cg_route_overflow
	$(CHECK_FIGURE) $(S8_CG_PNR)/8_route_timing.rpt --field drc_router --max 0 --key s8_cg_route_drc
	$(CHECK_FIGURE) $(S8_CG_PNR)/8_route_timing.rpt --field drc_check --max 0 --key s8_cg_route_drc
	$(CHECK_FIGURE) $(S8_CG_PNR)/9_final_timing.rpt --field setup_wns_ss --min 0 --key s8_cg_route_setup
	$(CHECK_FIGURE) $(S8_CG_PNR)/9_final_timing.rpt --field hold_wns_ff --min 0 --key s8_cg_route_hold

s8-cg-crossbar-report: s8-cg-route
	$(S8_CG_MAKE) crossbar-report

signoff-s8-cg-early: s8-cg-place s8-cases
	signoff run $(S8_CG_CONFIG) --early $(S8_CG_PNR)/6_place.def --out build/signoff/s8_cg_early

S8_CG_CHECKS = s8-cg-scan-sim s8-cg-four-state s8-cg-check-cell-list-saved s8-cg-utilization-final s8-cg-check-floorplan \
  s8-cg-clock-report-final s8-cg-clock-balance-check s8-cg-equiv-final s8-cg-hold-check s8-cg-handoff-check
.PHONY: $(S8_CG_CHECKS) s8-cg-clock-levels

s8-cg-scan-sim s8-cg-utilization-final s8-cg-clock-report-final s8-cg-clock-balance-check s8-cg-check-floorplan \
  s8-cg-equiv-final: s8-cg-%: s8-cg-route
	$(S8_CG_MAKE) $*

# clk_core's insertion level by level, beside release 1.3's
s8-cg-clock-levels: s8-cg-route
	$(S8_CG_MAKE) clock-levels

s8-cg-four-state: s8-cg-route
	$(FOUR_STATE) --design $(S8_CG_DESIGN) --out $(S8_CG_DIR)/verify/four_state/rtl
	$(S8_CG_MAKE) four-state-netlist

s8-cg-check-cell-list-saved: s8-cg-route
	$(S8_CG_MAKE) check-cell-list-saved

s8-cg-handoff: s8-cg-route
	$(S8_CG_MAKE) handoff HANDOFF_RELEASE=$(S8_CG_RELEASE)

s8-cg-handoff-check:
	$(S8_CG_MAKE) handoff-check HANDOFF_RELEASE=$(S8_CG_RELEASE)

# release 1.4's set against release 1.3's: mixed sets must fail
test-handoff-manifest-s8-cg:
	$(S8_CG_MAKE) test-handoff-manifest HANDOFF_RELEASE=$(S8_CG_RELEASE) MANIFEST_OLD_SET=$(S8_LP_DIR)/handoff \
	  MANIFEST_WORK=$(S8_CG_DIR)/handoff_work/manifest

endif

# release 1.4's checks that take other releases' sets or sources, run in make signoff
S8_CG_SIGNOFF_CHECKS = test-handoff-manifest-s8-cg unit-s8-cg unit-s8-cg-bad test-region-ends

# The floorplan stage refuses fixed region edges that name other regions, lie off the site grid, leave
# a lane region narrower than its macros or stop short of the core's east edge: each case in
# tests/cases/region_ends overrides release 1.4's setting and must fail with its expected message.
REGION_ENDS_CASES = $(sort $(wildcard tests/cases/region_ends/*/))
REGION_ENDS_DIR = $(S8_CG_DIR)/region_ends

.PHONY: test-region-ends
test-region-ends: s8-cg-synth
	@[ -n "$(REGION_ENDS_CASES)" ] || { echo "no region_ends cases"; exit 1; }
	@passed=0; failed=0; \
	for case in $(REGION_ENDS_CASES); do \
	  name=$$(basename $$case); out=$(REGION_ENDS_DIR)/$$name; rm -rf $$out; mkdir -p $$out; \
	  if env PNR_DIR=$$out PNR_NETLIST=$(S8_CG_SYNTH)/vertex_selector.v PNR_UNIT_REPORT=$(S8_CG_SYNTH)/summary.txt \
	    PNR_SDC=$(PNR_SDC) PNR_SETTINGS=$${case%/} PNR_SETTINGS_BASE="$(S8_CG_SETTINGS) $(S8_CG_SETTINGS_BASE)" \
	    PNR_APPROVED=$(PNR_CELL_LIST)/approved.txt PNR_DONT_USE=$(PNR_CELL_LIST)/dont_use.txt \
	    $(PNR_RUN) flow/floorplan.tcl > $$out/floorplan.log 2>&1; then got=pass; else got=fail; fi; \
	  if [ $$got = fail ] && ! grep -qF -f $$case/expect_fail $$out/floorplan.log; then got="fail for another reason"; fi; \
	  if [ "$$got" = fail ]; then echo "ok    $$name (fail): $$(grep -F -f $$case/expect_fail $$out/floorplan.log | head -1)"; \
	    passed=$$((passed + 1)); \
	  else echo "WRONG $$name: expected fail, got $$got"; tail -5 $$out/floorplan.log; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

S8_CG_HOLD_CELLS_MAX = 2800

s8-cg-hold-report:
	$(S8_CG_MAKE) hold-report

s8-cg-hold-check:
	$(S8_CG_MAKE) hold-report > $(S8_CG_DIR)/hold_report.txt
	sed -n 's/^cells named like .*: \([0-9]*\), all classified$$/hold_cells \1/p' $(S8_CG_DIR)/hold_report.txt \
	  > $(S8_CG_DIR)/hold_count.txt
	$(CHECK_FIGURE) $(S8_CG_DIR)/hold_count.txt --field hold_cells --max $(S8_CG_HOLD_CELLS_MAX) --key s8_cg_hold_cells

# the crossings of the routed layout, whose FIFO words stand behind gates of their own
.PHONY: signoff-s8-cg-crossings
signoff-s8-cg-crossings: s8-cg-route
	signoff run $(S8_CG_CONFIG) --only crossings --out build/signoff/s8_cg_crossings

# Release 1.4's bench, function groups, unit benches and floorplan cases, which CI runs. Its layout is
# built in make signoff, and ci-s8-cg adds it to these.
.PHONY: ci-s8-cg-function
ci-s8-cg-function: bench-s8-cg signoff-s8-cg-function unit-s8-cg unit-s8-cg-bad test-region-ends

# release 1.4's layout through detailed routing with its stage figures and floorplan check, and the
# early sign-off run
ci-s8-cg: bench-s8-cg signoff-s8-cg-function s8-cg-check-place-timing s8-cg-check-route signoff-s8-cg-early \
  signoff-s8-cg-crossings s8-cg-check-cell-list-saved s8-cg-check-floorplan s8-cg-scan-sim s8-cg-hold-check \
  unit-s8-cg unit-s8-cg-bad test-region-ends

# unit benches of the seed FIFO and the fit engine on release 1.4's RTL, and the new FIFO bench on
# release 1.2's too
S8_CG_UNIT_DIR = $(S8_CG_DIR)/unit
S8_CG_UNIT = $(PYTHON) tests/unit/run_unit.py --threads 3
S8_CG_UNIT_MUTATIONS = tests/cases/unit/mutations_s8_cg.txt

.PHONY: unit-s8-cg unit-s8-cg-bad

unit-s8-cg: $(S8_CG_SOURCE)/.applied
	$(S8_CG_UNIT) --rtl $(S8_SOURCE)/rtl --bench seed_fifo_tb --build $(S8_CG_UNIT_DIR)/release_1.2
	$(S8_CG_UNIT) --rtl $(S8_CG_SOURCE)/rtl --bench seed_link_tb --bench seed_fifo_tb --build $(S8_CG_UNIT_DIR)/release_1.4
	$(S8_CG_UNIT) --rtl $(S8_CG_SOURCE)/rtl --bench fit_engine_tb --simulator $(SIM_UNIT) --build $(S8_CG_UNIT_DIR)/fit

# each broken copy of release 1.4's RTL must fail its bench
unit-s8-cg-bad: $(S8_CG_SOURCE)/.applied
	$(S8_CG_UNIT) --bad --rtl $(S8_CG_SOURCE)/rtl --mutations $(S8_CG_UNIT_MUTATIONS) --bench seed_fifo_tb \
	  --build $(S8_CG_UNIT_DIR)/bad
	$(S8_CG_UNIT) --bad --rtl $(S8_CG_SOURCE)/rtl --mutations $(S8_CG_UNIT_MUTATIONS) --bench fit_engine_tb \
	  --simulator $(SIM_UNIT) --build $(S8_CG_UNIT_DIR)/bad_fit

# release 1.4's fit engine against release 1.2's, with the gates as their cell's function: outputs alike
# after a common reset, and a copy whose vertex stage 4 loads a cycle early must fail
S8_CG_FORMAL_DIR = $(S8_CG_DIR)/formal_fit
S8_CG_FORMAL_TASK ?= pdr
S8_CG_FORMAL_WALL_S ?= 3600

.PHONY: s8-cg-formal-fit

s8-cg-formal-fit: $(S8_CG_SOURCE)/.applied
	rm -rf $(S8_CG_FORMAL_DIR)
	mkdir -p $(S8_CG_FORMAL_DIR)
	sed 's/\.enable(end_delay\[6\]),/.enable(end_delay[5]),/' $(S8_CG_SOURCE)/rtl/fit_engine.sv \
	  > $(S8_CG_FORMAL_DIR)/broken_fit_engine.sv
	! cmp -s $(S8_CG_SOURCE)/rtl/fit_engine.sv $(S8_CG_FORMAL_DIR)/broken_fit_engine.sv
	tests/formal/fit_engine_gates/prove.sh $(S8_SOURCE)/rtl/fit_engine.sv $(S8_CG_FORMAL_DIR)/broken_fit_engine.sv \
	  $(S8_CG_FORMAL_DIR)/broken $(S8_CG_FORMAL_TASK) $(S8_CG_FORMAL_WALL_S) FAIL
	tests/formal/fit_engine_gates/prove.sh $(S8_SOURCE)/rtl/fit_engine.sv $(S8_CG_SOURCE)/rtl/fit_engine.sv \
	  $(S8_CG_FORMAL_DIR)/proof $(S8_CG_FORMAL_TASK) $(S8_CG_FORMAL_WALL_S)
