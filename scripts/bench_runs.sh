#!/bin/bash
# Chosen bench runs of one copy of the design in Verilator, each expected to pass or to fail
set -euo pipefail

if [ $# -lt 4 ] || { [ "$1" != pass ] && [ "$1" != fail ]; }; then
  echo "usage: $0 pass|fail SOURCE_FOLDER STARTS_PER_BEAT TEST[:THEN,...] ..." >&2
  exit 2
fi
expect=$1
root=$(cd "$(dirname "$0")/.." && pwd)
source_folder=$(cd "$2" && pwd)
starts=$3
shift 3
work=${WORK:-$root/build/bench_runs}/$(basename "$source_folder")_$starts
threads=${THREADS:-3}
cd "$source_folder"

sources="rtl/rx_deaggregator_pkg.sv $(ls rtl/*.sv | grep -v '_pkg\.sv$') tb/models/*.sv tb/rx_deaggregator_tb.sv"
mkdir -p "$work"
verilator --binary --timing --assert -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module rx_deaggregator_tb \
  -DBENCH_STARTS_PER_BEAT -GSTARTS_PER_BEAT="$starts" -Mdir "$work/obj" -o bench $sources \
  > "$work/build.log" 2>&1 || { echo "bench_runs: build with STARTS_PER_BEAT=$starts failed, see $work/build.log"; exit 1; }

# A run passes when its last verdict is BENCH PASS; it fails when the bench or an assertion says so.
# Anything else (no verdict at all) is neither, and stops the script.
status=0
for run in "$@"; do
  test=${run%%:*}
  then=""
  [ "$test" != "$run" ] && then="+then=${run#*:}"
  log=$work/$test.log
  # shellcheck disable=SC2086
  "$work/obj/bench" +test="$test" $then +cases="$source_folder/tests/cases/" +period_ns=1 > "$log" 2>&1 || true
  verdict=$(grep -v '^- ' "$log" | grep -v '^FIGURE' | grep -v '^$' | tail -1)
  if [ "$verdict" = "BENCH PASS" ]; then
    outcome=pass
  elif grep -q "^BENCH FAIL\|Assertion failed" "$log"; then
    outcome=fail
    verdict=$(grep -m1 "BENCH FAIL\|Assertion failed" "$log")
  else
    echo "bench_runs: $run at STARTS_PER_BEAT=$starts gave no verdict, see $log"
    exit 1
  fi
  printf '%-3s %-60s %-5s %s\n' "$starts" "$run" "$outcome" "${verdict:0:140}"
  if [ "$outcome" != "$expect" ]; then
    status=1
  fi
done
if [ "$status" -ne 0 ]; then
  echo "bench_runs: a run did not $expect as expected"
fi
exit $status
