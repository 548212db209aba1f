HANDOFF_DIR ?= build/handoff
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)_checks
HANDOFF_PYTHON ?= python3
HANDOFF_RUN ?= commit $(shell git rev-parse --short HEAD)
HANDOFF_MODES = func shift
HANDOFF_CORNERS = ss ff
HANDOFF_SDC_FILES = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/constraints/$(HANDOFF_CELL_NAME)_$(mode).sdc)
HANDOFF_NETLIST = $(HANDOFF_DIR)/$(HANDOFF_CELL_NAME).v
HANDOFF_SPEF = $(HANDOFF_DIR)/$(HANDOFF_CELL_NAME).spef
HANDOFF_CASES = tests/cases/handoff
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: handoff-sdc check-handoff-sdc check-timing-views check-handoff-netlist test-handoff-checks

# standalone constraints, each written from the routed block with the flow's own slack beside it
handoff: handoff-sdc

handoff-sdc: $(HANDOFF_SDC_FILES)
	@for file in $(HANDOFF_DIR)/constraints/*; do \
	  case " $(HANDOFF_SDC_FILES) " in *" $$file "*) ;; *) echo "handoff-sdc: removing $$file"; rm -f $$file ;; esac; \
	done

$(HANDOFF_DIR)/constraints/$(HANDOFF_CELL_NAME)_%.sdc $(HANDOFF_CHECK_DIR)/reference_%.txt: $(PNR_DIR)/final.v $(PNR_DIR)/final.spef \
    flow/handoff_sdc.tcl flow/handoff_ports.tcl flow/report.tcl $(PNR_CONSTRAINTS)
	@mkdir -p $(HANDOFF_DIR)/constraints $(HANDOFF_CHECK_DIR)
	@test -f $(PNR_DIR)/9_final.odb || { echo "handoff-sdc: no routed database $(PNR_DIR)/9_final.odb"; exit 1; }
	@start=$$(date +%s); \
	env $(PNR_ENV) HANDOFF_MODE=$* HANDOFF_SOURCE_SDC=constraints/vertex_selector_$*.sdc \
	  HANDOFF_SDC=$(HANDOFF_DIR)/constraints/$(HANDOFF_CELL_NAME)_$*.sdc HANDOFF_REFERENCE=$(HANDOFF_CHECK_DIR)/reference_$*.txt \
	  HANDOFF_RUN="$(HANDOFF_RUN)" $(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF_CHECK_DIR)/sdc_$*.log 2>&1 || \
	  { tail -20 $(HANDOFF_CHECK_DIR)/sdc_$*.log; echo "handoff-sdc: $* failed"; exit 1; }; \
	echo "$$(tail -1 $(HANDOFF_CHECK_DIR)/sdc_$*.log) in $$(( $$(date +%s) - start )) s"

# One timing session for each mode and corner on the delivered netlist and parasitics: the slack
# from the delivered constraints, and every line they cause.
HANDOFF_SDC_CHECK_DIR ?= $(HANDOFF_DIR)/constraints
HANDOFF_SDC_CHECK_MODES ?= $(HANDOFF_MODES)
HANDOFF_SESSION_DIR ?= $(HANDOFF_CHECK_DIR)

handoff_session = env $(PNR_ENV) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(1) HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_CELL_NAME=$(HANDOFF_CELL_NAME) $(PNR_RUN) flow/handoff_sdc_timing.tcl > $(3) 2>&1 || \
  { tail -5 $(3); echo "timing session $(3) failed"; }

HANDOFF_SESSIONS = $(foreach mode,$(HANDOFF_SDC_CHECK_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

check-handoff-sdc: $(foreach mode,$(HANDOFF_SDC_CHECK_MODES),$(HANDOFF_SDC_CHECK_DIR)/$(HANDOFF_CELL_NAME)_$(mode).sdc \
    $(HANDOFF_CHECK_DIR)/reference_$(mode).txt)
	@mkdir -p $(HANDOFF_SESSION_DIR)
	@for session in $(HANDOFF_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  $(call handoff_session,$(HANDOFF_SDC_CHECK_DIR)/$(HANDOFF_CELL_NAME)_$$mode.sdc,$$corner,$(HANDOFF_SESSION_DIR)/flat_$$session.log); \
	done
	$(HANDOFF_PYTHON) scripts/check_handoff_sdc.py --flow-report $(PNR_DIR)/9_final_timing.rpt \
	  $(foreach mode,$(HANDOFF_MODES),--reference $(mode)=$(HANDOFF_CHECK_DIR)/reference_$(mode).txt) \
	  $(foreach session,$(HANDOFF_SESSIONS),--session $(firstword $(subst _, ,$(session)))=$(HANDOFF_SESSION_DIR)/flat_$(session).log)

# Each corner's view is timed at a top that holds one instance of it, against flat timing of the
# delivered netlist, parasitics and constraints in func.
HANDOFF_VIEW_ss ?= $(HANDOFF_DIR)/$(HANDOFF_CELL_NAME)_SS.lib
HANDOFF_VIEW_ff ?= $(HANDOFF_DIR)/$(HANDOFF_CELL_NAME)_FF.lib

check-timing-views: $(HANDOFF_DIR)/constraints/$(HANDOFF_CELL_NAME)_func.sdc $(HANDOFF_VIEW_ss) $(HANDOFF_VIEW_ff)
	@mkdir -p $(HANDOFF_SESSION_DIR)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,$(HANDOFF_DIR)/constraints/$(HANDOFF_CELL_NAME)_func.sdc,$$corner,$(HANDOFF_SESSION_DIR)/flat_func_$$corner.log); \
	  case $$corner in ss) view=$(HANDOFF_VIEW_ss) ;; ff) view=$(HANDOFF_VIEW_ff) ;; esac; \
	  env $(PNR_ENV) HANDOFF_CORNER=$$corner HANDOFF_VIEW=$$view HANDOFF_LEF=$(HANDOFF_DIR)/$(HANDOFF_CELL_NAME).lef \
	    HANDOFF_SDC=$(HANDOFF_DIR)/constraints/$(HANDOFF_CELL_NAME)_func.sdc HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	    HANDOFF_WORK=$(HANDOFF_SESSION_DIR) HANDOFF_CELL_NAME=$(HANDOFF_CELL_NAME) $(PNR_RUN) flow/handoff_view_timing.tcl \
	    > $(HANDOFF_SESSION_DIR)/view_$$corner.log 2>&1 || tail -5 $(HANDOFF_SESSION_DIR)/view_$$corner.log; \
	done
	$(HANDOFF_PYTHON) scripts/check_timing_views.py --netlist $(HANDOFF_NETLIST) --design $(HANDOFF_CELL_NAME) \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner):$(HANDOFF_VIEW_$(corner)):$(HANDOFF_SESSION_DIR)/view_$(corner).log:$(HANDOFF_SESSION_DIR)/flat_func_$(corner).log)

# the delivered netlist is the routed one that equivalence and LVS read, and names approved cells only
HANDOFF_ROUTED_NETLIST ?= $(PNR_DIR)/final.v
HANDOFF_LAYOUT ?= $(PNR_DIR)/final.def
HANDOFF_CELL_LIST ?= $(HANDOFF_DIR)/cell_list

check-handoff-netlist:
	$(HANDOFF_PYTHON) scripts/check_handoff_netlist.py $(HANDOFF_NETLIST) --routed $(HANDOFF_ROUTED_NETLIST) \
	  --layout $(HANDOFF_LAYOUT) --physical $(HANDOFF_CELL_LIST)/physical.txt --cell $(HANDOFF_CELL_NAME)
	$(HANDOFF_PYTHON) scripts/check_cell_list.py --list-dir $(HANDOFF_CELL_LIST) \
	  $(addprefix --macro ,$(CELL_LIST_MACROS)) $(HANDOFF_NETLIST)

# Every view of the set names its one cell, with one outline and the same pins. The netlist's area is
# taken from the flow's timing views at SS, against the area of the delivered ones.
HANDOFF_KIT_LIBERTY = $(EQUIV_LIBS)
handoff_identity = $(PINS_GDS_PYTHON) scripts/check_handoff_identity.py $(1) --cell $(2) --modes $(HANDOFF_MODES) \
  --technology $(PINS_TECHNOLOGY) --cell-liberty $(HANDOFF_KIT_LIBERTY)

.PHONY: check-handoff-identity
check-handoff-identity:
	$(call handoff_identity,$(HANDOFF_DIR),$(HANDOFF_CELL_NAME))

# Each check must fail on its bad input, with the message that its case expects.
handoff_expect_fail = if $(1) > $(2) 2>&1; then echo "WRONG $(3): the check passed"; failed=$$((failed + 1)); \
  elif grep -qF -f $(HANDOFF_CASES)/$(3)/expect_fail $(2); then echo "ok    $(3): $$(grep -F -f $(HANDOFF_CASES)/$(3)/expect_fail $(2) | head -1)"; \
  else echo "WRONG $(3): failed for another reason"; tail -5 $(2); failed=$$((failed + 1)); fi

test-handoff-checks: $(HANDOFF_CHECK_DIR)/reference_func.txt
	@mkdir -p $(HANDOFF_CHECK_DIR)/cases
	@failed=0; \
	for case in sdc_renamed_port sdc_edited_delay; do \
	  $(call handoff_expect_fail,$(HANDOFF_MAKE) check-handoff-sdc HANDOFF_SDC_CHECK_DIR=$(HANDOFF_CASES)/$$case \
	    HANDOFF_SDC_CHECK_MODES=func HANDOFF_SESSION_DIR=$(HANDOFF_CHECK_DIR)/cases/$$case,$(HANDOFF_CHECK_DIR)/cases/$$case.log,$$case); \
	done; \
	$(call handoff_expect_fail,$(HANDOFF_MAKE) check-timing-views \
	  HANDOFF_VIEW_ss=$(HANDOFF_CASES)/view_truncated/vertex_selector_SS.lib \
	  HANDOFF_SESSION_DIR=$(HANDOFF_CHECK_DIR)/cases/view_truncated,$(HANDOFF_CHECK_DIR)/cases/view_truncated.log,view_truncated); \
	$(call handoff_expect_fail,$(HANDOFF_MAKE) check-timing-views HANDOFF_VIEW_ss=$(HANDOFF_VIEW_ff) \
	  HANDOFF_SESSION_DIR=$(HANDOFF_CHECK_DIR)/cases/view_wrong_corner,$(HANDOFF_CHECK_DIR)/cases/view_wrong_corner.log,view_wrong_corner); \
	$(call handoff_expect_fail,$(HANDOFF_MAKE) check-handoff-netlist \
	  HANDOFF_NETLIST=$(HANDOFF_CASES)/netlist_stale/delivered.v HANDOFF_ROUTED_NETLIST=$(HANDOFF_CASES)/netlist_stale/routed.v \
	  HANDOFF_LAYOUT=$(HANDOFF_CASES)/netlist_stale/layout.def HANDOFF_CELL_LIST=$(HANDOFF_CASES)/netlist_stale, \
	  $(HANDOFF_CHECK_DIR)/cases/netlist_stale.log,netlist_stale); \
	echo "handoff checks: $$failed wrong"; \
	[ $$failed -eq 0 ]
