#!/usr/bin/env bash
# Bad inputs for the top's scan shift run
set -euo pipefail

cd "$(dirname "$0")/../.."

database=${1:?usage: tests/scan/bad_inputs.sh top_database [partition_database]}
partition_database=${2:-build/ofdmrx_band/6_final.odb}
work=${SCAN_BAD_WORK:-build/scan_shift_bad}

mkdir -p "$work"
SCAN_DATABASE=$database BAD_DIR=$work openroad -exit -no_init -threads 1 tests/scan/make_bad_inputs.tcl \
  > "$work/derive.log" 2>&1 || { tail -n 20 "$work/derive.log"; echo "scan: deriving the bad inputs failed"; exit 1; }

# case, and the line by which the run must fail
cases=(
  "chain_flop_left_out|^scan: 1 of [0-9]+ scan flops on no traced chain$"
  "partition_scan_enable_low|^scan: chain [67], length [0-9]+, [0-9]+ bits compared, [1-9][0-9]* wrong$"
)

report=$work/report.txt
echo "scan shift bad inputs, derived from $database" > "$report"
misses=0
for entry in "${cases[@]}"; do
  name=${entry%%|*}
  expected=${entry#*|}
  output=$work/$name.out
  code=0
  SCAN_WORK=$work/$name scripts/scan_shift.sh ofdmrx "$work/$name.odb" "$partition_database" > "$output" 2>&1 || code=$?
  if [ $code -ne 0 ] && grep -q '^SCAN FAIL$' "$output" && grep -Eq "$expected" "$output"; then
    line="$name: failed as expected (exit $code): $(grep -E "$expected" "$output" | head -n 1)"
  else
    line="$name: NOT CAUGHT (exit $code)"
    misses=$((misses + 1))
  fi
  echo "$line" | tee -a "$report"
done

echo "${#cases[@]} cases, $misses not caught" | tee -a "$report"
[ $misses -eq 0 ]
