#!/usr/bin/env bash
# Usage: scripts/idle_power.sh [DATABASE.odb] [SPEF]
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "IDLE POWER FAIL: $*"
  exit 1
}

# INPUTS
database=${1:-build/flow/placed.odb}
spef=${2:-}
[ -f "$database" ] || fail "no database $database"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no SPEF $spef"
for tool in openroad verilator yosys python3 timeout make; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
libraries=build/platform/asap7/lib/NLDM
[ -d "$libraries" ] || fail "no platform libraries in $libraries (make platform)"
work=build/checks/power/$(basename "$database" .odb)
rm -rf "$work"
mkdir -p "$work"
threads=3

# WINDOWS
# In clk cycles. The idle run enables the block and then waits 20,000 cycles
# with no sector; the workload run reaches full load once the first sector's
# passes overlap the writing of the next.
idle_window=(2000 12000)
load_window=(30000 40000)

# NETLIST
cat > "$work/write_netlist.tcl" <<EOF
source flow/common.tcl
read_technology
read_db $database
write_verilog $work/netlist.v
EOF
timeout 600 openroad -no_init -no_splash -threads $threads -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
  fail "netlist not written from $database ($work/write_netlist.log)"

# CELL MODELS
# Functions come from the typical Liberty. read_liberty leaves out the clock
# gates, which are written here, and the kit's SRAM model ORs each write into
# the old word, so a plain model stands in for it.
mapfile -t typical < <(ls $libraries/asap7sc7p5t_*_[LR]VT_TT_nldm_*.lib*)
[ "${#typical[@]}" -eq 10 ] || fail "${#typical[@]} typical libraries in $libraries, 10 expected"
reads=""
for library in "${typical[@]}"; do
  reads+="read_liberty -ignore_miss_func -ignore_miss_dir $library; "
done
yosys -q -p "$reads write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 ||
  fail "cell models not written ($work/cells.log)"
python3 - "$work/netlist.v" "$work/cells.v" > "$work/models.v" <<'EOF' || fail "models missing for the netlist"
import re
import sys
netlist = open(sys.argv[1]).read()
known = set(re.findall(r"^module\s+(\w+)", open(sys.argv[2]).read(), flags=re.M))
masters = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", netlist, flags=re.M)) - {"module"}
for master in sorted(masters - known):
    if master.startswith("ICG"):
        print(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
              "  reg open_q;\n"
              "  always_latch if (!CLK) open_q = ENA | SE;\n"
              "  assign GCLK = CLK & open_q;\n"
              "endmodule")
    elif re.match(r"(TAPCELL|FILLER|DECAP)", master):
        print(f"module {master} ();\nendmodule")
    elif master == "fakeram7_2048x39":
        print("module fakeram7_2048x39 (output reg [38:0] rd_out, input [10:0] addr_in, input we_in,\n"
              "                         input [38:0] wd_in, input clk, input ce_in);\n"
              "  reg [38:0] mem [0:2047];\n"
              "  always @(posedge clk) if (ce_in) begin\n"
              "    if (we_in) mem[addr_in] <= wd_in;\n"
              "    rd_out <= mem[addr_in];\n"
              "  end\n"
              "endmodule")
    elif master != "teq":
        sys.exit(f"no model for {master}")
EOF

# SIMULATION
# SDFH flops keep SE at 0 through the bench's scan_en.
timeout 1200 verilator --binary --timing --trace-saif --trace-underscore -j $threads --top-module teq_power_window \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Mdir "$work/obj" \
  tests/power_window.sv tb/teq_tb.sv "$work/netlist.v" "$work/cells.v" "$work/models.v" > "$work/verilator.log" 2>&1 ||
  fail "Verilator did not build the netlist bench ($work/verilator.log)"

# Both runs of a window start dumping one cycle before it, so their difference
# is the window alone. The long runs go on in parallel.
run() {
  local name=$1 test=$2 dump=$3 stop=$4
  exec timeout 1200 "$work/obj/Vteq_power_window" +test=$test +period_ns=1.176 +dump_cycle=$dump \
    +stop_cycle=$stop +saif=$work/$name.saif > "$work/$name.log" 2>&1
}

check_run() {
  local name=$1 stop=$2 status=$3
  if grep -qE '^(ERROR|BENCH FAIL)|%Error' "$work/$name.log"; then
    grep -E '^(ERROR|BENCH FAIL)|%Error' "$work/$name.log" | head -n 3
    fail "the bench reported errors in run $name on the netlist ($work/$name.log)"
  fi
  [ "$status" -eq 0 ] || fail "run $name stopped with status $status ($work/$name.log)"
  grep -q "^POWER_WINDOW stop at clk cycle $stop," "$work/$name.log" || fail "run $name did not reach cycle $stop"
}

start=$SECONDS
(run load_to workload $((load_window[0] - 1)) "${load_window[1]}") &
long_run=$!
trap 'kill $long_run 2> /dev/null' EXIT
(run idle_from idle $((idle_window[0] - 1)) "${idle_window[0]}")
check_run idle_from "${idle_window[0]}" $?
(run idle_to idle $((idle_window[0] - 1)) "${idle_window[1]}")
check_run idle_to "${idle_window[1]}" $?
(run load_from workload $((load_window[0] - 1)) "${load_window[0]}")
check_run load_from "${load_window[0]}" $?
wait $long_run
check_run load_to "${load_window[1]}" $?
trap - EXIT
simulated=$((SECONDS - start))

# ACTIVITY WINDOWS
# Pin activity over each window, from the later run's counts less the earlier run's.
for name in idle load; do
  python3 scripts/idle_activity.py "$work/${name}_from.saif" "$work/${name}_to.saif" "$work/netlist.v" \
    "$work/$name.saif" --period-ps 1176 > "$work/$name.activity.log" 2>&1 ||
    fail "$name activity window not formed ($work/$name.activity.log)"
  echo "activity $name: $(cat "$work/$name.activity.log")"
done
load_busy=$(sed -nE 's/.*eq_valid high ([0-9.]+)% of the window.*/\1/p' "$work/load.activity.log")
[ -n "$load_busy" ] || fail "eq_valid share of the workload window not read"
python3 -c "import sys; sys.exit(float('$load_busy') < 90.0)" ||
  fail "the workload window is not at full load (eq_valid high $load_busy% of it)"

# POWER
IDLE_SAIF=$work/idle.saif LOAD_SAIF=$work/load.saif SAIF_SCOPE=dut DATABASE=$database \
  SPEF=$spef timeout 1200 openroad -no_init -no_splash -threads $threads -exit scripts/idle_power.tcl > "$work/power.log" 2>&1
status=$?
grep -E '^(power|activity|parasitics)' "$work/power.log"
[ "$status" -eq 0 ] || fail "power analysis stopped with status $status ($work/power.log)"
verdict=$(grep -E '^IDLE POWER (PASS|FAIL):' "$work/power.log")
[ -n "$verdict" ] || fail "no verdict in $work/power.log"
echo "simulation: idle cycles ${idle_window[0]} to ${idle_window[1]}, workload cycles ${load_window[0]} to" \
  "${load_window[1]}, four runs in ${simulated} s"
echo "$verdict"
[[ "$verdict" == "IDLE POWER PASS:"* ]]
