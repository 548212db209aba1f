#!/bin/sh
# prove.sh REFERENCE_RTL GATED_RTL FOLDER TASK SECONDS [EXPECT]
# EXPECT is PASS for the proof and FAIL for a broken copy; a time-out or an undecided run fails either way.
set -u
reference=$1
gated=$2
folder=$3
task=$4
seconds=$5
expect=${6:-PASS}
here=$(cd "$(dirname "$0")" && pwd)

rm -rf "$folder"
mkdir -p "$folder"
cp "$here/miter.sv" "$here/clock_gate.sv" "$here/fit_engine_gates.sby" "$folder/"
cp "$reference" "$folder/reference.sv"
cp "$gated" "$folder/gated.sv"
cd "$folder" || exit 1

start=$(date +%s)
timeout "$seconds" sby -f fit_engine_gates.sby "$task" > sby.log 2>&1
status=$?
verdict=$(sed -n "s/.*\] DONE (\([A-Z]*\), rc=.*/\1/p" sby.log | tail -1)
echo "fit engine gates, $task, $(basename "$folder"): ${verdict:-no verdict} after $(( $(date +%s) - start )) s (exit $status)"
grep -h "summary:" sby.log | grep -v "Elapsed" | sed 's/^SBY [0-9:]* //' | tail -4

if [ $status -eq 124 ]; then
  echo "time limit of $seconds s reached"
  exit 1
fi
[ "$verdict" = "$expect" ]
