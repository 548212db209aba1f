PYTHON ?= python3
SYNTH_TOP ?= vertex_selector
SYNTH_DIR ?= build/synth
SYNTH_PARAMETERS ?=
SYNTH_SOURCES ?= $(if $(wildcard design.json),design.json,rtl/filelist.f)
SYNTH_SDC ?= constraints/$(SYNTH_TOP)_func.sdc
SYNTH_SDC_DIR ?= /opt/signoff
CELL_LIST_DIR ?= build/celllist

# slow corner, RVT and LVT; SLVT comes in later by a capped swap
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
SYNTH_VTS ?= RVT LVT
SYNTH_MACROS ?= fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VTS),\
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))\
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))
SYNTH_MACRO_LIBS = $(foreach macro,$(SYNTH_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
SYNTH_LIBS = $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)
SYNTH_MACRO_LEFS = $(foreach macro,$(SYNTH_MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)

# Only flops with a scan twin: DFFHQx4 and DFFLQx4 have Q, which no scan flop has, and no scan
# flop has an asynchronous set or reset. Scan flops come in after the floorplan.
SYNTH_DONT_USE ?= DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF*

SYNTH_RTL = $(wildcard rtl/*.sv rtl/*.svh rtl/*.v) $(wildcard design.json rtl/filelist.f) scripts/rtl_sources.py
SYNTH_NETLIST = $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_SDC_FILES = $(wildcard constraints/*.sdc)


.PHONY: synth synth-report equiv test-synth

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/summary.txt

$(SYNTH_NETLIST): $(SYNTH_RTL) $(SYNTH_SDC_FILES) $(SYNTH_SCRIPT) $(CELL_LIST_DIR)/approved.txt
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(PYTHON) scripts/rtl_sources.py $(SYNTH_SOURCES) --out $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(SYNTH_TOP) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILE_LIST=$(SYNTH_DIR)/files.f \
	SYNTH_INCLUDES="$$(cat $(SYNTH_DIR)/includes.txt)" SYNTH_DEFINES="$$(cat $(SYNTH_DIR)/defines.txt)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE_FILES="$(CELL_LIST_DIR)/dont_use.txt" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC="$(SYNTH_SDC)" SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	test -s $@

$(SYNTH_DIR)/summary.txt: $(SYNTH_NETLIST) scripts/synth_report.py
	$(PYTHON) scripts/synth_report.py $< --top $(SYNTH_TOP) \
	  $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach lef,$(SYNTH_MACRO_LEFS),--macro-lef $(lef)) > $@.tmp
	mv $@.tmp $@
	cat $@

synth-report: $(SYNTH_DIR)/summary.txt

# Equivalence runs in the real folder behind the build link, with its inputs one folder below.
# With EQUIV_SCAN=1 the stitched chains drive scan_out, which the RTL ties low, so the port is
# taken off both sides and scan_en is held at 0. EQUIV_GOLDEN_NETLIST compares with a netlist in
# place of the RTL.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= build/equiv
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_SCAN ?= 0
EQUIV_GOLDEN_NETLIST ?=
EQUIV_VTS ?= RVT LVT SLVT
EQUIV_LIBS = $(foreach vt,$(EQUIV_VTS),\
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))\
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) $(SYNTH_MACRO_LIBS)

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(EQUIV_JOB)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in/lib
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	if [ -n "$(EQUIV_GOLDEN_NETLIST)" ]; then \
	  $(PYTHON) scripts/drop_output_port.py $(EQUIV_GOLDEN_NETLIST) $(EQUIV_DIR)/in/reference.v --port scan_out || exit 1; \
	  $(PYTHON) scripts/drop_output_port.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v --port scan_out || exit 1; \
	  cp $(SYNTH_DIR)/reference.v.boxes $(EQUIV_DIR)/in/; : > $(EQUIV_DIR)/in/reference_findings.txt; \
	elif [ "$(EQUIV_SCAN)" = 1 ]; then \
	  $(EQUIV_REFERENCE_WITHOUT_SCAN) > $(EQUIV_DIR)/reference.log 2>&1 || { cat $(EQUIV_DIR)/reference.log; exit 1; }; \
	  $(PYTHON) scripts/drop_output_port.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v --port scan_out || exit 1; \
	else \
	  cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/reference_findings.txt $(EQUIV_DIR)/in/; \
	  cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v; \
	fi
	for lib in $(EQUIV_LIBS); do \
	  case $$lib in *.gz) gunzip -c $$lib > $(EQUIV_DIR)/in/lib/$$(basename $$lib .gz) ;; *) cp $$lib $(EQUIV_DIR)/in/lib/ ;; esac; \
	done
	$(EQUIV_WRITE_JOB) $(EQUIV_DIR) $(SYNTH_TOP) $(EQUIV_WALL_S) $(SYNTH_THREADS) $(EQUIV_SCAN)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -3 equiv.log; echo "equivalence exit $$status"; exit $$status

# Each case of tests/cases/equiv changes the RTL in one place. The changed copy must be proved equal to
# the RTL at the top's ports after a common reset, or shown to differ, as its expect file says.
EQUIV_RTL_DIR ?= build/equiv_rtl
EQUIV_RTL_PARAMETERS ?= SEED_SLOTS=5
EQUIV_RTL_THREADS ?= 4
EQUIV_RTL_WALL_S ?= 3600
EQUIV_RTL_CASES = $(sort $(dir $(wildcard tests/cases/equiv/*/mutation)))

