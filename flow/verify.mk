ifndef SIM_TOOL
include tools/tools.mk
endif

PNR_DIR ?= build/pnr
VERIFY_DIR ?= build/scan_sim
VERIFY_PYTHON ?= python3
VERIFY_THREADS ?= 4
VERIFY_SIM = $(call SIM_COMMAND,$(VERIFY_THREADS))
VERIFY_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_NETLIST ?= $(PNR_DIR)/final.v
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.tsv
SCAN_SEED ?= 1

VERIFY_INPUT = $(VERIFY_DIR)/input
SCAN_SHIFT = $(VERIFY_PYTHON) scripts/scan_shift.py --simulator "$(VERIFY_SIM)" --kit-models $(VERIFY_KIT_MODELS) \
  --seed $(SCAN_SEED)
FOUR_STATE = $(VERIFY_PYTHON) scripts/four_state.py --simulator "$(VERIFY_SIM)"

SCAN_CASES = $(sort $(dir $(wildcard tests/cases/scan/*/edit)))
FOUR_STATE_CASES = $(sort $(dir $(wildcard tests/cases/four_state/*/edit)))

.PHONY: verify-input scan-sim four-state four-state-rtl four-state-netlist test-scan-sim test-four-state

# The layout flow may rewrite its folder during a run, so every check reads its own copy.
verify-input:
	@test -f $(SCAN_NETLIST) || { echo "verify: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "verify: no chain list $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(VERIFY_INPUT)
	cp $(SCAN_NETLIST) $(VERIFY_INPUT)/netlist.v
	cp $(SCAN_CHAINS) $(VERIFY_INPUT)/scan_chains.tsv

scan-sim: verify-input
	$(SCAN_SHIFT) $(VERIFY_INPUT)/netlist.v $(VERIFY_INPUT)/scan_chains.tsv --out $(VERIFY_DIR)/shift

four-state: four-state-rtl four-state-netlist

four-state-rtl:
	$(FOUR_STATE) --design design.json --out $(VERIFY_DIR)/four_state/rtl

four-state-netlist: verify-input
	$(FOUR_STATE) --netlist $(VERIFY_INPUT)/netlist.v --kit-models $(VERIFY_KIT_MODELS) \
	  --out $(VERIFY_DIR)/four_state/netlist

# Each case must fail with every line of its expect_fail in the output, or pass where it has expect_pass.
define verify_verdict
expect=fail; [ -f $$case/expect_pass ] && expect=pass; \
if [ $$got = fail ] && [ $$expect = fail ]; then \
  while IFS= read -r line; do \
    [ -z "$$line" ] || grep -qF -- "$$line" $$dir/out.txt || got="fail without '$$line'"; \
  done < $$case/expect_fail; \
fi; \
if [ "$$got" = $$expect ]; then echo "ok    $$case ($$got): $$(tail -1 $$dir/out.txt)"; passed=$$((passed + 1)); \
else echo "WRONG $$case: expected $$expect, got $$got"; tail -20 $$dir/out.txt; failed=$$((failed + 1)); fi
endef

test-scan-sim: verify-input
	@passed=0; failed=0; \
	[ -n "$(SCAN_CASES)" ] || { echo "no scan cases"; exit 1; }; \
	for case in $(SCAN_CASES); do \
	  dir=$(VERIFY_DIR)/cases/$$(basename $$case); \
	  rm -rf $$dir; \
	  $(VERIFY_PYTHON) tests/cases/scan/make_case.py $$case $(VERIFY_INPUT)/netlist.v $(VERIFY_INPUT)/scan_chains.tsv \
	    --out $$dir || exit 1; \
	  if $(SCAN_SHIFT) $$dir/netlist.v $$dir/scan_chains.tsv --out $$dir/run > $$dir/out.txt 2>&1; \
	  then got=pass; else got=fail; fi; \
	  $(verify_verdict); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

test-four-state:
	@passed=0; failed=0; \
	[ -n "$(FOUR_STATE_CASES)" ] || { echo "no four-state cases"; exit 1; }; \
	for case in $(FOUR_STATE_CASES); do \
	  dir=$(VERIFY_DIR)/four_state_cases/$$(basename $$case); \
	  rm -rf $$dir; mkdir -p $$dir; \
	  copy=$$($(VERIFY_PYTHON) tests/cases/four_state/make_case.py $$case --out $$dir/rtl) || exit 1; \
	  if $(FOUR_STATE) --design design.json $${copy:+--replace $$copy} --out $$dir > $$dir/out.txt 2>&1; \
	  then got=pass; else got=fail; fi; \
	  $(verify_verdict); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Survivor 23 at the default SEED_SLOTS: the release netlist against that of the mutated RTL, both from
# the synthesis script, compared at the pins after all three resets. Only equal passes.
EQUIV_MUTANT_CASE ?= tests/cases/equiv/pending_half
EQUIV_MUTANT_DIR ?= build/equiv_mutant
EQUIV_MUTANT_GOLDEN ?= $(SYNTH_NETLIST)
EQUIV_MUTANT_THREADS ?= 4
EQUIV_MUTANT_WALL_S ?= 3600

.PHONY: equiv-mutant
equiv-mutant:
	@test -f $(EQUIV_MUTANT_GOLDEN) || { echo "equiv-mutant: no netlist $(EQUIV_MUTANT_GOLDEN)"; exit 1; }
	rm -rf $(EQUIV_MUTANT_DIR)
	mkdir -p $(EQUIV_MUTANT_DIR)
	cp $(EQUIV_MUTANT_GOLDEN) $(EQUIV_MUTANT_DIR)/golden.v
	$(PYTHON) scripts/rtl_sources.py $(SYNTH_SOURCES) --out $(EQUIV_MUTANT_DIR)/golden_sources > /dev/null
	$(PYTHON) scripts/mutate_rtl.py $(EQUIV_MUTANT_CASE)/mutation 0 $(EQUIV_MUTANT_DIR)/changed > /dev/null
	sed "s|^|$$(realpath $(EQUIV_MUTANT_DIR)/changed)/|" $(EQUIV_MUTANT_DIR)/golden_sources/files.f \
	  > $(EQUIV_MUTANT_DIR)/changed.f
	$(MAKE) --no-print-directory $(EQUIV_MUTANT_DIR)/synth/$(SYNTH_TOP).v SYNTH_DIR=$(EQUIV_MUTANT_DIR)/synth \
	  SYNTH_SOURCES=$(EQUIV_MUTANT_DIR)/changed.f SYNTH_THREADS=$(EQUIV_MUTANT_THREADS)
	EQUIV_TOP=$(SYNTH_TOP) EQUIV_LIBS="$(SYNTH_LIBS)" EQUIV_CLOCKS="clk_core clk_axi clk_seed" \
	  EQUIV_RESETS="rst_core_n=0 rst_axi_n=0 rst_seed_n=0" EQUIV_CONSTANTS="scan_en=0" \
	  EQUIV_THREADS=$(EQUIV_MUTANT_THREADS) EQUIV_WALL_S=$(EQUIV_MUTANT_WALL_S) \
	  $(EQUIV_NETLISTS) $(EQUIV_MUTANT_DIR)/golden.v $(EQUIV_MUTANT_DIR)/synth/$(SYNTH_TOP).v \
	  $(EQUIV_MUTANT_DIR)/proof > $(EQUIV_MUTANT_DIR)/out.txt 2>&1; \
	status=$$?; cat $(EQUIV_MUTANT_DIR)/out.txt; \
	case $$status in 0) got=equal;; 1) got=different;; *) got="undecided, exit $$status";; esac; \
	echo "$(notdir $(EQUIV_MUTANT_CASE)): $$got"; \
	[ $$status -eq 0 ]
