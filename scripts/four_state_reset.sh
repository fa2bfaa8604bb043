#!/usr/bin/env bash
# Usage: scripts/four_state_reset.sh [NETLIST]
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "FOUR-STATE RESET FAIL: $*"
  exit 1
}

# INPUTS
netlist=${1:-}
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "no netlist $netlist"
  label=$(basename "$netlist" .v)
else
  label=rtl
fi
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
work=build/checks/four_state/$label
rm -rf "$work"
mkdir -p "$work"

# MODELS
python3 scripts/kit_models.py "$work/models" ${netlist:+--netlist "$netlist"} > "$work/models.log" 2>&1 ||
  fail "cell models not written ($work/models.log)"
if [ -n "$netlist" ]; then
  design=("$netlist")
else
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') ||
    fail "design.json not read"
  [ "${#design[@]}" -gt 0 ] || fail "design.json lists no files"
fi

# SIMULATION
iverilog -g2012 -o "$work/sim.vvp" -s teq_four_state_tb tests/four_state_tb.sv "${design[@]}" \
  "$work/models/cells.v" "$work/models/sram.v" > "$work/compile.log" 2>&1 ||
  fail "Icarus did not compile the $label ($work/compile.log)"
timeout 900 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "simulation of the $label timed out after 900 s"
[ "$status" -eq 0 ] || fail "simulation of the $label stopped with status $status ($work/sim.log)"

# VERDICT
grep '^UNKNOWN' "$work/sim.log"
summary=$(grep '^FOUR_STATE checked' "$work/sim.log")
[ -n "$summary" ] || fail "no summary line in $work/sim.log"
read -r cycles controls unknown data <<< \
  "$(sed -E 's/^FOUR_STATE checked ([0-9]+) cycles of ([0-9]+) control outputs, ([0-9]+) unknown, ([0-9]+) unknown data.*/\1 \2 \3 \4/' <<< "$summary")"
[[ "$cycles" =~ ^[0-9]+$ && "$unknown" =~ ^[0-9]+$ ]] || fail "summary line not read: $summary"
[ "$cycles" -eq 264 ] || fail "$cycles cycles checked, 264 expected"
if [ "$unknown" -ne 0 ] || grep -q '^UNKNOWN' "$work/sim.log"; then
  fail "$unknown unknown control output samples in $cycles cycles on the $label"
fi
echo "FOUR-STATE RESET PASS: 0 unknown of $controls control outputs over $cycles clk cycles on the $label" \
  "($data unknown data bit-cycles on eq_data, s_axi_rdata and scan_out, not judged)"
