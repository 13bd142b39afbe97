#!/usr/bin/env bash
# Power groups beside sign-off's figures
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/checks/power
signoff=build/signoff/helena_chn
corner=tt_025C_1v80
threads=2
database=""

usage() {
  echo "usage: $0 [--signoff DIR] [--corner NAME] [--threads N] [--build DIR] DATABASE.odb"
  echo "       DIR is sign-off's output folder, holding report.json, activity/activity.tcl"
  echo "       and parasitics/CORNER.spef; the corner defaults to sign-off's typical one"
  exit 2
}

fail() {
  echo "power report: $*"
  echo "POWER REPORT FAIL: $*"
  exit 1
}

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
command -v openroad > /dev/null || fail "openroad not found"
for file in "$database" "$signoff/report.json" "$signoff/activity/activity.tcl" \
    "$signoff/parasitics/$corner.spef"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build"

# run the session
log=$build/$corner.log
echo "power report: $corner on $database, log in $log"
status=0
CLOCK_DATABASE=$database CLOCK_CORNER=$corner CLOCK_PARASITICS=$signoff/parasitics/$corner.spef \
  CLOCK_BUILD=$build POWER_SIGNOFF=$signoff \
  timeout 3600 openroad -no_init -no_splash -threads "$threads" -exit scripts/power_report.tcl \
  > "$log" 2>&1 || status=$?
grep -v "^\[INFO\|^\[WARNING ORD-\|^OpenROAD \|^Features \|^This program\|^license\|^POWER REPORT " "$log" || true

verdict=$(tail -n 1 "$log")
if [ "$status" = 0 ] && [ "$verdict" = "POWER REPORT PASS" ]; then
  echo "POWER REPORT PASS"
  exit 0
fi
case "$verdict" in
  "POWER REPORT FAIL: "*) fail "${verdict#"POWER REPORT FAIL: "}" ;;
  *) fail "session ended with status $status and no verdict, see $log" ;;
esac
