#!/usr/bin/env bash
# Timing model check against flat timing
set -euo pipefail
source "$(dirname "$0")/common.sh"

tag="model check"
title="MODEL CHECK"
build=build/checks/model
views=build/handoff
spef_dir=build/signoff/helena_chn/parasitics
database=build/flow/final.odb
tolerance=0.030
threads=2
modes=()
corners=()

usage_text="usage: $0 [--views DIR] [--spef-dir DIR] [--database DB.odb] [--mode func|shift]...
       [--corner NAME]... [--tolerance NS] [--threads N] [--build DIR]"

# read options
while [ $# -gt 0 ]; do
  case "$1" in
    --views) views=$2; shift 2 ;;
    --spef-dir) spef_dir=$2; shift 2 ;;
    --database) database=$2; shift 2 ;;
    --mode) modes+=("$2"); shift 2 ;;
    --corner) corners+=("$2"); shift 2 ;;
    --tolerance) tolerance=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ ${#modes[@]} -gt 0 ] || modes=(func shift)
[ ${#corners[@]} -gt 0 ] || corners=(ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95)

need_tools openroad sta
[ -f "$database" ] || fail "missing database $database"
mkdir -p "$build"

# run a flat and a model session for each mode and corner
misses=()
summary=()
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    echo "model check: $mode at $corner"
    table=$build/${mode}_$corner.txt
    rm -f "$table"
    # time the routed database in OpenROAD, the model alone in OpenSTA
    for side in flat model; do
      log=$build/${mode}_${corner}_$side.log
      tool=openroad
      [ "$side" = flat ] || tool=sta
      MODEL_SIDE=$side MODEL_MODE=$mode MODEL_CORNER=$corner MODEL_TABLE=$table \
        MODEL_DATABASE=$database MODEL_SPEF=$spef_dir/$corner.spef MODEL_SDC=$views/helena_chn.$mode.sdc \
        MODEL_LIB=$views/helena_chn_${mode}_$corner.lib MODEL_TOLERANCE=$tolerance \
        run_session "$tool" "$threads" scripts/model_check.tcl "$log"
      show_log "$log"
      [ "$status" = 0 ] || break
    done
    figure=$(grep "^Compared " "$log" || true)
    summary+=("$mode $corner: ${figure:-no comparison}")
    east=$(grep "^East lanes" "$log" || true)
    [ -z "$east" ] || summary+=("$mode $corner: $east")
    if [ "$status" != 0 ] || ! grep -q "^MODEL CHECK PASS" "$log"; then
      verdict=$(grep -m1 "^MODEL CHECK FAIL: " "$log" || echo "session ended with status $status and no verdict")
      misses+=("$mode $corner: ${verdict#MODEL CHECK FAIL: }")
    fi
  done
done

echo "model check summary:"
printf '  %s\n' "${summary[@]}"
give_verdict
