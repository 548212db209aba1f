#!/usr/bin/env bash
# two synthesized netlists, equal at the top's ports after a common reset: GOLDEN.v CANDIDATE.v FOLDER
# settings from the environment: EQUIV_TOP EQUIV_LIBS EQUIV_CLOCKS EQUIV_RESETS EQUIV_CONSTANTS
# EQUIV_THREADS EQUIV_WALL_S
set -euo pipefail
golden=$(realpath "$1")
candidate=$(realpath "$2")
source "$(dirname "$(realpath "$0")")/equiv_setup.sh"
equiv_folder "$3"
cp "$golden" in/golden.v
cp "$candidate" in/candidate.v

# Both sides are netlists of the same script, so their registers carry the same names, and mode reset
# lets each power up freely and compares them only after the reset.
cat > job.yaml <<EOF
input_paths:
  - 'in/golden.v'
  - 'in/candidate.v'
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$liberty]
mode: reset
clock: [$clocks]
control_rule: off
reset: {$resets}
reset_cycles: 8
constants: {$constants}
budget_wall_s: $EQUIV_WALL_S
threads: $EQUIV_THREADS
trace_vcd: difference.vcd
report_json: report.json
log_file: full.log
EOF

# The search for a relation between the registers otherwise stops at a share of the budget of its own,
# which ended the first proof of survivor 23 at 714 s of 5400. It may take all but the last 300 s.
export EQCHECK_SEARCH_S=$((EQUIV_WALL_S > 600 ? EQUIV_WALL_S - 300 : EQUIV_WALL_S / 2))

status=0
timeout --signal=TERM $((EQUIV_WALL_S + 600)) eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
grep -h 'Verdict' equiv.log | tail -1 || true
echo "equivalence exit $status"
exit $status
