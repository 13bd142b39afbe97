#!/usr/bin/env bash
# Release manifest
set -euo pipefail
source "$(dirname "$0")/common.sh"

tag="release manifest"
title="RELEASE MANIFEST"
signoff_dir=build/signoff/helena_chn
folder=""
expected=()

usage_text="usage: $0 [--signoff DIR] FOLDER NAME...
       every NAME must be a file in FOLDER that is not empty"

# read options
while [ $# -gt 0 ]; do
  case "$1" in
    --signoff) signoff_dir=$2; shift 2 ;;
    -*) usage ;;
    *) if [ -z "$folder" ]; then folder=$1; else expected+=("$1"); fi; shift ;;
  esac
done
[ -n "$folder" ] && [ ${#expected[@]} -gt 0 ] || usage
[ -d "$folder" ] || fail "missing folder $folder"
manifest=$folder/manifest.txt
rm -f "$manifest"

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
commit=$(git rev-parse HEAD) || fail "not in a git checkout"
changed=$(git status --porcelain | wc -l)
tree="clean"
[ "$changed" = 0 ] || tree="$changed paths modified or untracked"
verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$signoff_dir/report.json") \
  || fail "cannot read $signoff_dir/report.json"
{
  echo "# Helena-CHN hand-off"
  echo "# commit $commit, tree $tree"
  git status --porcelain | sed 's/^/#   /'
  echo "# sign-off verdict $verdict ($signoff_dir/report.json)"
  echo "# written $(date -u '+%Y-%m-%d %H:%M UTC') by make release"
  echo "# check with: grep -v '^#' manifest.txt | sha256sum -c"
  (cd "$folder" && find . -type f ! -name 'manifest.txt*' | sed 's|^\./||' | sort | xargs sha256sum)
} > "$manifest.part"
mv "$manifest.part" "$manifest"
echo "release manifest: commit $commit, tree $tree, sign-off $verdict"
echo "release manifest: $(grep -vc '^#' "$manifest") files in $manifest"
echo "RELEASE MANIFEST PASS"
