#!/usr/bin/env bash
# Equivalence of the top's RTL in a source tree with the RTL of a base commit, register for register
# Usage: rtl_equiv.sh BASE_COMMIT SOURCE_TREE WORK_DIR, from the repository root, with the SYNTH_*
# settings of the top (as flow.mk gives them, without SYNTH_OUT) and EQUIV_LIBS and EQUIV_CLOCKS set
set -euo pipefail

base=$1
tree=$(realpath "$2")
work=$3

mkdir -p "$work"
work=$(realpath "$work")
repo=$(pwd)
rm -rf "$work/base_tree" "$work/base" "$work/candidate" "$work/forward" "$work/backward"
mkdir -p "$work/base_tree"
git archive "$base" rtl flow/mbist_top/files.f | tar -x -C "$work/base_tree"

absolute() {
  local item list=""
  for item in "$@"; do
    list="$list${list:+ }$(realpath "$item")"
  done
  echo "$list"
}
sdc=$(realpath "$SYNTH_SDC")
macro_libs=$(absolute $SYNTH_MACRO_LIBS)

# Both sides are synthesized with the same settings. The file lists name their sources from
# the root of their own tree.
synthesize() {
  local source=$1 out=$2
  mkdir -p "$out"
  (cd "$source" && SYNTH_OUT="$out" SYNTH_SDC="$sdc" SYNTH_MACRO_LIBS="$macro_libs" \
    "${GATESYN:-gatesyn}" "$repo/tools/synth.tcl" > "$out/synth.log" 2>&1) \
    || { echo "synthesis of $source failed, see $out/synth.log"; exit 5; }
}
synthesize "$work/base_tree" "$work/base"
synthesize "$tree" "$work/candidate"

# Each side's word-level RTL is compared with the other side's netlist, which sign-off's equiv
# check proves equal to its own RTL. No input is held, and scan_out stays on both sides, tied low.
compare() {
  local golden=$1 candidate=$2 job=$3
  mkdir -p "$job/in"
  cp "$golden" "$job/in/golden.v"
  cp "$candidate" "$job/in/candidate.v"
  local libs=""
  for lib in $EQUIV_LIBS; do
    libs="$libs${libs:+, }'$(realpath "$lib")'"
  done
  cat > "$job/job.yaml" <<EOF
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: mbist_top
verilog_design2_top: mbist_top
liberty_files: [$libs]
coarse_cells: words
registers: paired
golden_x: free
control_rule: off
clock: [$(sed "s/\([^ ]*\)/'\1'/g; s/ /, /g" <<< "$EQUIV_CLOCKS")]
report_json: report.json
log_file: eqcheck.log
budget_wall_s: 1200
threads: ${THREADS:-8}
EOF
  local status=0
  (cd "$job" && "${EQCHECK:-eqcheck}" --config job.yaml > run.log 2>&1) || status=$?
  echo "$(basename "$job"): $(grep -h "Verdict" "$job/run.log" || tail -1 "$job/run.log")"
  return $status
}

status=0
compare "$work/base/words.v" "$work/candidate/synth.v" "$work/forward" || status=$?
if [ $status -eq 0 ]; then
  compare "$work/candidate/words.v" "$work/base/synth.v" "$work/backward" || status=$?
fi
exit $status
