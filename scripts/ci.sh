#!/usr/bin/env bash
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
# The simulations run beside synthesis and placement, which use the other
# cores; their result is collected after the flow.
step lock signoff lock
echo "=== function: signoff run signoff/teq.toml -j 6 --only lock,design,bench,coverage,mutants --out build/ci/function"
signoff run signoff/teq.toml -j 6 --only lock,design,bench,coverage,mutants --out build/ci/function \
  > build/ci/function.log 2>&1 &
function_job=$!

# FLOW THROUGH PLACEMENT
step flow make place
step slvt make check-slvt
step floorplan make check-floorplan
step early signoff run signoff/teq.toml --early build/flow/placed.odb --out build/ci/early

if wait "$function_job"; then
  echo "PASS function"
  passed=$((passed + 1))
else
  echo "FAIL function (build/ci/function.log)"
  tail -n 40 build/ci/function.log
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
