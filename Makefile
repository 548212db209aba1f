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
include flow/handoff.mk
include flow/pins.mk
include flow/eco_source.mk
include flow/eco.mk
include flow/eco_bench.mk
include flow/s8.mk
include flow/s8_lp.mk
include flow/s8_cg.mk
include flow/s8_1250.mk
include flow/port_tests.mk

.PHONY: all test unit model-test ci ci-eco signoff-eco-function signoff signoff-early signoff-function lock check-place-timing \
  utilization-final clock-report-final handoff-check \
  check-route equiv-final check-cell-list-saved test-check-figure picture

all: synth pnr-final handoff

# unit benches
unit:
	$(PYTHON) tests/unit/run_unit.py
	$(PYTHON) tests/unit/run_back.py --simulator $(SIM_UNIT)

# each broken copy of tests/cases/unit_back must fail its unit bench
.PHONY: unit-back-bad
unit-back-bad:
	$(PYTHON) tests/unit/run_back.py --bad --simulator $(SIM_UNIT)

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

# The whole sign-off of both releases and the derivative: every result rebuilt from the committed files, then for each
# configuration the command's full run and the project's own checks, in one summary. Only SIGNOFF
# PASS from the command counts as passed.
SIGNOFF_OUT := build/signoff
SIGNOFF_ECO_CONFIG := signoff/vertex_selector_eco1.toml
SIGNOFF_CHECKS := scan-sim four-state check-cell-list-saved utilization-final check-floorplan clock-report-final \
  equiv-final handoff-check

