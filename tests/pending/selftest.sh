#!/usr/bin/env bash
# Open items of project checks, judged on stored logs and on copies with faults put in
set -u
cd "$(dirname "$0")/../.."
folder=$1
shift
runs=("$@")
stored=tests/pending
rm -rf "$folder" && mkdir -p "$folder"
wrong=0

# expect WORD TEXT NAME CHECK STATUS LOG [PENDING]: the verdict, and TEXT within its reason
expect() {
  local want=$1 text=$2 name=$3 check=$4 status=$5 log=$6 pending=${7:-$stored/pending}
  local got
  got=$(python3 scripts/pending_verdict.py --pending "$pending" "$check" "$status" "$log")
  if [[ $got == "$want"* && $got == *"$text"* ]]; then
    echo "$name: $got"
  else
    echo "$name: expected $want with $text, read ${got:-nothing}"
    wrong=$((wrong + 1))
  fi
}

# eq_table NAME: the table over the copied logs in FOLDER/NAME, its log and exit status
eq_table() {
  python3 scripts/eq_bench_table.py --out "$folder/$1/table.txt" "$folder/$1" "${runs[@]}" \
    >"$folder/$1.log" 2>&1
  echo $?
}

# floorplan of the top as the check printed it, failing on the utilization alone
floorplan=$stored/check-floorplan-vdec.log
expect OPEN check-floorplan-vdec/utilization "floorplan, utilization" check-floorplan-vdec 2 "$floorplan"

# a cell in the keep-out beside it
sed -e 's/^pass keep_out_cells: .*/FAIL keep_out_cells: keep-out free of cells, rows, pins and straps: u_spare_in/' \
  -e 's/: 1 of \([0-9]*\) results failed$/: 2 of \1 results failed/' "$floorplan" >"$folder/keep_out.log"
expect FAIL keep_out_cells "floorplan, utilization and keep-out" check-floorplan-vdec 2 "$folder/keep_out.log"

# a scan chain across both clocks
sed -e 's/^pass scan_chain_17: \(.*\)/FAIL scan_chain_17: \1, clocks rclk vclk, planned rclk/' \
  -e 's/: 1 of \([0-9]*\) results failed$/: 2 of \1 results failed/' "$floorplan" >"$folder/scan_chain.log"
expect FAIL scan_chain_17 "floorplan, utilization and scan chain 17" check-floorplan-vdec 2 "$folder/scan_chain.log"

# the row of the check's whole name waives nothing
sed 's/^check-floorplan-vdec\/utilization /check-floorplan-vdec /' $stored/pending >"$folder/whole_row"
expect FAIL "not in tb/pending: check-floorplan-vdec/utilization" "floorplan, utilization under the check's name" check-floorplan-vdec 2 "$floorplan" "$folder/whole_row"

# a row for a result that passed
{ cat $stored/pending; echo "check-floorplan-vdec/keep_out_cells  a cell in the keep-out"; } >"$folder/stale_row"
expect FAIL "lists check-floorplan-vdec/keep_out_cells, which did not fail" "floorplan, row for a passing result" check-floorplan-vdec 2 "$floorplan" "$folder/stale_row"

# ended before its closing count, as on a crash or a time-out
sed '/^pass pin_table: /,$d' "$floorplan" >"$folder/crash.log"
expect FAIL "did not run to its end" "floorplan, crashed after the keep-out" check-floorplan-vdec 134 "$folder/crash.log"

# a count that does not match its result lines
sed 's/: 1 of \([0-9]*\) results failed$/: 1 of 9\1 results failed/' "$floorplan" >"$folder/count.log"
expect FAIL "closing count 1 of 9" "floorplan, closing count off" check-floorplan-vdec 2 "$folder/count.log"

# equalizer runs as they ended, failing on listed figures alone
mkdir -p "$folder/as_run"
cp $stored/eq_bench/*.log "$folder/as_run/"
expect OPEN eq-bench/vdec_tb_eq_sweep/sweep_sync_height "eq-bench, listed figures" eq-bench "$(eq_table as_run)" "$folder/as_run.log"

# the sweep's line tags past their bound beside its three listed figures
mkdir -p "$folder/tags"
cp $stored/eq_bench/*.log "$folder/tags/"
sed -i -e 's/^FIGURE sweep_tag_error [0-9.]* codes bound <= 4.00 PASS$/FIGURE sweep_tag_error 5.00 codes bound <= 4.00 FAIL/' \
  -e 's/^BENCH FAIL: 3 errors$/BENCH FAIL: eq_sweep cycle 360424: sweep_tag_error 5.00 codes at reset 13, bound 4.00\nBENCH FAIL: 4 errors/' \
  "$folder/tags/vdec_tb_eq_sweep.log"
expect FAIL vdec_tb_eq_sweep/sweep_tag_error "eq-bench, sweep tag error unlisted" eq-bench "$(eq_table tags)" "$folder/tags.log"

# a run at 4 LSBs, which has no row, over one bound
mkdir -p "$folder/bound"
cp $stored/eq_bench/*.log "$folder/bound/"
sed -i -e 's/^FIGURE reset_seam_gain [0-9.]* % bound <= 2.06 PASS$/FIGURE reset_seam_gain 2.50 % bound <= 2.06 FAIL/' \
  -e 's/^BENCH PASS$/BENCH FAIL: eq_step cycle 134670: reset_seam_gain 2.50 % at channel 0 frame 1 line 0, bound 2.06\nBENCH FAIL: 1 errors/' \
  "$folder/bound/vdec_tb_eq_step_2.log"
expect FAIL vdec_tb_eq_step_2/reset_seam_gain "eq-bench, 4-LSB seam gain unlisted" eq-bench "$(eq_table bound)" "$folder/bound.log"

# a listed run that also lost a line, outside its figures
mkdir -p "$folder/error"
cp $stored/eq_bench/*.log "$folder/error/"
sed -i 's/^BENCH FAIL: 2 errors$/BENCH FAIL: eq_step cycle 200000: channel 2 lost line 3\nBENCH FAIL: 3 errors/' \
  "$folder/error/vdec_tb_eq_step_0.log"
expect FAIL vdec_tb_eq_step_0/run "eq-bench, error outside the figures" eq-bench "$(eq_table error)" "$folder/error.log"

# the sweep's simulation stopped after its first figure
mkdir -p "$folder/crash"
cp $stored/eq_bench/*.log "$folder/crash/"
sed -i -e '/^FIGURE sweep_dc_gain /,$d' "$folder/crash/vdec_tb_eq_sweep.log"
echo "exit 139" >>"$folder/crash/vdec_tb_eq_sweep.log"
expect FAIL vdec_tb_eq_sweep/run "eq-bench, sweep crashed" eq-bench "$(eq_table crash)" "$folder/crash.log"

# the table itself stopped before its closing count
sed '/^eq-bench: .* results failed$/d' "$folder/as_run.log" >"$folder/table_cut.log"
expect FAIL "did not run to its end" "eq-bench, table cut short" eq-bench 2 "$folder/table_cut.log"

if [ "$wrong" -ne 0 ]; then
  echo "pending-selftest: FAIL, $wrong cases judged wrongly"
  exit 1
fi
echo "pending-selftest: passed, listed failures open and every other failure, crash or cut log fails"
