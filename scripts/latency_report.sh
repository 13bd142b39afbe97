#!/usr/bin/env bash
# Channel latency report
set -euo pipefail
source "$(dirname "$0")/common.sh"

tag=latency
title=LATENCY
verdict_reason=0
build=build/checks/latency
bound=48
blocks=24
swaps=()
usage_text="usage: $0 [--bound CYCLES] [--blocks N] [--swap rtl/FILE.sv=build/checks/COPY.sv] [--build DIR]"

# read options
while [ $# -gt 0 ]; do
  case "$1" in
    --bound) bound=$2; shift 2 ;;
    --blocks) blocks=$2; shift 2 ;;
    --swap) swaps+=("$2"); shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) usage ;;
  esac
done

# check tools and kit models
need_tools verilator python3
need_kit_models

mkdir -p "$build"
rm -rf "$build/obj" "$build"/*.log

# list the RTL, with scratch copies swapped in
source scripts/rtl_files.sh

# build
echo "latency: building ${#files[@]} RTL files with $(verilator --version)"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module latency_tb -Mdir "$build/obj" \
    tests/latency/latency_tb.sv "${files[@]}" \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" -v "$sram" \
    > "$build/build.log" 2>&1; then
  grep -A3 "^%Error" "$build/build.log" | head -n 40 || true
  fail "Verilator could not build the testbench, see $build/build.log"
fi

# simulate
echo "latency: measuring $blocks blocks after power-on and after each of six resets, bound $bound cycles"
status=0
timeout 1800 "$build/obj/Vlatency_tb" +bound="$bound" +blocks="$blocks" > "$build/sim.log" 2>&1 || status=$?
grep -v "^- \|Reading \|Writing " "$build/sim.log" || true
[ "$status" = 0 ] || fail "the simulation ended with status $status"
if grep -q "^%Error\|Assertion failed" "$build/sim.log"; then
  fail "the design reported an error during the run"
fi
grep -q '^LATENCY PASS' "$build/sim.log" && ! grep -q '^LATENCY FAIL' "$build/sim.log" || fail "latency target missed or run incomplete, see $build/sim.log"
echo "latency: pass"
