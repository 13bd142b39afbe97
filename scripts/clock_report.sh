#!/usr/bin/env bash
# Clock and lane reports at every corner
set -euo pipefail
source "$(dirname "$0")/common.sh"

script=scripts/clock_report.tcl
title="CLOCK REPORT"
build=""
threads=2
spef_dir=""
extract=0
corners=()
database=""
sink_slew=0.22
trunk_slew=0.40

usage_text="usage: $0 [--lanes] (--spef-dir DIR | --extract) [--corner NAME]... [--sink-slew NS]
       [--trunk-slew NS] [--threads N] [--build DIR] DATABASE.odb
       corners default to ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; DIR holds CORNER.spef"

# read options
while [ $# -gt 0 ]; do
  case "$1" in
    --lanes) script=scripts/lane_skew.tcl; title="LANE SKEW"; shift ;;
    --spef-dir) spef_dir=$2; shift 2 ;;
    --extract) extract=1; shift ;;
    --corner) corners+=("$2"); shift 2 ;;
    --sink-slew) sink_slew=$2; shift 2 ;;
    --trunk-slew) trunk_slew=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    -*) usage ;;
    *) [ -z "$database" ] || usage; database=$1; shift ;;
  esac
done
[ -n "$database" ] || usage
tag=$title
[ ${#corners[@]} -gt 0 ] || corners=(ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95)
if [ -z "$build" ]; then
  build=build/checks/clock
  [ "$script" = scripts/clock_report.tcl ] || build=build/checks/lanes
fi

# Judge routed wires only: sign-off's SPEF or a fresh extraction
if [ "$extract" = 1 ] && [ -n "$spef_dir" ]; then
  usage
fi
[ "$extract" = 1 ] || [ -n "$spef_dir" ] || fail "give --spef-dir or --extract, placement estimates are not judged"
need_tools openroad
[ -f "$database" ] || fail "missing database $database"
mkdir -p "$build"

# run one session for each corner, side by side, sharing the threads
corner_threads=$(( threads / ${#corners[@]} ))
[ "$corner_threads" -ge 1 ] || corner_threads=1
for corner in "${corners[@]}"; do
  parasitics=extract
  [ "$extract" = 1 ] || parasitics=$spef_dir/$corner.spef
  log=$build/$corner.log
  echo "${title,,}: $corner, log in $log"
  rm -f "$build/$corner.status"
  (
    CLOCK_DATABASE=$database CLOCK_CORNER=$corner CLOCK_PARASITICS=$parasitics CLOCK_BUILD=$build \
      CLOCK_SINK_SLEW=$sink_slew CLOCK_TRUNK_SLEW=$trunk_slew \
      run_session openroad "$corner_threads" "$script" "$log"
    echo "$status" > "$build/$corner.status"
  ) &
done
wait

# collect the verdicts in corner order
hidden+='\|^\[WARNING ORD-'
misses=()
for corner in "${corners[@]}"; do
  status=$(cat "$build/$corner.status" 2>/dev/null || echo "none")
  collect_corner "$corner" "$build/$corner.log" "$status"
done
give_verdict
