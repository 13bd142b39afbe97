#!/usr/bin/env bash
# Release manifest
set -euo pipefail
source "$(dirname "$0")/common.sh"

tag="release manifest"
title="RELEASE MANIFEST"
signoff_dir=build/signoff/helena_chn
release_commit=HEAD
renewed=runs/signoff.csv
folder=""
expected=()

usage_text="usage: $0 [--signoff DIR] [--commit REV] FOLDER NAME...
       every NAME must be a file in FOLDER that is not empty, and the checkout
       must be REV (default HEAD) with nothing changed but $renewed"

# read options
while [ $# -gt 0 ]; do
  case "$1" in
    --signoff) signoff_dir=$2; shift 2 ;;
    --commit) release_commit=$2; shift 2 ;;
    -*) usage ;;
    *) if [ -z "$folder" ]; then folder=$1; else expected+=("$1"); fi; shift ;;
  esac
done
[ -n "$folder" ] && [ ${#expected[@]} -gt 0 ] || usage
[ -d "$folder" ] || fail "missing folder $folder"
manifest=$folder/manifest.txt
rm -f "$manifest"

# check the source: the named commit, checked out with nothing changed
# but the record that the same run renews
commit=$(git rev-parse --verify HEAD) || fail "not in a git checkout"
named=$(git rev-parse --verify --quiet "$release_commit^{commit}") || fail "no commit $release_commit"
[ "$commit" = "$named" ] || fail "the checkout is at $commit, not at $release_commit ($named)"
echo "release manifest: checkout at $release_commit ($commit)"
status=$(git status --porcelain --untracked-files=all) || fail "git status failed"
changes=()
while IFS= read -r line; do
  case "$line" in
    "" | " M $renewed" | "M  $renewed" | "MM $renewed") ;;
    *) changes+=("$line") ;;
  esac
done <<< "$status"
if [ ${#changes[@]} -gt 0 ]; then
  printf '  MISS  %s\n' "${changes[@]}"
  fail "${#changes[@]} path(s) modified or untracked in the checkout, first: ${changes[0]}"
fi
[ -f "$renewed" ] || fail "missing $renewed"
record_sum=$(sha256sum < "$renewed" | cut -d' ' -f1)
record_state="as committed"
git diff --quiet HEAD -- "$renewed" || record_state="renewed by this run"
echo "release manifest: $renewed $record_state, sha256 $record_sum"

# every expected file, and nothing else
misses=()
for name in "${expected[@]}"; do
  [ -s "$folder/$name" ] || misses+=("$name: missing or empty")
done
while read -r name; do
  printf '%s\n' "${expected[@]}" | grep -qxF "$name" || misses+=("$name: not expected")
done < <(cd "$folder" && find . -type f | sed 's|^\./||' | sort)
if [ ${#misses[@]} -gt 0 ]; then
  printf '  MISS  %s\n' "${misses[@]}"
  fail "${#misses[@]} file(s) wrong in $folder, first: ${misses[0]}"
fi

# record the source, then a checksum of every file
verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$signoff_dir/report.json") \
  || fail "cannot read $signoff_dir/report.json"
{
  echo "# Helena-CHN hand-off"
  echo "# commit $commit, tree clean apart from $renewed"
  echo "# $renewed $record_state, sha256 $record_sum"
  echo "# sign-off verdict $verdict ($signoff_dir/report.json)"
  echo "# written $(date -u '+%Y-%m-%d %H:%M UTC') by make release"
  echo "# check with: grep -v '^#' manifest.txt | sha256sum -c"
  (cd "$folder" && find . -type f ! -name 'manifest.txt*' | sed 's|^\./||' | sort | xargs sha256sum)
} > "$manifest.part"
mv "$manifest.part" "$manifest"
echo "release manifest: commit $commit, sign-off $verdict"
echo "release manifest: $(grep -vc '^#' "$manifest") files in $manifest"
echo "RELEASE MANIFEST PASS"
