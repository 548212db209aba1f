#!/usr/bin/env bash
# two versions of the RTL, equal at the top's ports after a common reset: GOLDEN_LIST CANDIDATE_LIST FOLDER
# settings from the environment: EQUIV_TOP EQUIV_PARAMETERS EQUIV_LIBS EQUIV_CLOCKS EQUIV_RESETS
# EQUIV_CONSTANTS EQUIV_THREADS EQUIV_WALL_S
set -euo pipefail
golden_list=$(realpath "$1")
candidate_list=$(realpath "$2")
source "$(dirname "$(realpath "$0")")/equiv_setup.sh"
equiv_folder "$3"

libraries=(); for library in in/lib/*; do libraries+=(--lib "$library"); done
parameters=(); for setting in $EQUIV_PARAMETERS; do parameters+=(-G "$setting"); done

# word-level references of both versions
gatesyn ref --top "$EQUIV_TOP" "${libraries[@]}" "${parameters[@]}" -f "$golden_list" \
  --findings in/golden_findings.txt -o in/golden.v > golden_ref.log 2>&1 || { tail -5 golden_ref.log; exit 4; }
gatesyn ref --top "$EQUIV_TOP" "${libraries[@]}" "${parameters[@]}" -f "$candidate_list" \
  --findings in/candidate_findings.txt -o in/candidate_ref.v > candidate_ref.log 2>&1 \
  || { tail -5 candidate_ref.log; exit 4; }

# The candidate is compared as a netlist, so it is synthesised, with its registers under their own
# names, and first proved against its own RTL.
gatesyn --top "$EQUIV_TOP" "${libraries[@]}" "${parameters[@]}" --registers keep --same-polarity --provable \
  --goal area --effort 1 --threads "$EQUIV_THREADS" --stages in/stages -o in/candidate.v -f "$candidate_list" \
  > candidate_synth.log 2>&1 || { tail -5 candidate_synth.log; exit 4; }

write_job() {
  local reference=$1 findings=$2
  local unknown=free
  if grep -qE '^(x|undriven|full_case|parallel_case) ' "$findings"; then unknown=dont_care; fi
  cat <<EOF
input_paths:
  - ['$reference', '$reference.boxes']
  - ['in/candidate.v', '$reference.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$liberty]
golden_x: $unknown
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {$constants}
hints: ['in/stages']
budget_wall_s: $EQUIV_WALL_S
threads: $EQUIV_THREADS
EOF
}

# the netlist against its own RTL, as after synthesis
{
  write_job in/candidate_ref.v in/candidate_findings.txt
  echo "mode: replace"
  echo "report_json: synthesis.json"
  echo "log_file: synthesis_full.log"
} > synthesis.yaml
status=0
eqcheck --config synthesis.yaml > synthesis.log 2>&1 || status=$?
grep -h 'Verdict' synthesis.log | tail -1 || true
if [ $status -ne 0 ]; then
  echo "candidate netlist against its RTL: exit $status"
  echo "equivalence exit 4"
  exit 4
fi

# The netlist against the golden RTL after the reset. In mode replace the golden's registers without a
# reset may start as the netlist's do, which mode reset does not allow.
{
  write_job in/golden.v in/golden_findings.txt
  echo "mode: replace"
  echo "reset: {$resets}"
  echo "reset_cycles: 8"
  echo "trace_vcd: difference.vcd"
  echo "report_json: report.json"
  echo "log_file: full.log"
} > rtl.yaml
status=0
eqcheck --config rtl.yaml > rtl.log 2>&1 || status=$?
grep -h 'Verdict' rtl.log | tail -1 || true
echo "equivalence exit $status"
exit $status
