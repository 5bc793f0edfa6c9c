#!/bin/bash
# Descriptor FIFO at 2 and 3 starts per beat: no frame dropped under paced starts or padded frames, in Verilator
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 SOURCE_FOLDER (rtl, tb and tests/cases of the design)" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
source_folder=$(cd "$1" && pwd)
work=${WORK:-$root/build/descriptor_rate}
threads=${THREADS:-3}
cd "$source_folder"

sources="rtl/rx_deaggregator_pkg.sv $(ls rtl/*.sv | grep -v '_pkg\.sv$') tb/models/*.sv tb/rx_deaggregator_tb.sv"
mkdir -p "$work"
status=0

printf '%-16s %-14s %-12s %-12s %-16s %s\n' STARTS_PER_BEAT case rate_11_tlps rate_9_tlps frames_overflow verdict
for starts in 3 2; do
  folder=$work/starts_$starts
  verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module rx_deaggregator_tb \
    -DBENCH_STARTS_PER_BEAT -GSTARTS_PER_BEAT=$starts -Mdir "$folder" -o bench $sources \
    > "$folder.build.log" 2>&1 || { echo "build with STARTS_PER_BEAT=$starts failed, see $folder.build.log"; exit 1; }

  for run in paced_starts padding_beat; do
    log=$folder.$run.log
    "$folder/bench" +test=$run +period_ns=1 > "$log" 2>&1 || true
    eleven=$(awk '/^FIGURE eleven_tlp_start_rate/ {print $3}' "$log")
    nine=$(awk '/^FIGURE nine_tlp_start_rate/ {print $3}' "$log")
    overflow=$(awk '/^FIGURE frames_overflow/ {print $3}' "$log")
    verdict=$(grep -v '^- ' "$log" | grep -v '^FIGURE' | grep -v '^$' | tail -1)

    # A drop shows in FRAMES_OVERFLOW; a run without the figure that it prints fails too
    if [ "$verdict" != "BENCH PASS" ]; then
      verdict="FAIL, see $log"
      status=1
    elif [ "$run" = paced_starts ] && [ "${overflow:-missing}" != 0 ]; then
      verdict="FAIL, frames_overflow ${overflow:-missing}, see $log"
      status=1
    fi
    printf '%-16s %-14s %-12s %-12s %-16s %s\n' "$starts" "$run" "${eleven:--}" "${nine:--}" "${overflow:--}" \
      "$verdict"
  done
done
if [ "$status" -ne 0 ]; then
  echo "sim_descriptor_rate: a run failed or dropped a frame"
fi
exit $status
