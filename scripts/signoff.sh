#!/usr/bin/env bash
# Whole sign-off of both levels from the built layouts, then the project's own checks.
# The partition goes first at each stage, since the top's levels check reads its run.
set -u
cd "$(dirname "$0")/.."
cores=${SIGNOFF_CORES:-8}
# SIGNOFF_RECORD=1 writes the run's figures into runs/signoff.csv, to be committed after the run.
record=${SIGNOFF_RECORD:+--record}
status=0

sign_off() {
  local level=$1
  signoff run signoff/$level.toml -j "$cores" $record --out build/signoff/$level 2>&1 | tee build/signoff-$level.log
  verdict=$(tail -1 build/signoff-$level.log)
  echo "$level: $verdict"
  # OPEN: everything that failed is listed in tb/pending, with its reason
  case "$verdict" in
    "SIGNOFF PASS"*) ;;
    "SIGNOFF OPEN"*) echo "$level: open items, listed in tb/pending" ;;
    *) status=1 ;;
  esac
}

# step NAME MAKE-ARGUMENTS: a make call with its own log
step() {
  local name=$1
  shift
  local log=build/signoff-$name.log
  local code=0
  make "$@" >"$log" 2>&1 || code=$?
  local verdict
  verdict=$(scripts/pending_verdict.py "$name" "$code" "$log")
  echo "$name: ${verdict:-FAIL: no verdict} ($log)"
  case "$verdict" in
    PASS*|OPEN*) ;;
    *) status=1 ;;
  esac
}

# both levels
for level in vdec_channel vdec; do
  sign_off $level
done

for check in fourstate scan-shift flat-timing fill-timing; do
  step $check $check CHECK_STAGE=final
done
step fill-timing-selftest fill-timing-selftest CHECK_STAGE=final

# floorplan of both placed levels (outline, keep-out, utilization, pins, spare cells), and the spare
# reach and the pin table seen to fail without one cluster and with one pin moved
step check-floorplan-vdec_channel check-floorplan-vdec_channel
step check-floorplan-vdec check-floorplan-vdec
step check-floorplan-selftest check-floorplan-selftest

# the top through the partition's timing views beside the flat run, and the top's static drop as
# a chip feeds it, from this run's sign-off power of both levels
step model-timing model-timing
step model-timing-selftest model-timing-selftest
step ir-chip-feed ir-chip-feed

# clock tree cells of both routed levels
step clock-tree clock-tree

# registers that the other domain's reset assertion reaches between clock edges, which the
# sign-off crossing check does not judge, and the check seen to fail on a bad crossing
step check-reset-reach check-reset-reach
step check-reset-reach-selftest check-reset-reach-selftest

# the equalizer's runs at every EQ_STEP, and the cycle model on the probe's trace
step eq-bench eq-bench
step eq-trace eq-trace

# open items of project checks judged on logs with unlisted failures and a crash
step pending-selftest pending-selftest

exit $status
