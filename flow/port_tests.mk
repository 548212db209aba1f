# Release 1.5's benches at the block's pins: a reset at a decision, shift mode's clocks and the latency
# field after long waits. On release 1.4's RTL, which has all three defects, each must fail with the
# failure it is written for.
PORT_TESTS_DIR = build/port_tests
PORT_TESTS = $(PYTHON) tests/unit/run_ports.py --threads 3

.PHONY: port-tests-s8-1250 port-tests-s8-1250-unmended port-tests-s8-1250-bad

port-tests-s8-1250: $(S8_1250_SOURCE)/.applied
	$(PORT_TESTS) --rtl $(S8_1250_SOURCE)/rtl --build $(PORT_TESTS_DIR)/release_1.5

port-tests-s8-1250-unmended: $(S8_CG_SOURCE)/.applied
	$(PORT_TESTS) --expect-fail --rtl $(S8_CG_SOURCE)/rtl --build $(PORT_TESTS_DIR)/release_1.4

# a macro clock gate held open in func mode must still stop the shift bench's run
port-tests-s8-1250-bad: $(S8_1250_SOURCE)/.applied
	$(PORT_TESTS) --stuck-gate --rtl $(S8_1250_SOURCE)/rtl --build $(PORT_TESTS_DIR)/stuck_gate
