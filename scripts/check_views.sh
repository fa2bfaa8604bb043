#!/usr/bin/env bash
# Every hand-off view is present and read by the tool that will use it.
#   scripts/check_views.sh [VIEWS_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
views=$(cd "${1:-$root/build/views}" 2>/dev/null && pwd) || { echo "FAIL check_views: no folder ${1:-build/views}"; exit 1; }
work=$root/build/checks/views
export PLATFORM_DIR=${PLATFORM_DIR:-$root/build/platform/asap7}
export VIEWS=$views
mkdir -p "$work"
faults=()

# PRESENCE
for file in teq.gds teq.lef teq.v teq_ss.lib teq_tt.lib teq_ff.lib teq_ss_min.lib teq_tt_min.lib teq_ff_min.lib \
    teq_ss.spef teq_tt.spef teq_ff.spef teq_func.sdc teq_shift.sdc teq_scan_chains.tsv make_platform.sh; do
  [ -s "$views/$file" ] || faults+=("$file is missing or empty")
done

# A step fails on a non-zero exit, a time-out, or any error or warning that is
# not allowed here. Allowed: the kit's own Liberty warnings (1212); the macros'
# VDD and VSS, which the kit's SRAM Liberty lacks (201); and axi_clk, which the
# SDC makes a generated clock on its own port, out of reach of clk (1062).
allowed='STA-1212|Warning 1212|(STA-0201\]|Warning 201:).*u_macro +port (VDD|VSS) not found|(STA-1062\]|Warning 1062:) generated clock axi_clk source pin axi_clk'
step() {
  local name=$1 summary=$2
  shift 2
  local log=$work/$name.log
  timeout 1800 "$@" >"$log" 2>&1
  local status=$?
  local unexpected
  unexpected=$(grep -E -i '^\[?(error|warning)|^Error|^Warning' "$log" | grep -v -E "$allowed" | head -3)
  if [ $status -ne 0 ] || [ -n "$unexpected" ]; then
    local reason="exit $status"
    [ -z "$unexpected" ] || reason+=", $(echo "$unexpected" | head -1)"
    reason+=$(grep -h -E '^FAULT|Error' "$log" | awk '!seen[$0]++' | head -3 | sed 's/^/; /' | tr -d '\n')
    faults+=("$name: $reason (log $log)")
    echo "  $name: failed"
  else
    grep -h -E "$summary" "$log" | sed "s/^/  $name: /"
  fi
}

openroad=(openroad -no_init -no_splash -threads 2 -exit)

# OPENROAD: LEF AND LIBERTY MODELS, NETLIST AGAINST THE KIT
PART=abstract step abstract '^(LEF|Liberty)' "${openroad[@]}" "$root/scripts/check_views.tcl"
PART=netlist step netlist '^netlist' "${openroad[@]}" "$root/scripts/check_views.tcl"

# KLAYOUT: GDS
step gds '^gds' "${PYTHON_EXE:-python3}" - "$views/teq.gds" <<'EOF'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
if tops != ["teq"]:
    sys.exit(f"FAULT gds: top cells {tops}, teq expected")
top = layout.cell("teq")
macro = layout.cell("fakeram7_2048x39")
if macro is None or not macro.is_empty():
    sys.exit("FAULT gds: fakeram7_2048x39 is not an empty abstract")
placed = sum(1 for inst in top.each_inst() if inst.cell.name == "fakeram7_2048x39")
if placed != 14:
    sys.exit(f"FAULT gds: {placed} placements of fakeram7_2048x39, 14 expected")
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != "fakeram7_2048x39"]
if empty:
    sys.exit(f"FAULT gds: cells without layout {empty[:5]}")
box = top.dbbox()
print(f"gds: top teq, {layout.cells()} cells, 14 fakeram7_2048x39 referenced by name and empty, "
      f"extent {box.width():.3f} by {box.height():.3f} um")
EOF

# STA: EACH SPEF AND EACH SDC
for run in ss:func tt:shift ff:func; do
  CORNER=${run%:*} MODE=${run#*:} step "sta_${run/:/_}" '^(Found|clocks|worst slack)' sta -no_init -no_splash -exit "$root/scripts/check_views_sta.tcl"
done

if [ ${#faults[@]} -gt 0 ]; then
  printf '  %s\n' "${faults[@]}"
  echo "FAIL check_views: ${#faults[@]} faults in $views"
  exit 1
fi
echo "PASS check_views: 16 views in $views read by OpenROAD, KLayout and sta"
