#!/usr/bin/env bash
# Whole sign-off of both levels from the built layouts, then the project's own checks.
# The partition goes first, since the top's levels check reads its run.
set -u
cd "$(dirname "$0")/.."
cores=${SIGNOFF_CORES:-8}
# SIGNOFF_RECORD=1 writes the run's figures into runs/signoff.csv, to be committed after the run.
record=${SIGNOFF_RECORD:+--record}
status=0

for level in vdec_channel vdec; do
  signoff run signoff/$level.toml -j "$cores" $record --out build/signoff/$level 2>&1 | tee build/signoff-$level.log
  verdict=$(tail -1 build/signoff-$level.log)
  echo "$level: $verdict"
  case "$verdict" in
    "SIGNOFF PASS"*) ;;
    *) status=1 ;;
  esac
done

for check in fourstate scan-shift flat-timing fill-timing; do
  if make "$check" CHECK_STAGE=final >build/signoff-$check.log 2>&1; then
    echo "$check: PASS"
  else
    echo "$check: FAIL (build/signoff-$check.log)"
    status=1
  fi
done

exit $status
