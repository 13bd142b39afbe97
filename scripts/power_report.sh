#!/usr/bin/env bash
# Power groups beside sign-off's figures
set -euo pipefail
source "$(dirname "$0")/common.sh"

tag="power report"
title="POWER REPORT"
build=build/checks/power
signoff=build/signoff/helena_chn
corner=tt_025C_1v80
threads=2
database=""

usage_text="usage: $0 [--signoff DIR] [--corner NAME] [--threads N] [--build DIR] DATABASE.odb
       DIR is sign-off's output folder, holding report.json, activity/activity.tcl
       and parasitics/CORNER.spef; the corner defaults to sign-off's typical one"

# read options
while [ $# -gt 0 ]; do
  case "$1" in
    --signoff) signoff=$2; shift 2 ;;
    --corner) corner=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    -*) usage ;;
    *) [ -z "$database" ] || usage; database=$1; shift ;;
  esac
done
[ -n "$database" ] || usage

# check the inputs before the long load
need_tools openroad
for file in "$database" "$signoff/report.json" "$signoff/activity/activity.tcl" \
    "$signoff/parasitics/$corner.spef"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build"

# run the session
log=$build/$corner.log
echo "power report: $corner on $database, log in $log"
CLOCK_DATABASE=$database CLOCK_CORNER=$corner CLOCK_PARASITICS=$signoff/parasitics/$corner.spef \
  CLOCK_BUILD=$build POWER_SIGNOFF=$signoff \
  run_session openroad "$threads" scripts/power_report.tcl "$log" 3600

# show the log, with the session's verdict given again below
hidden+='\|^\[WARNING ORD-\|^POWER REPORT '
show_log "$log"
read_verdict "$log" "$status" ", see $log" || fail "$reason"
echo "POWER REPORT PASS"
