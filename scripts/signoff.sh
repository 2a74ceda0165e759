#!/usr/bin/env bash
# Whole sign-off of both levels from the built layouts, then the project's own checks, then the
# same for functional ECO 1 on its own tree.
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
  case "$verdict" in
    "SIGNOFF PASS"*) ;;
    *) status=1 ;;
  esac
}

# step NAME MAKE-ARGUMENTS: a make call with its own log
step() {
  local name=$1
  shift
  if make "$@" >build/signoff-$name.log 2>&1; then
    echo "$name: PASS"
  elif grep -q "^$name[[:space:]]" signoff/pending; then
    echo "$name: OPEN, listed in signoff/pending (build/signoff-$name.log)"
  else
    echo "$name: FAIL (build/signoff-$name.log)"
    status=1
  fi
}

# release
for level in vdec_channel vdec; do
  sign_off $level
done

for check in fourstate scan-shift flat-timing fill-timing; do
  step $check $check CHECK_STAGE=final
done

# functional ECO 1: the patched partition laid out on release 1.3's database, its views and the
# top's GDS around them
step eco1-build eco1-layout eco1-views

# the own checks on the ECO's tree, each with its own log under build/eco1/checks. They come first,
# because they build the top's timing models around the changed partition, which a planted fault
# of vdec_eco1's sign-off reads.
step eco1-checks eco1-checks
cat build/signoff-eco1-checks.log

for level in vdec_channel_eco1 vdec_eco1; do
  sign_off $level
done

# the top's layout unchanged, the ECO's added runs on both RTLs, and the cycle model on the probe
step eco1-top-unchanged eco1-top-unchanged eco1-top-unchanged-selftest
step eco1-bench eco1-bench
step eq-trace eq-trace

exit $status
