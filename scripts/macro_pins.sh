#!/usr/bin/env bash
# Macro pin report at every corner
set -euo pipefail
source "$(dirname "$0")/common.sh"

tag="macro pins"
title="MACRO PINS"
build=build/checks/macro_pins
threads=2
spef_dir=""
placed=0
limit=""
corners=()
database=""

usage_text="usage: $0 [--corner NAME]... (--spef-dir DIR | --placed) [--limit NS] [--threads N] [--build DIR] DATABASE.odb
       corners default to ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; DIR holds CORNER.spef"

# read options
while [ $# -gt 0 ]; do
  case "$1" in
    --corner) corners+=("$2"); shift 2 ;;
    --spef-dir) spef_dir=$2; shift 2 ;;
    --placed) placed=1; shift ;;
    --limit) limit=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    -*) usage ;;
    *) [ -z "$database" ] || usage; database=$1; shift ;;
  esac
done
[ -n "$database" ] || usage
[ ${#corners[@]} -gt 0 ] || corners=(ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95)
if [ -z "$spef_dir" ] && [ "$placed" = 0 ]; then
  fail "neither --spef-dir nor --placed: a routed database is judged on sign-off's parasitics only"
fi

need_tools openroad
[ -f "$database" ] || fail "missing database $database"
mkdir -p "$build"

# run one session for each corner
misses=()
for corner in "${corners[@]}"; do
  spef=""
  [ "$placed" = 1 ] || spef=$spef_dir/$corner.spef
  log=$build/$corner.log
  echo "macro pins: $corner, log in $log"
  MACRO_DATABASE=$database MACRO_CORNER=$corner MACRO_SPEF=$spef MACRO_LIMIT=$limit \
    run_session openroad "$threads" scripts/macro_pins.tcl "$log"
  collect_corner "$corner" "$log" "$status"
done
give_verdict
