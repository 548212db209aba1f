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
# each mode's constraints as the layout read them; a speed grade names its own functional file
HANDOFF_SOURCE_SDC_func ?= constraints/vertex_selector_func.sdc
HANDOFF_SOURCE_SDC_shift ?= constraints/vertex_selector_shift.sdc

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
	env $(PNR_ENV) HANDOFF_MODE=$* HANDOFF_SOURCE_SDC=$(HANDOFF_SOURCE_SDC_$*) \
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

# Release 1.3 is a drop-in for release 1.2 under the same cell name and outline, so its set carries a
# manifest of its release, commit and view checksums. Releases 1.0 to 1.2 are made without one.
HANDOFF_RELEASE ?=
HANDOFF_MANIFEST = $(HANDOFF_PYTHON) scripts/handoff_manifest.py
HANDOFF_OTHER_MANIFEST ?=
handoff_other_manifest = $(addprefix --other-manifest ,$(HANDOFF_OTHER_MANIFEST))

.PHONY: check-handoff-manifest test-handoff-manifest
check-handoff-manifest:
	@test -n "$(HANDOFF_RELEASE)" || { echo "check-handoff-manifest: give HANDOFF_RELEASE, the release of $(HANDOFF_DIR)"; exit 1; }
	$(HANDOFF_MANIFEST) check $(HANDOFF_DIR) --release $(HANDOFF_RELEASE) --cell $(HANDOFF_CELL_NAME) $(handoff_other_manifest)

# Cases of the manifest check, from a set with a manifest and release 1.2's set. The case folders link
# to the files of the two sets, so a view is copied before it is edited.
MANIFEST_NEW_SET ?= $(HANDOFF_DIR)
MANIFEST_OLD_SET ?=
MANIFEST_OLD_RELEASE ?= 1.2

# release 1.2's set was made from this commit and carries no manifest of its own
MANIFEST_OLD_COMMIT ?= 8aabd53
MANIFEST_WORK ?= $(HANDOFF_CHECK_DIR)/manifest_cases
MANIFEST_CASES = unchanged old_netlist gds_byte no_manifest extra_file

manifest_new_view = $(MANIFEST_WORK)/$(1)/$(HANDOFF_CELL_NAME)$(2)

# a case passes alone, or fails with one problem that names its reason
manifest_expect = $(HANDOFF_MANIFEST) check $(MANIFEST_WORK)/$(1) --release $(HANDOFF_RELEASE) --cell $(HANDOFF_CELL_NAME) \
    --other-manifest $(MANIFEST_WORK)/old/manifest.tsv > $(MANIFEST_WORK)/$(1).out 2>&1 && got=pass || got=fail; \
  problems=$$(grep -c '^FAIL' $(MANIFEST_WORK)/$(1).out); \
  if [ $$got = $(2) ] && grep -qF -- "$(3)" $(MANIFEST_WORK)/$(1).out && { [ $$got = pass ] || [ $$problems = 1 ]; }; then \
    echo "ok    $(1) ($$got): $$(grep -F -- "$(3)" $(MANIFEST_WORK)/$(1).out | head -1)"; \
  else echo "WRONG $(1): expected $(2) with \"$(3)\", got $$got with $$problems problem(s)"; \
    tail -5 $(MANIFEST_WORK)/$(1).out; failed=$$((failed + 1)); fi

test-handoff-manifest:
	@test -n "$(HANDOFF_RELEASE)" || { echo "test-handoff-manifest: give HANDOFF_RELEASE, the release of $(MANIFEST_NEW_SET)"; exit 1; }
	@test -f $(MANIFEST_NEW_SET)/manifest.tsv || { echo "test-handoff-manifest: no set with a manifest at $(MANIFEST_NEW_SET)"; exit 1; }
	@test -f "$(MANIFEST_OLD_SET)/$(HANDOFF_CELL_NAME).v" || \
	  { echo "test-handoff-manifest: no release $(MANIFEST_OLD_RELEASE) set at MANIFEST_OLD_SET=$(MANIFEST_OLD_SET)"; exit 1; }
	@rm -rf $(MANIFEST_WORK) && mkdir -p $(MANIFEST_WORK)
	@cp -rs $(abspath $(MANIFEST_OLD_SET)) $(MANIFEST_WORK)/old && rm -f $(MANIFEST_WORK)/old/manifest.tsv
	@for case in $(MANIFEST_CASES); do cp -rs $(abspath $(MANIFEST_NEW_SET)) $(MANIFEST_WORK)/$$case; done
	@$(HANDOFF_MANIFEST) write $(MANIFEST_WORK)/old --release $(MANIFEST_OLD_RELEASE) --cell $(HANDOFF_CELL_NAME) \
	  --commit $(MANIFEST_OLD_COMMIT) > $(MANIFEST_WORK)/old.out || { cat $(MANIFEST_WORK)/old.out; exit 1; }

	@rm $(call manifest_new_view,old_netlist,.v)
	@ln -s $(abspath $(MANIFEST_OLD_SET)/$(HANDOFF_CELL_NAME).v) $(call manifest_new_view,old_netlist,.v)

# one byte in the middle of the layout, raised by one
	@gds=$(call manifest_new_view,gds_byte,.gds) && rm $$gds && cp $(MANIFEST_NEW_SET)/$(HANDOFF_CELL_NAME).gds $$gds && \
	offset=$$(( $$(stat -c %s $$gds) / 2 )) && byte=$$(od -An -tu1 -j $$offset -N1 $$gds | tr -d ' ') && \
	printf "$$(printf '\\%03o' $$(( (byte + 1) % 256 )))" | dd of=$$gds bs=1 seek=$$offset conv=notrunc status=none

	@rm $(MANIFEST_WORK)/no_manifest/manifest.tsv
	@cp $(MANIFEST_OLD_SET)/constraints/$(HANDOFF_CELL_NAME)_func.sdc \
	  $(MANIFEST_WORK)/extra_file/constraints/$(HANDOFF_CELL_NAME)_func.sdc.orig

	@failed=0; \
	$(call manifest_expect,unchanged,pass,PASS); \
	$(call manifest_expect,old_netlist,fail,$(HANDOFF_CELL_NAME).v differs from the manifest and is release $(MANIFEST_OLD_RELEASE)'s); \
	$(call manifest_expect,gds_byte,fail,$(HANDOFF_CELL_NAME).gds differs from the manifest); \
	$(call manifest_expect,no_manifest,fail,no manifest); \
	$(call manifest_expect,extra_file,fail,constraints/$(HANDOFF_CELL_NAME)_func.sdc.orig is in the set but not in the manifest); \
	echo "manifest cases: $$failed wrong"; \
	[ $$failed -eq 0 ]