.PHONY: equiv-rtl
equiv-rtl:
	@passed=0; failed=0; \
	[ -n "$(EQUIV_RTL_CASES)" ] || { echo "no equivalence cases"; exit 1; }; \
	for case in $(EQUIV_RTL_CASES); do \
	  name=$$(basename $$case); dir=$(EQUIV_RTL_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  $(PYTHON) scripts/rtl_sources.py $(SYNTH_SOURCES) --out $$dir/golden > /dev/null || exit 1; \
	  $(PYTHON) scripts/mutate_rtl.py $$case/mutation 0 $$dir/changed > /dev/null || exit 1; \
	  sed "s|^|$(CURDIR)/|" $$dir/golden/files.f > $$dir/golden.f; \
	  sed "s|^|$$(realpath $$dir/changed)/|" $$dir/golden/files.f > $$dir/changed.f; \
	  EQUIV_TOP=$(SYNTH_TOP) EQUIV_PARAMETERS="$(EQUIV_RTL_PARAMETERS)" EQUIV_LIBS="$(SYNTH_LIBS)" \
	  EQUIV_CLOCKS="clk_core clk_axi clk_seed" EQUIV_RESETS="rst_core_n=0 rst_axi_n=0 rst_seed_n=0" \
	  EQUIV_CONSTANTS="scan_en=0" EQUIV_THREADS=$(EQUIV_RTL_THREADS) EQUIV_WALL_S=$(EQUIV_RTL_WALL_S) \
	  $(EQUIV_RTL) $$dir/golden.f $$dir/changed.f $$dir/proof > $$dir/out.txt 2>&1; \
	  status=$$?; expect=$$(cat $$case/expect); got=other; \
	  [ $$status -eq 0 ] && got=equal; [ $$status -eq 1 ] && got=different; \
	  if [ $$got = "$$expect" ]; then echo "ok    $$name ($$got): $$(grep -h Verdict $$dir/out.txt | tail -1)"; \
	    passed=$$((passed + 1)); \
	  else echo "WRONG $$name: expected $$expect, exit $$status"; tail -5 $$dir/out.txt; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# each case must fail: a netlist with one output inverted, and an exception that names nothing
SYNTH_CASES = tests/cases/synth
SYNTH_CASES_DIR = $(SYNTH_DIR)-cases
SYNTH_SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

test-synth: $(SYNTH_NETLIST)
	rm -rf $(SYNTH_CASES_DIR)
	mkdir -p $(SYNTH_CASES_DIR)
	sed -E -f $(SYNTH_CASES)/inverted_output.sed $(SYNTH_NETLIST) > $(SYNTH_CASES_DIR)/inverted_output.v
	@if cmp -s $(SYNTH_NETLIST) $(SYNTH_CASES_DIR)/inverted_output.v; then echo "wrong   inverted_output changed nothing"; exit 1; fi
	@$(SYNTH_SUBMAKE) equiv EQUIV_NETLIST=$(SYNTH_CASES_DIR)/inverted_output.v EQUIV_DIR=$(SYNTH_CASES_DIR)/equiv \
	  > $(SYNTH_CASES_DIR)/inverted_output.log 2>&1; \
	if grep -qx 'equivalence exit 1' $(SYNTH_CASES_DIR)/inverted_output.log; then echo "ok      inverted_output is not equivalent"; \
	else echo "wrong   inverted_output"; tail -5 $(SYNTH_CASES_DIR)/inverted_output.log; exit 1; fi
	@$(SYNTH_SUBMAKE) $(SYNTH_CASES_DIR)/unmatched/$(SYNTH_TOP).v SYNTH_DIR=$(SYNTH_CASES_DIR)/unmatched \
	  SYNTH_SDC="$(SYNTH_SDC) $(SYNTH_CASES)/unmatched_exception.sdc" > $(SYNTH_CASES_DIR)/unmatched.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(SYNTH_UNMATCHED_MESSAGE).*unmatched_exception.sdc' $(SYNTH_CASES_DIR)/unmatched/synth.log; then \
	  echo "ok      unmatched_exception stops synthesis"; \
	else echo "wrong   unmatched_exception, exit $$status"; tail -5 $(SYNTH_CASES_DIR)/unmatched.log; exit 1; fi
