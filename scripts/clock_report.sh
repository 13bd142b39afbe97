#!/usr/bin/env bash
# Clock and lane report at every corner
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/checks/clock
threads=2
spef_dir=""
corners=()
database=""

usage() {
  echo "usage: $0 [--corner NAME]... [--spef-dir DIR] [--threads N] [--build DIR] DATABASE.odb"
  echo "       corners default to ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; DIR holds CORNER.spef"
  exit 2
}

fail() {
  echo "clock report: $*"
  echo "CLOCK REPORT FAIL: $*"
  exit 1
}

# read options
while [ $# -gt 0 ]; do
  case "$1" in
    --corner) corners+=("$2"); shift 2 ;;
    --spef-dir) spef_dir=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    -*) usage ;;
    *) [ -z "$database" ] || usage; database=$1; shift ;;
  esac
done
[ -n "$database" ] || usage
[ ${#corners[@]} -gt 0 ] || corners=(ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95)

command -v openroad > /dev/null || fail "openroad not found"
[ -f "$database" ] || fail "missing database $database"
mkdir -p "$build"

# run one session for each corner
misses=()
for corner in "${corners[@]}"; do
  spef=""
  if [ -n "$spef_dir" ]; then
    spef=$spef_dir/$corner.spef
  fi
  log=$build/$corner.log
  echo "clock report: $corner, log in $log"
  status=0
  CLOCK_DATABASE=$database CLOCK_CORNER=$corner CLOCK_SPEF=$spef \
    timeout 1800 openroad -no_init -no_splash -threads "$threads" -exit scripts/clock_report.tcl \
    > "$log" 2>&1 || status=$?
  grep -v "^\[INFO\|^OpenROAD \|^Features \|^This program\|^license" "$log" || true
  verdict=$(tail -n 1 "$log")
  if [ "$status" = 0 ] && [ "$verdict" = "CLOCK REPORT PASS" ]; then
    continue
  fi
  case "$verdict" in
    "CLOCK REPORT FAIL: "*) misses+=("$corner: ${verdict#CLOCK REPORT FAIL: }") ;;
    *) misses+=("$corner: session ended with status $status and no verdict") ;;
  esac
done

if [ ${#misses[@]} -gt 0 ]; then
  joined=$(printf '%s; ' "${misses[@]}")
  echo "CLOCK REPORT FAIL: ${joined%; }"
  exit 1
fi
echo "CLOCK REPORT PASS"
