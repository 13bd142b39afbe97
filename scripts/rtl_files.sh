# RTL list for the own checks
#
# Sourced by the check scripts. Expects tag, swaps and fail to be set, and
# leaves the design.json files, with scratch copies swapped in, in files.

# list the RTL from design.json
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# swap in scratch copies, which must lie under build/
for swap in "${swaps[@]+"${swaps[@]}"}"; do
  original=${swap%%=*}
  copy=${swap#*=}
  case "$copy" in
    build/*) ;;
    *) fail "a swapped-in copy must lie under build/: $copy" ;;
  esac
  [ -f "$copy" ] || fail "missing swapped-in copy $copy"
  found=0
  for index in "${!files[@]}"; do
    if [ "${files[$index]}" = "$original" ]; then
      files[$index]=$copy
      found=1
    fi
  done
  [ "$found" = 1 ] || fail "$original is not in design.json"
  echo "$tag: using $copy in place of $original"
done

# check that every file is there
missing=0
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "$tag: missing RTL file $file"
    missing=1
  fi
done
[ "$missing" = 0 ] || fail "RTL incomplete"