define signoff_release
signoff run $(1) --out $(SIGNOFF_OUT)/$(2) > $(SIGNOFF_OUT)/$(2).log 2>&1; \
verdict=$$(grep -oE '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(SIGNOFF_OUT)/$(2).log | tail -1); \
case "$$verdict" in $(if $(4),$(4),"SIGNOFF PASS")) ;; *) status=1 ;; esac; \
printf '%-32s %s\n' "$(2): signoff run" "$${verdict:-no verdict}" >> $$summary; \
for check in $(3); do \
  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/checks/$$check.log 2>&1; then result=pass; \
  else result=FAIL; status=1; fi; \
  printf '%-32s %s\n' "$(2): $$check" $$result >> $$summary; \
done
endef

# The derivative's crossbar and hold reports come from the layout that its sign-off reads. Releases 1.3
# and 1.4 are judged with their pending rows: a goal listed there leaves the verdict OPEN, which the
# summary shows.
signoff: all eco eco-handoff eco-cases s8 s8-cases s8-handoff s8-crossbar-report s8-hold-report \
  s8-lp s8-lp-handoff s8-lp-crossbar-report s8-cg s8-cg-handoff s8-cg-crossbar-report s8-1250 s8-1250-handoff \
  s8-1250-crossbar-report
	@mkdir -p $(SIGNOFF_OUT)/checks
	@status=0; summary=$(SIGNOFF_OUT)/summary.txt; start=$$(date +%s); \
	printf 'sign-off of commit %s, %s\n' "$$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" "$$(date -u '+%Y-%m-%d %H:%M UTC')" > $$summary; \
	$(call signoff_release,$(SIGNOFF_CONFIG),full,$(SIGNOFF_CHECKS)); \
	$(call signoff_release,$(SIGNOFF_ECO_CONFIG),eco1,$(ECO_CHECKS)); \
	$(call signoff_release,$(S8_CONFIG),s8,$(S8_CHECKS)); \
	$(call signoff_release,$(S8_LP_CONFIG),s8_lp,$(S8_LP_CHECKS) test-handoff-manifest-s8-lp,"SIGNOFF PASS"|"SIGNOFF OPEN"); \
	$(call signoff_release,$(S8_CG_CONFIG),s8_cg,$(S8_CG_CHECKS) $(S8_CG_SIGNOFF_CHECKS),"SIGNOFF PASS"|"SIGNOFF OPEN"); \
	$(call signoff_release,$(S8_1250_CONFIG),s8_1250,$(S8_1250_CHECKS) $(S8_1250_SIGNOFF_CHECKS)); \
	printf 'checks took %d s\n' $$(( $$(date +%s) - start )) >> $$summary; \
	echo; cat $$summary; exit $$status

utilization-final: $(PNR_DIR)/final.utilization
clock-report-final: $(PNR_DIR)/9_final_clock.rpt

# the hand-off set loaded as the chip top would load it
handoff-check: check-pin-order check-gds-lef check-lef-views check-handoff-sdc check-timing-views check-handoff-netlist \
  check-handoff-identity $(if $(HANDOFF_RELEASE),check-handoff-manifest)

# stage figures against their bounds; a miss passes only when signoff/pending lists its key
CHECK_FIGURE = $(PYTHON) scripts/check_figure.py

check-place-timing: $(PNR_DIR)/6_place.def
	$(CHECK_FIGURE) $(PNR_DIR)/6_place_timing.rpt --field wns --min -43 --key place_wns

check-route: $(PNR_DIR)/final.def
	$(CHECK_FIGURE) $(PNR_DIR)/8_route_timing.rpt --field overflow --max 0 --key route_overflow
	$(CHECK_FIGURE) $(PNR_DIR)/8_route_timing.rpt --field drc_router --max 0 --key route_drc
	$(CHECK_FIGURE) $(PNR_DIR)/8_route_timing.rpt --field drc_check --max 0 --key route_drc
	$(CHECK_FIGURE) $(PNR_DIR)/9_final_timing.rpt --field setup_wns_ss --min 0 --key route_setup
	$(CHECK_FIGURE) $(PNR_DIR)/9_final_timing.rpt --field hold_wns_ff --min 0 --key route_hold

test-check-figure:
	@for case in missed no_wns; do \
	  if $(CHECK_FIGURE) tests/cases/figure/$$case.rpt --min -43 --key none --pending /dev/null; then \
	    echo "check_figure passed the bad input $$case"; exit 1; fi; done
	@if $(CHECK_FIGURE) tests/cases/figure/drc.rpt --field drc_router --max 0 --key none --pending /dev/null; then \
	  echo "check_figure passed the bad input drc"; exit 1; fi
	$(CHECK_FIGURE) tests/cases/figure/met.rpt --min -43 --key none --pending /dev/null

# the last netlist of the flow against the RTL
equiv-final: $(PNR_DIR)/final.def
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/final.v EQUIV_SCAN=1 EQUIV_DIR=build/equiv_final

# the approved list holds in the netlist and in every saved layout
check-cell-list-saved: $(PNR_DIR)/final.def
	$(MAKE) check-cell-list CELL_LIST_DATABASES="$(SYNTH_NETLIST) $(PNR_DIR)/final.v $$(echo $(PNR_DIR)/*.def)"

# the committed pictures, reduced for the README
picture: $(PNR_DIR)/6_place.png $(PNR_DIR)/final.def
	convert $(PNR_DIR)/6_place.png -resize 1000x -colors 32 runs/placed.png
	convert $(PNR_DIR)/final_cells.png -resize 1000x -colors 32 runs/routed.png

# two layouts equal but for their dates, and the record that differs must be found
.PHONY: test-gds-same
test-gds-same:
	@rm -rf build/gds_same && $(PYTHON) tests/cases/gds_same/make_cases.py build/gds_same
	$(PYTHON) scripts/gds_same.py build/gds_same/reference.gds build/gds_same/redated.gds
	@for case in moved cut; do \
	  if $(PYTHON) scripts/gds_same.py build/gds_same/reference.gds build/gds_same/$$case.gds; then \
	    echo "gds_same passed the bad input $$case"; exit 1; fi; done

test: model-test unit test-cell-list test-check-figure test-floorplan-check test-gds-same test-clock-balance signoff-function test-die-size

ci: test synth pnr-final check-place-timing check-floorplan check-route equiv-final check-cell-list-saved \
  signoff-early scan-sim test-scan-sim four-state test-clock-report handoff handoff-check test-pin-checks test-handoff-checks \
  ci-eco ci-s8-1250

# Release 1.1: its bench, release 1.0's bench on its RTL (the axi run is a listed miss, see the release
# notes), the sign-off command's function groups, and the ECO stage with its scan and cell-list checks.
ci-eco: bench-eco bench-eco-wrong signoff-eco-function eco eco-scan-sim eco-check-cell-list-saved eco-equiv-bad
	$(MAKE) --no-print-directory bench-eco-on-1.0 BENCH_RUNS="$(filter-out axi,$(BENCH_RUNS))"

signoff-eco-function: eco-cases
	signoff run $(SIGNOFF_ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1_function
