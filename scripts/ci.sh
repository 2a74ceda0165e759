#!/usr/bin/env bash
# Checks run on every landing; prints one line per step and a closing count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# function: lock, design description and testbench on the RTL
step function-vdec signoff run signoff/vdec.toml --only lock,design,bench --out build/ci/function-vdec
step function-vdec_channel signoff run signoff/vdec_channel.toml --only lock,design,bench --out build/ci/function-vdec_channel

# the flow at full size, as far as it reaches at every level
step flow make ${CI_FLOW_TARGET:-place}

# constraints and taps on the placed designs, floorplan and scan targets
step early make early
step floorplan make check-floorplan

# the last netlist of the flow against the RTL
step equiv make equiv-last

echo "$passed passed, $failed failed"
test "$failed" -eq 0
