#!/usr/bin/env bash
# Virus workload on the final netlists in Poppy, with the activity of the
# power window that the bench prints written as SAIF
# Usage: virus_activity.sh WORK_DIR SAIF SOURCE..., with flow/handoff_window.sv among the sources
set -euo pipefail

work=$1
saif=$2
shift 2
tools_dir=$(dirname "$0")
mkdir -p "$work"
for file in "$@"; do
  [ -f "$file" ] || { echo "FAIL: no $file"; exit 1; }
done
"$tools_dir/cell_models.sh" "$work/cells"

# Two states would hide an unknown that reaches a power pin, so the run
# keeps four, as sign-off's gate-level runs do.
run=(${SIM_CMD:-poppy sim} -nospecify --threads "${THREADS:-4}" --seed 1 -f "$work/cells/cells.f" "$@"
  --top mbist_tb +test=virus_workload +period_ns="${PERIOD_NS:-0.833}")

# Whole run: it must pass, and it prints the window
status=0
"${run[@]}" > "$work/virus_workload.log" 2>&1 || status=$?
last=$(grep -v "^poppy: \|: warning: \|^- " "$work/virus_workload.log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "FAIL: virus workload on the netlists (exit $status, last line: $last), see $work/virus_workload.log"
  exit 1
fi
from=$(sed -n 's/^FIGURE virus_from_ns \([0-9]*\)$/\1/p' "$work/virus_workload.log")
to=$(sed -n 's/^FIGURE virus_to_ns \([0-9]*\)$/\1/p' "$work/virus_workload.log")
if [ -z "$from" ] || [ -z "$to" ]; then
  echo "FAIL: the run printed no virus window, see $work/virus_workload.log"
  exit 1
fi

# The same run again, counted from the window's start (ps) and ended at
# its end. A whole dump of the window as VCD took 960 MB.
status=0
rm -f "$saif"
"${run[@]}" --top handoff_window +window_from_ps=$((from * 1000)) +window_to_ps=$((to * 1000)) \
  --activity "$saif" --activity-scope mbist_tb.dut --activity-from $((from * 1000)) \
  > "$work/window.log" 2>&1 || status=$?
if [ $status -ne 0 ] || [ ! -s "$saif" ] || ! grep -q "^HANDOFF WINDOW $((from * 1000)) to $((to * 1000)) ps" "$work/window.log"; then
  echo "FAIL: activity of the virus window (exit $status), see $work/window.log"
  exit 1
fi
echo "virus window $from to $to ns at ${PERIOD_NS:-0.833} ns, $(du -h "$saif" | cut -f1) in $saif"
