#!/bin/bash
# Effect of STARTS_PER_BEAT on a stream of beats with four TLP starts each, in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK:-$root/build/starts_per_beat}
threads=${THREADS:-4}
cd "$root"

sources="rtl/rx_deaggregator_pkg.sv $(ls rtl/*.sv | grep -v '_pkg\.sv$') tb/models/*.sv tb/rx_deaggregator_tb.sv"
mkdir -p "$work"

# Build and run each setting
for starts in 4 3 2; do
  folder=$work/starts_$starts
  verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module rx_deaggregator_tb \
    -DBENCH_STARTS_PER_BEAT -GSTARTS_PER_BEAT=$starts -Mdir "$folder" -o bench $sources \
    > "$folder.build.log" 2>&1 || { echo "build with STARTS_PER_BEAT=$starts failed, see $folder.build.log"; exit 1; }
  "$folder/bench" +test=four_starts +allow_overflow=1 +period_ns=1 > "$folder.log" 2>&1 || true
  if [ "$(grep -v '^- ' "$folder.log" | grep -v '^FIGURE' | grep -v '^$' | tail -1)" != "BENCH PASS" ]; then
    echo "STARTS_PER_BEAT=$starts: the run failed, see $folder.log"
    exit 1
  fi
done

# Table of the figures
printf '%-16s %-10s %-10s %-16s %s\n' STARTS_PER_BEAT lane_pct input_pct frames_overflow retransmissions
for starts in 4 3 2; do
  log=$work/starts_$starts.log
  lanes=$(awk '/^FIGURE four_starts_lane_pct/ {print $3}' "$log")
  offered=$(awk '/^FIGURE four_starts_input_pct/ {print $3}' "$log")
  overflow=$(awk '/^FIGURE frames_overflow/ {print $3}' "$log")
  resent=$(awk '/^retransmissions/ {print $2}' "$log")
  printf '%-16s %-10s %-10s %-16s %s\n' "$starts" "$lanes" "$offered" "$overflow" "${resent:-0}"
done

# The reference model's drops for the same frames sent back to back
python3 - <<'PYTHON'
import sys
sys.path.insert(0, "model")
from generate_cases import four_starts
from rx_deaggregator_model import UNITS_PER_BEAT, descriptor_drops

case = four_starts()
frames = []
for frame in case.frames:
    starts = [0] * frame.beat_count
    for tlp in case.tlps[frame.tlp_first:frame.tlp_first + frame.tlp_count]:
        starts[tlp.first_unit // UNITS_PER_BEAT] += 1
    frames.append(starts)
for setting in (4, 3, 2):
    print(f"model, {len(frames)} frames back to back, STARTS_PER_BEAT={setting}: "
          f"{len(descriptor_drops(frames, setting))} dropped")
PYTHON
