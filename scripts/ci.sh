#!/usr/bin/env bash
# Checks run on every landing; prints one line per step and a closing count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
open=0

run() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  local status=0
  "$@" >"$log" 2>&1 || status=$?
  local verdict
  verdict=$(scripts/pending_verdict.py "$name" "$status" "$log")
  case "$verdict" in
    PASS*)
      passed=$((passed + 1))
      echo "PASS $name ($((SECONDS - start)) s)${verdict#PASS}"
      ;;
    OPEN*)
      open=$((open + 1))
      echo "OPEN $name ($((SECONDS - start)) s)${verdict#OPEN}"
      ;;
    *)
      failed=$((failed + 1))
      echo "FAIL $name ($((SECONDS - start)) s)${verdict#FAIL}, last lines of $log:"
      tail -25 "$log" | sed 's/^/    /'
      ;;
  esac
}

# function: lock, design description, testbench, coverage and mutants on the RTL.
# The two levels run side by side, seven jobs each, and are judged once both have ended.
finished() {
  cat "build/ci/$1.out"
  return "$(cat "build/ci/$1.rc")"
}
start=$SECONDS
for level in vdec vdec_channel; do
  (
    signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants -j 7 --out build/ci/function-$level \
      >build/ci/function-$level.out 2>&1
    echo $? >build/ci/function-$level.rc
  ) &
done
wait
echo "function checks of both levels side by side: $((SECONDS - start)) s"
run function-vdec finished function-vdec
run function-vdec_channel finished function-vdec_channel

# the equalizer's runs at every EQ_STEP, and the cycle model on the probe's trace
run eq-bench make eq-bench
run eq-trace make eq-trace

# every bench run over seeds 1 .. 8, since sign-off runs seed 1 alone
run bench-seeds make bench-seeds

# the flow at full size through detailed routing at both levels, held to its own checks
run check-route make check-route

# constraints and taps on the placed designs, floorplan and scan targets
run early make early
run check-floorplan-vdec_channel make check-floorplan-vdec_channel
run check-floorplan-vdec make check-floorplan-vdec
# the spare reach seen to fail on a placed partition with one cluster taken out
run check-floorplan-selftest make check-floorplan-selftest

# open items of project checks judged on logs with unlisted failures and a crash
run pending-selftest make pending-selftest

# the last netlist of the flow against the RTL
run equiv-last make equiv-last

# no register of either clock takes the other domain's reset assertion between its edges, which
# the sign-off crossing check does not judge, and the check seen to fail on a bad crossing
run check-reset-reach make check-reset-reach
run check-reset-reach-selftest make check-reset-reach-selftest

# the project's own checks on the routed design
run fourstate make fourstate
run scan-shift make scan-shift CHECK_STAGE=final
run flat-timing make flat-timing CHECK_STAGE=final

[ "$open" -eq 0 ] || echo "$open open, each failing result listed in tb/pending"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
