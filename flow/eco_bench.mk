ECO_BENCH_DIR = $(ECO_DIR)/bench
ECO_RELEASE_BENCH_DIR = $(ECO_DIR)/bench_1.0
ECO_CASES = $(ECO_SOURCE)/tests/cases

.PHONY: eco-cases bench-eco bench-eco-on-1.0 bench-eco-wrong

# release 1.1 cases, written by the patched generator into the source copy
eco-cases: $(ECO_CASES)/.generated

$(ECO_CASES)/.generated: $(ECO_SOURCE)/.applied
	cd $(ECO_SOURCE) && $(BENCH_PYTHON) tests/cases/gen_cases.py > $(abspath $(ECO_DIR))/cases.log \
	  || { cat $(abspath $(ECO_DIR))/cases.log; exit 1; }
	cat $(ECO_DIR)/cases.log
	touch $@

# builds

$(ECO_BENCH_DIR)/verilator/bench: $(ECO_SOURCE)/.applied
	rm -rf $(@D)
	mkdir -p $(@D)
	cd $(ECO_SOURCE) && $(BENCH_VERILATOR) --top-module vertex_selector_tb --Mdir $(abspath $(@D)) -o bench \
	  $(BENCH_RTL) tb/vertex_selector_tb.sv > $(abspath $(@D))/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

# release 1.0's bench from the project's root, its file lists pointed at the patched RTL
$(ECO_RELEASE_BENCH_DIR)/verilator/bench: $(ECO_SOURCE)/.applied $(BENCH_SOURCES)
	rm -rf $(@D)
	mkdir -p $(@D)
	sed 's|^rtl/|$(ECO_SOURCE)/rtl/|' $(ECO_SOURCE)/rtl/filelist.f $(ECO_SOURCE)/rtl/sim_models.f > $(@D)/sources.f
	$(BENCH_VERILATOR) --top-module vertex_selector_tb --Mdir $(@D) -o bench -f $(@D)/sources.f \
	  tb/vertex_selector_tb.sv > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

# the patched bench on release 1.0's RTL, for the check that the new cases see a design without the veto
$(ECO_DIR)/bench_without_veto/verilator/bench: $(ECO_SOURCE)/.applied $(BENCH_SOURCES)
	rm -rf $(@D)
	mkdir -p $(@D)
	sed 's|^rtl/|$(CURDIR)/rtl/|' rtl/filelist.f rtl/sim_models.f > $(abspath $(@D))/sources.f
	cd $(ECO_SOURCE) && $(BENCH_VERILATOR) --top-module vertex_selector_tb --Mdir $(abspath $(@D)) -o bench \
	  -f $(abspath $(@D))/sources.f tb/vertex_selector_tb.sv > $(abspath $(@D))/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

# runs

# The loop is that of the bench target. -o stops its own rule from building the binary again from
# release 1.0's sources.
bench-eco: $(ECO_BENCH_DIR)/verilator/bench $(ECO_CASES)/.generated
	@$(MAKE) --no-print-directory -o $< bench BENCH_DIR=$(ECO_BENCH_DIR) \
	  BENCH_PERIOD='+cases=$(ECO_CASES) $(BENCH_PERIOD)'

# release 1.0's bench and cases, which leave ACCEPT_VETO at 0, on the patched RTL
bench-eco-on-1.0: $(ECO_RELEASE_BENCH_DIR)/verilator/bench
	@$(MAKE) --no-print-directory -o $< bench BENCH_DIR=$(ECO_RELEASE_BENCH_DIR)

# The new checks must reject a wrong expected veto on the patched RTL, and release 1.0's RTL, which has
# no veto, must fail the new cases.
bench-eco-wrong: $(ECO_BENCH_DIR)/verilator/bench $(ECO_DIR)/bench_without_veto/verilator/bench \
  $(ECO_CASES)/.generated
	rm -rf $(ECO_BENCH_DIR)/wrong
	cd $(ECO_SOURCE) && $(BENCH_PYTHON) tests/cases/gen_cases.py --wrong-veto --out $(abspath $(ECO_BENCH_DIR))/wrong \
	  keep_format > /dev/null
	-$(ECO_BENCH_DIR)/verilator/bench +verilator+seed+1 +test=keep_format +cases=$(ECO_BENCH_DIR)/wrong \
	  $(BENCH_PERIOD) > $(ECO_BENCH_DIR)/wrong/keep_format.log 2>&1
	grep 'BENCH FAIL.*decision [0-9]* .*accept expected 0x1 got 0x0' $(ECO_BENCH_DIR)/wrong/keep_format.log
	grep 'BENCH FAIL.*at 0x0040) read 0x[0-9a-f]*, expected' $(ECO_BENCH_DIR)/wrong/keep_format.log
	! grep -q '^BENCH PASS' $(ECO_BENCH_DIR)/wrong/keep_format.log
	-$(ECO_DIR)/bench_without_veto/verilator/bench +verilator+seed+1 +test=keep_format +cases=$(ECO_CASES) \
	  $(BENCH_PERIOD) > $(ECO_DIR)/bench_without_veto/keep_format.log 2>&1
	grep 'BENCH FAIL.*(0x01 at 0x003c) answered 0x2, expected 0x0' $(ECO_DIR)/bench_without_veto/keep_format.log
	grep 'BENCH FAIL.*decision [0-9]* .*accept expected 0x0 got 0x1' $(ECO_DIR)/bench_without_veto/keep_format.log
	! grep -q '^BENCH PASS' $(ECO_DIR)/bench_without_veto/keep_format.log
