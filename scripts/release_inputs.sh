#!/usr/bin/env bash
# Release inputs against sign-off's record
set -euo pipefail
source "$(dirname "$0")/common.sh"

tag="release inputs"
title="RELEASE INPUTS"
signoff_dir=build/signoff/helena_chn
corners=(ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95)
files=()

usage_text="usage: $0 [--signoff DIR] FILE[=RECORDED]...
       every FILE must have the checksum that sign-off recorded for it, or for RECORDED"

# read options
while [ $# -gt 0 ]; do
  case "$1" in
    --signoff) signoff_dir=$2; shift 2 ;;
    -*) usage ;;
    *) files+=("$1"); shift ;;
  esac
done
[ ${#files[@]} -gt 0 ] || usage

need_tools python3
report=$signoff_dir/report.json
[ -f "$report" ] || fail "missing sign-off report $report: run make signoff first"

# read the verdict and the recorded checksums
recorded() {
  python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print(report["inputs"].get(sys.argv[2], "") if sys.argv[2] else report["verdict"])' "$report" "$1"
}
verdict=$(recorded "") || fail "cannot read $report"
echo "release inputs: sign-off verdict $verdict in $report"

# compare each file with the record
misses=()
for entry in "${files[@]}"; do
  file=${entry%%=*}
  name=${entry#*=}
  expected=$(recorded "$name")
  if [ -z "$expected" ]; then
    misses+=("$name: no checksum in $report")
  elif [ ! -f "$file" ]; then
    misses+=("$file: missing")
  elif [ "$(sha256sum < "$file" | cut -d' ' -f1)" != "$expected" ]; then
    misses+=("$file: changed since sign-off")
  else
    echo "release inputs: $file is the $name that sign-off read"
  fi
done

# sign-off's parasitics for every corner
for corner in "${corners[@]}"; do
  spef=$signoff_dir/parasitics/$corner.spef
  [ -s "$spef" ] || misses+=("$spef: missing")
done

if [ ${#misses[@]} -gt 0 ]; then
  printf '  MISS  %s\n' "${misses[@]}"
  fail "${#misses[@]} input(s) differ from sign-off's record, first: ${misses[0]}"
fi
echo "RELEASE INPUTS PASS"
