#!/usr/bin/env bash
# Floorplan check on layers off the required ones
set -euo pipefail
cd "$(dirname "$0")/../.."
top=$(pwd)
scratch=build/cases/floorplan_layers
for database in build/flow/floorplan.odb build/flow/place.odb; do
  [ -f "$database" ] || { echo "layer cases: no $database, run make place first"; exit 1; }
done
rm -rf "$scratch"
mkdir -p "$scratch/flow"
checker="openroad -no_init -no_splash -threads 4 -exit $top/scripts/check_floorplan.tcl"

# Run the check on one case and look for its expected failures
wrong=0
run_case() {
  local name=$1 folder=$2 database=$3 log=$scratch/$4.log verdict
  shift 4
  echo "== $name"
  if (cd "$folder" && CHECK_DATABASE=$top/$database CHECK_FLOORPLAN=$top/build/flow/floorplan.odb \
        $checker) > "$log" 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  sed -n '/^Routing layers/,/^Scan/p' "$log" | sed '$d'
  grep '^Floorplan check' "$log" || true
  local expected=PASS
  [ $# -gt 0 ] && expected=FAIL
  [ "$verdict" = "$expected" ] || { echo "layer cases: $name gave $verdict, $expected expected"; wrong=$((wrong + 1)); }
  for line in "$@"; do
    grep -F -- "$line" "$log" | grep -q '^  FAIL' || { echo "layer cases: $name has no FAIL line with \"$line\""; wrong=$((wrong + 1)); }
  done
  if [ "$expected" = FAIL ]; then
    local failures
    failures=$(grep -c '^  FAIL' "$log" || true)
    [ "$failures" -eq $# ] || { echo "layer cases: $name failed $failures items, $# expected"; wrong=$((wrong + 1)); }
  fi
}

# Check the unchanged settings and database
run_case "settings and database as built, PASS expected" . build/flow/place.odb unchanged

# Widen the signal and clock layers to met5 in a copy of the settings
sed -e 's/^set signal_layers met1-met4$/set signal_layers met1-met5/' \
    -e 's/^set clock_layers met3-met4$/set clock_layers met3-met5/' flow/settings.tcl > "$scratch/flow/settings.tcl"
[ "$(diff flow/settings.tcl "$scratch/flow/settings.tcl" | grep -c '^>')" -eq 2 ] || {
  echo "layer cases: the settings edit did not change exactly two lines"; exit 1; }
run_case "signal layers met1-met5 and clock layers met3-met5 in the settings, FAIL expected" \
  "$scratch" build/flow/place.odb settings \
  "signal setting layers met1 to met5 within met1 to met4" \
  "clock setting layers met3 to met5 within met1 to met4"

# Raise the database's layers to met5 and add a met3 strap to VSS in a copy
openroad -no_init -no_splash -threads 1 -exit tests/cases/floorplan_layers.tcl

run_case "database layers up to met5 and a met3 strap, FAIL expected" \
  . "$scratch/place_layers.odb" database \
  "database layers met1 to met5 within met1 to met4" \
  "database clock layers met3 to met5 within met1 to met4" \
  "found 1 STRIPE on met3"

if [ "$wrong" -gt 0 ]; then
  echo "layer cases: $wrong miss(es)"
  exit 1
fi
echo "layer cases: every case gave its expected verdict"
