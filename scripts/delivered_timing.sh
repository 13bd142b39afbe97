#!/usr/bin/env bash
# Delivered views timed against sign-off
set -euo pipefail
source "$(dirname "$0")/common.sh"

tag="delivered timing"
title="DELIVERED TIMING"
views=build/handoff
signoff_dir=build/signoff/helena_chn
build=build/checks/delivered
tolerance=0.001
jobs=3
modes=()
corners=()

usage_text="usage: $0 [--views DIR] [--signoff DIR] [--mode func|shift]... [--corner NAME]...
       [--tolerance NS] [--jobs N] [--build DIR]"

# read options
while [ $# -gt 0 ]; do
  case "$1" in
    --views) views=$2; shift 2 ;;
    --signoff) signoff_dir=$2; shift 2 ;;
    --mode) modes+=("$2"); shift 2 ;;
    --corner) corners+=("$2"); shift 2 ;;
    --tolerance) tolerance=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ ${#modes[@]} -gt 0 ] || modes=(func shift)
[ ${#corners[@]} -gt 0 ] || corners=(ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95)

need_tools sta python3
report=$signoff_dir/report.json
[ -f "$report" ] || fail "missing sign-off report $report"
rm -rf "$build"
mkdir -p "$build"

# look up one of sign-off's figures, empty when it has none
figure() {
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"].get(sys.argv[2], ""))' "$report" "$1"
}

# start one session for each mode and corner, at most jobs at a time
misses=()
started=()
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    setup=$(figure "setup_slack_${mode}_${corner}_ns")
    hold=$(figure "hold_slack_${mode}_${corner}_ns")
    if [ -z "$setup" ] || [ -z "$hold" ]; then
      misses+=("$mode $corner: $report holds no setup or hold slack for it")
      continue
    fi
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
    echo "delivered timing: $mode at $corner, sign-off setup $setup ns, hold $hold ns"
    DELIVERED_VIEWS=$views DELIVERED_MODE=$mode DELIVERED_CORNER=$corner \
      DELIVERED_SIGNOFF_SDC=$signoff_dir/timing/$mode/$corner/effective.sdc \
      DELIVERED_SETUP=$setup DELIVERED_HOLD=$hold DELIVERED_TOLERANCE=$tolerance \
      DELIVERED_WRITTEN=$build/${mode}_$corner.sdc \
      run_session sta 1 scripts/delivered_timing.tcl "$build/${mode}_$corner.log" &
    started+=("$mode $corner")
  done
done
wait || true

# judge each session by its own verdict
echo "delivered timing summary, tolerance $tolerance ns:"
for run in "${started[@]}"; do
  read -r mode corner <<< "$run"
  log=$build/${mode}_$corner.log
  grep "^Constraints: \|^Worst " "$log" | sed "s/^/  $mode $corner: /" || true
  if ! grep -q "^DELIVERED TIMING PASS" "$log"; then
    verdict=$(grep -m1 "^DELIVERED TIMING FAIL: " "$log" || echo "session ended without a verdict, see $log")
    misses+=("$mode $corner: ${verdict#DELIVERED TIMING FAIL: }")
  fi
done
if [ ${#misses[@]} -gt 0 ]; then
  printf '  MISS  %s\n' "${misses[@]}"
  echo "DELIVERED TIMING FAIL: ${#misses[@]} of $(( ${#modes[@]} * ${#corners[@]} )) mode and corner runs missed"
  exit 1
fi
echo "DELIVERED TIMING PASS"
