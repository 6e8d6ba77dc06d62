#!/usr/bin/env bash
# Four-state simulation in Poppy of tests/xcheck/xcheck_tb.sv on the RTL
# Usage: xcheck.sh WORK_DIR SOURCE...
set -euo pipefail

work=$1
shift
tools_dir=$(dirname "$0")
mkdir -p "$work"
for file in "$@"; do
  [ -f "$file" ] || { echo "FAIL: no $file"; exit 1; }
done
"$tools_dir/cell_models.sh" "$work/cells"

# Registers and SRAMs start unknown. The clock gate is the kit's own cell.
status=0
${SIM_CMD:-poppy sim} -nospecify --threads "${THREADS:-4}" -f "$work/cells/cells.f" "$@" \
  --top xcheck_tb > "$work/sim.log" 2>&1 || status=$?
grep -v "^XCHECK" "$work/sim.log" | tail -25
last=$(tail -1 "$work/sim.log")
if [ $status -ne 0 ] || [ "$last" != "XCHECK PASS" ]; then
  echo "FAIL: four-state simulation (exit $status, last line: $last), see $work/sim.log"
  exit 1
fi
echo "XCHECK PASS"
