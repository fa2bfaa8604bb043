#!/usr/bin/env bash
# The Liberty model against the routed netlist with its SPEF, at SS, TT and FF, each
# timed as one instance in a wrapper with the block's functional constraints.
#   scripts/compare_model.sh [VIEWS_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
views=$(cd "${1:-$root/build/views}" 2>/dev/null && pwd) || { echo "FAIL compare_model: no folder ${1:-build/views}"; exit 1; }
work=$root/build/checks/model
export PLATFORM_DIR=${PLATFORM_DIR:-$root/build/platform/asap7}
export VIEWS=$views WORK=$work
mkdir -p "$work"
rm -f "$work"/*.tsv

for corner in ss tt ff; do
  python3 "$root/scripts/instance_spef.py" "$views/teq_$corner.spef" u_teq "$work/teq_${corner}_u_teq.spef" || exit 1
  for side in netlist model; do
    log=$work/${side}_$corner.log
    if ! CORNER=$corner SIDE=$side timeout 1800 sta -no_init -no_splash -exit \
        "$root/scripts/compare_model.tcl" >"$log" 2>&1; then
      echo "FAIL compare_model: the $side session at $corner stopped (log $log)"
      exit 1
    fi
  done
done

python3 "$root/scripts/compare_model.py" "$work" ss tt ff
