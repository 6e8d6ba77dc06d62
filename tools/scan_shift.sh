#!/usr/bin/env bash
# Scan shift simulation in Poppy of the bench that tests/scan/scan_chains.py wrote
# Usage: scan_shift.sh WORK_DIR SOURCE..., with WORK_DIR holding scan_shift_tb.sv and empty_cells.v
set -euo pipefail

work=$1
shift
tools_dir=$(dirname "$0")
for file in "$work/scan_shift_tb.sv" "$work/empty_cells.v" "$@"; do
  [ -f "$file" ] || { echo "FAIL: no $file"; exit 1; }
done
"$tools_dir/cell_models.sh" "$work/cells"

# Four states and zero delay. Flip-flops start unknown, so a cut chain
# shows X at its scan_out and a reordered one the wrong stream.
status=0
${SIM_CMD:-poppy sim} -nospecify --threads "${THREADS:-4}" -f "$work/cells/cells.f" "$work/empty_cells.v" \
  "$@" "$work/scan_shift_tb.sv" --top scan_shift_tb > "$work/sim.log" 2>&1 || status=$?
grep -v "^SCAN" "$work/sim.log" | tail -25
last=$(tail -1 "$work/sim.log")
if [ $status -ne 0 ] || [ "$last" != "SCAN PASS" ]; then
  echo "FAIL: scan shift simulation (exit $status, last line: $last), see $work/sim.log"
  exit 1
fi
echo "SCAN PASS"
