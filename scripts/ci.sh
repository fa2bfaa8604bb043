#!/usr/bin/env bash
# Continuous integration: function checks, flow through global placement, early sign-off, floorplan check.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (build/ci/$name.log)"
    tail -n 40 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

# TOOLS
for tool in signoff openroad yosys verilator iverilog python3 make; do
  command -v "$tool" > /dev/null || { echo "FAIL missing tool $tool"; echo "0 passed, 1 failed"; exit 1; }
done

# FUNCTION
step lock signoff lock
step function signoff run signoff/teq.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# FLOW THROUGH PLACEMENT
step flow make place
step slvt make check-slvt
step floorplan make check-floorplan
step early signoff run signoff/teq.toml --early build/flow/placed.odb --out build/ci/early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
