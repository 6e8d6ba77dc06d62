#!/bin/bash
# Lays out a released tag beside a lock folder of its day:
#   DIR/shared/lock/{signoff/*.limits.toml, tb/...} from the tag, and DIR/TAG a clone at the tag.
set -euo pipefail
tag=$1; dir=$2; repo=${3:-$(git rev-parse --show-toplevel)}
mkdir -p "$dir/shared/lock"
git -C "$repo" archive "$tag" signoff/mbist_tile.limits.toml signoff/mbist_top.limits.toml \
  tb/mbist_tb.sv tb/mbist_ref_pkg.sv tb/sram_fault_pkg.sv tb/cells | tar -x -C "$dir/shared/lock"
git clone -q "$repo" "$dir/$tag"
git -C "$dir/$tag" checkout -q "$tag"
