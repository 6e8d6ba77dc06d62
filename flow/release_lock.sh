#!/bin/bash
# A released tag in a clone of its own, and the lock folder of its day
# Usage: release_lock.sh TAG CLONE LOCK, from the repository. LOCK gets the tag's two limits files
# and its bench, and must stand where sign-off looks for the lock beside CLONE.
set -euo pipefail
tag=$1
clone=$2
lock=$3
repo=$(git rev-parse --show-toplevel)

mkdir -p "$lock"
git -C "$repo" archive "$tag" signoff/mbist_tile.limits.toml signoff/mbist_top.limits.toml \
  tb/mbist_tb.sv tb/mbist_ref_pkg.sv tb/sram_fault_pkg.sv tb/cells | tar -x -C "$lock"
git clone -q "$repo" "$clone"
git -C "$clone" checkout -q "$tag"
