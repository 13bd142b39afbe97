#!/usr/bin/env bash
# Release manifest on a scratch clone
set -euo pipefail
cd "$(dirname "$0")/../.."

# Clone the checked-out commit into build/cases, with a stand-in sign-off
# report and a hand-off folder of one file
head=$(git rev-parse HEAD)
scratch=build/cases/manifest_clone
rm -rf "$scratch"
git clone --quiet --no-checkout . "$scratch"
cd "$scratch"
git checkout --quiet "$head"
mkdir -p build/signoff/helena_chn build/handoff
echo '{"verdict": "PASS"}' > build/signoff/helena_chn/report.json
echo "stand-in view" > build/handoff/helena_chn.v
echo "manifest cases: clone of $head in $scratch"

# Run the manifest on one case and compare its verdict with the expected one
wrong=0
run_case() {
  local name=$1 expected=$2 verdict
  shift 2
  echo "== $name, $expected expected"
  if scripts/release_manifest.sh --signoff build/signoff/helena_chn "$@" build/handoff helena_chn.v; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  [ "$verdict" = "$expected" ] || { echo "manifest cases: $name gave $verdict"; wrong=$((wrong + 1)); }
}

run_case "clean clone" PASS --commit "$head"

echo "renewed row" >> runs/signoff.csv
run_case "runs/signoff.csv renewed" PASS --commit "$head"
grep '^# runs/signoff.csv' build/handoff/manifest.txt

echo "# edited" >> flow/settings.tcl
run_case "flow/settings.tcl modified" FAIL --commit "$head"
git checkout --quiet flow/settings.tcl

touch notes.txt
run_case "untracked notes.txt" FAIL --commit "$head"
rm notes.txt

run_case "commit HEAD~1 named" FAIL --commit HEAD~1

if [ "$wrong" -gt 0 ]; then
  echo "manifest cases: $wrong case(s) gave the wrong verdict"
  exit 1
fi
echo "manifest cases: every case gave its expected verdict"
