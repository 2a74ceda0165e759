#!/usr/bin/env bash
# Self-test of the equalizer cycle model: a good trace passes and each damaged copy fails for its own reason.
set -u

trace=${1:-}
if [ -z "$trace" ] || [ ! -r "$trace" ]; then
    echo "eq_cycle_selftest: FAIL, no readable trace given (usage: $0 TRACE.csv [MODEL OPTION ...])"
    exit 1
fi
shift
# options of the model that the trace's RTL needs, such as --near-wait
options=("$@")
model=$(dirname "$0")/eq_cycle.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Cut to the first 75,000 cycles, which hold a reset and four trained intervals
head -n 75001 "$trace" > "$work/good.csv"

# One equalized sample changed by one code, inside a training window
awk -F, -v OFS=, 'NR == 1 { for (i = 1; i <= NF; i++) if ($i == "eq") col = i }
    $1 == 65620 { $col = $col + 1 } { print }' "$work/good.csv" > "$work/eq_changed.csv"

# One coefficient one step off for a cycle
awk -F, -v OFS=, 'NR == 1 { for (i = 1; i <= NF; i++) if ($i == "c3") col = i }
    $1 == 67850 { $col = $col - 8 } { print }' "$work/good.csv" > "$work/coef_changed.csv"

# The tag read on the wrong interval type
awk -F, -v OFS=, 'NR == 1 { for (i = 1; i <= NF; i++) if ($i == "half") col = i }
    $1 == 72500 { $col = ($col + 1) % 3 } { print }' "$work/good.csv" > "$work/half_changed.csv"

# The dc column taken out
awk -F, -v OFS=, 'NR == 1 { for (i = 1; i <= NF; i++) if ($i == "dc") col = i }
    { $col = ""; line = ""; for (i = 1; i <= NF; i++) if (i != col) line = line (line == "" ? "" : ",") $i; print line }' \
    "$work/good.csv" > "$work/no_dc.csv"

# A line cut short
awk -F, -v OFS=, '$1 == 60000 { NF = 10 } { print }' "$work/good.csv" > "$work/short_line.csv"

# A cycle missing
awk -F, '$1 != 61000' "$work/good.csv" > "$work/gap.csv"

# A channel without signal from reset on, where the level watchdog must act
awk 'BEGIN { print "cycle,rst,sample,eq,adapt,step,ten,ttip,count,run,tip,blank,height,half,hv,tagsum,blanksum,tipsum,steady,rate,dc,c0,c1,c2,c3,c4,c5,c6,c7,sg,so"
    for (cycle = 1; cycle <= 20000; cycle++)
        printf "%d,%d,0,0,1,1,0,0,4095,0,-224,0,0,0,0,0,0,0,0,0,4096,0,0,4096,0,0,0,0,0,16384,0\n", cycle, (cycle > 4) }' \
    > "$work/no_signal.csv"

status=0
expect() {
    local case=$1 code=$2 says=$3
    python3 "$model" "$work/$case.csv" "${options[@]}" > "$work/$case.txt" 2>&1
    local got=$?
    if [ $got -ne "$code" ] || ! grep -qF -- "$says" "$work/$case.txt"; then
        echo "eq_cycle_selftest: FAIL, $case gave exit $got, expected $code with '$says'"
        tail -3 "$work/$case.txt"
        status=1
    else
        echo "$case: exit $got, $(grep -F -- "$says" "$work/$case.txt" | head -1)"
    fi
}

expect good 0 "no departure in 75000 cycles"
expect eq_changed 1 "DEPARTURE at cycle 65620: column eq"
expect coef_changed 1 "DEPARTURE at cycle 67850: column c3"
expect half_changed 1 "DEPARTURE at cycle 72500: column half"
expect no_dc 2 "missing column dc"
expect short_line 2 "10 fields, header has 31"
expect gap 2 "cycle 61001 follows cycle 60999"
expect no_signal 2 "16384 samples without a level update"

if [ $status -eq 0 ]; then
    echo "eq_cycle_selftest: passed, the model follows the trace and fails each damaged copy for its own reason"
fi
exit $status
