PYTHON ?= python3

CELL_LIST_DIR ?= build/celllist
CELL_LIST_CASES := tests/cases/cell_list
CELL_LIST_MACROS := fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46
CELL_LIST_KIT_FILES := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*) \
                       $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef)

# saved layouts (DEF) and netlists, set by the stages that write them
CELL_LIST_DATABASES ?=

CELL_LIST_CHECK = $(PYTHON) scripts/check_cell_list.py --list-dir $(CELL_LIST_DIR) \
                  $(addprefix --macro ,$(CELL_LIST_MACROS))

.PHONY: cell-list check-cell-list test-cell-list

cell-list: $(CELL_LIST_DIR)/approved.txt

$(CELL_LIST_DIR)/approved.txt: scripts/cell_list.py $(CELL_LIST_KIT_FILES)
	$(PYTHON) scripts/cell_list.py --out $(CELL_LIST_DIR)

check-cell-list: cell-list
	@test -n "$(strip $(CELL_LIST_DATABASES))" || \
	  { echo "check-cell-list: CELL_LIST_DATABASES names no saved database" >&2; exit 1; }
	$(CELL_LIST_CHECK) $(CELL_LIST_DATABASES)

# every case must end with its expected verdict and message
test-cell-list: cell-list
	@mkdir -p $(CELL_LIST_DIR)/tests
	@passed=0; failed=0; \
	while read -r name verdict message; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  log=$(CELL_LIST_DIR)/tests/$$name.log; \
	  $(CELL_LIST_CHECK) $(CELL_LIST_CASES)/$$name > $$log 2>&1; status=$$?; \
	  if [ "$$verdict" = PASS ]; then want=0; else want=1; fi; \
	  if [ $$status -eq $$want ] && tail -n 2 $$log | grep -qx "  $$verdict" \
	     && grep -qF -- "$$message" $$log; then \
	    echo "ok      $$name $$verdict"; passed=$$((passed + 1)); \
	  else \
	    echo "wrong   $$name exit $$status, wanted $$verdict with '$$message'"; cat $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(CELL_LIST_CASES)/expected.txt; \
	log=$(CELL_LIST_DIR)/tests/no_liberty.log; \
	if $(PYTHON) scripts/cell_list.py --out $(CELL_LIST_DIR)/tests/no_liberty \
	     --lib-dir $(CELL_LIST_CASES) > $$log 2>&1; then \
	  echo "wrong   generator passed without Liberty"; failed=$$((failed + 1)); \
	elif grep -qF "no Liberty file" $$log; then \
	  echo "ok      generator FAIL without Liberty"; passed=$$((passed + 1)); \
	else \
	  echo "wrong   generator failed for another reason"; cat $$log; failed=$$((failed + 1)); \
	fi; \
	echo "cell_list: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
