#!/usr/bin/env bash
# Kit cell models for Poppy, in every threshold voltage that the netlists use
# Usage: cell_models.sh OUT_DIR, which then holds the models and cells.f
set -euo pipefail

out=$1
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# The kit models RVT only. LVT and SLVT cells have the same functions, so
# renamed copies stand in for them. The shared UDPs are guarded by the
# kit's own defines and come in once.
shopt -s nullglob
models=("$kit_models"/asap7sc7p5t_*_RVT_*.v)
if [ ${#models[@]} -ne 5 ]; then
  echo "FAIL: expected 5 cell model files in $kit_models, found ${#models[@]}"
  exit 1
fi
: > "$out/cells.f"
for model in "${models[@]}"; do
  for vt in L R SL; do
    copy="$out/$(basename "$model" .v)_$vt.v"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$copy"
    echo "$copy" >> "$out/cells.f"
  done
done
