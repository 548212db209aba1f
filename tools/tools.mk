# synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 8
# An SDC file reads only below its own folder and SYNTH_SDC_DIR; SYNTH_SDC_HOME, where set, opens one more
# (the folder of the shared constraint files, for a top file in a folder of its own).
SYNTH_SDC_HOME ?=
SYNTH_RUN = $(if $(SYNTH_SDC_HOME),env DESIGN_HOME=$(SYNTH_SDC_HOME) )$(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)
SYNTH_VERSION = $(SYNTH_TOOL) --version
SYNTH_UNMATCHED_MESSAGE := SDC-002

# place and route
PNR_TOOL := laypnr
PNR_RUN = $(PNR_TOOL) -exit
PNR_VERSION = $(PNR_TOOL) --version
PNR_HOOKS := tools/pnr_hooks.tcl

# simulation; $(call SIM_COMMAND,THREADS) is followed by the sources, the top and plusargs
SIM_TOOL := poppy
SIM_RUN = $(SIM_TOOL) sim
SIM_COMMAND = $(SIM_RUN) --timescale 1ns/1ps --threads $(1)
SIM_UNIT := tools/simulate.sh
SIM_VERSION = $(SIM_TOOL) --version

# equivalence
EQUIV_TOOL := eqcheck
EQUIV_JOB := tools/eqcheck/job.yaml
EQUIV_WALL_S := 3600
EQUIV_RUN = $(EQUIV_TOOL) --config
EQUIV_WRITE_JOB := tools/eqcheck/job.sh
EQUIV_VERSION = $(EQUIV_TOOL) --version

# two versions of the RTL from a common reset, the candidate synthesised and proved against its own RTL first
EQUIV_RTL := tools/equiv_rtl.sh

# two synthesized netlists from a common reset
EQUIV_NETLISTS := tools/equiv_netlists.sh

# reference without the scan outputs, for netlists with stitched chains
EQUIV_REFERENCE_WITHOUT_SCAN = $(SYNTH_TOOL) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) \
  $(addprefix -G ,$(SYNTH_PARAMETERS)) --remove-port scan_out -f $(SYNTH_DIR)/sources.f \
  --findings $(EQUIV_DIR)/in/reference_findings.txt -o $(EQUIV_DIR)/in/reference.v

# every tool the flow calls must be installed
TOOLS_NEEDED := $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) signoff openroad verilator yosys
.PHONY: tools-check
tools-check:
	@for tool in $(TOOLS_NEEDED); do command -v $$tool >/dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; done
	@$(SYNTH_VERSION); $(PNR_VERSION); $(SIM_VERSION); $(EQUIV_VERSION)
