#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL, by eqcheck
# Usage: equiv.sh LEVEL NETLIST WORK_DIR, with EQUIV_WORDS, EQUIV_LIBS and EQUIV_CLOCKS set
set -euo pipefail

level=$1
netlist=$2
work=$3

# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# The scan outputs carry the stitched chains in a placed netlist and are
# tied low in the RTL, so they come off both sides.
strip_scan_out() {
  python3 - "$1" "$2" <<'EOF'
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
head_start = text.index('(')
head_end = text.index(')', head_start)
ports = [port.strip() for port in text[head_start + 1:head_end].split(',')]
ports = [port for port in ports if port != 'scan_out']
text = text[:head_start + 1] + ', '.join(ports) + text[head_end:]
text, count = re.subn(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;',
                      lambda match: 'wire %sscan_out;' % (match.group(1) or ''), text, count=1)
if count != 1:
    sys.exit('no scan_out output in ' + source)
text = re.sub(r'(wire\s+(\[[^\]]*\]\s*)?scan_out\s*;)\s*wire\s+(\[[^\]]*\]\s*)?scan_out\s*;', r'\1', text)
open(target, 'w').write(text)
EOF
}
strip_scan_out "$EQUIV_WORDS" "$work/in/golden.v"
strip_scan_out "$netlist" "$work/in/candidate.v"

# Paths are made absolute, because eqcheck runs in the work folder.
quoted() {
  local item list=""
  for item in "$@"; do
    list="$list${list:+, }'$(realpath "$item")'"
  done
  echo "[$list]"
}

# The control rule is off: the scan chains give every flip-flop a reader
# (the next SI pin) that the RTL lacks, and the rule takes that for a
# hazard although scan_en holds it off. Pulses on clocks and clears then
# go unseen here, and crossings are left to the timing constraints.
cat > "$work/job.yaml" <<EOF
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: $level
verilog_design2_top: $level
liberty_files: $(quoted $EQUIV_LIBS)
coarse_cells: words
registers: paired
golden_x: free
control_rule: off
clock: [$(sed "s/\([^ ]*\)/'\1'/g; s/ /, /g" <<< "$EQUIV_CLOCKS")]
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
report_json: report.json
log_file: eqcheck.log
budget_wall_s: 1200
threads: ${THREADS:-8}
EOF

cd "$work"
status=0
"${EQCHECK:-eqcheck}" --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -5 run.log
exit $status
