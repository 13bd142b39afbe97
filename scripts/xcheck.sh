#!/usr/bin/env bash
# Four-state output check
set -euo pipefail
source "$(dirname "$0")/common.sh"

tag=xcheck
title=XCHECK
verdict_reason=0
build=build/checks/xcheck
bench=tests/xcheck/xcheck_tb.sv
cycles=4000
swaps=()
usage_text="usage: $0 [--cycles N] [--swap rtl/FILE.sv=build/checks/COPY.sv] [--bench FILE] [--build DIR]"

# read options
while [ $# -gt 0 ]; do
  case "$1" in
    --cycles) cycles=$2; shift 2 ;;
    --swap) swaps+=("$2"); shift 2 ;;
    --bench) bench=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) usage ;;
  esac
done

# check tools and kit models
need_tools iverilog vvp python3
icarus=$(iverilog -V 2>&1 | sed -n 1p)
case "$icarus" in
  *"version 13."*) ;;
  *) fail "Icarus Verilog 13 expected, found: $icarus" ;;
esac
need_kit_models

[ -f "$bench" ] || fail "missing bench $bench"
echo "xcheck: bench $bench"

mkdir -p "$build"
rm -f "$build"/*.vvp "$build"/*.log

# list the RTL, with scratch copies swapped in
source scripts/rtl_files.sh

# Move the memory declaration of the SRAM model ahead of its first use, in a
# run-time copy, because Icarus cannot elaborate the kit's model as it lies
# (mem is used in a $display before it is declared).
declaration='^ *reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];'
[ "$(grep -c "$declaration" "$sram")" = 1 ] || fail "SRAM model layout not as expected: $sram"
sed -e "/$declaration/d" \
    -e '/^ *reg  *csb0_reg;/i\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
    "$sram" > "$build/sram_model.v"
[ "$(diff "$sram" "$build/sram_model.v" | grep -c '^[<>]')" = 2 ] || fail "SRAM model copy differs by more than the moved line"
echo "xcheck: SRAM model $sram, read through $build/sram_model.v (declaration of mem moved up)"

# compile
echo "xcheck: compiling ${#files[@]} RTL files with $icarus"
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY= -s xcheck_tb -o "$build/xcheck.vvp" \
    "$bench" "${files[@]}" \
    -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" -l "$build/sram_model.v" \
    > "$build/compile.log" 2>&1; then
  grep -v "UNIT_DELAY undefined\|sorry: constant selects in always_\|cannot be synthesized in an always_ff" "$build/compile.log" | head -n 40 || true

  # show the source line behind each error
  { grep -o '^[^: ]*:[0-9]*: \(syntax error\|error\)' "$build/compile.log" || true; } | cut -d: -f1,2 | sort -u | head -n 10 |
    while IFS=: read -r file line; do
      if [ -f "$file" ]; then
        echo "  $file:$line: $(sed -n "${line}p" "$file" | sed 's/^ *//')"
      fi
    done
  fail "Icarus could not compile the design, see $build/compile.log"
fi

# Icarus notes that some always_* processes wake on a whole vector and that
# $error in always_ff cannot be synthesized; neither changes a result.
notes=$(grep -c "sorry: constant selects in always_\|cannot be synthesized in an always_ff" "$build/compile.log" || true)
echo "xcheck: $notes Icarus notes on process sensitivity and assertions in always_ff, see $build/compile.log"
grep -v "UNIT_DELAY undefined\|sorry: constant selects in always_\|cannot be synthesized in an always_ff" "$build/compile.log" | head -n 20 || true

# simulate
echo "xcheck: simulating one sweep, each reset alone and $cycles more cycles of traffic"
status=0
timeout 3600 vvp -n "$build/xcheck.vvp" +cycles="$cycles" > "$build/sim.log" 2>&1 || status=$?
grep -v "^VCD info" "$build/sim.log" || true
[ "$status" = 0 ] || fail "vvp ended with status $status"
if grep -q "^ERROR\|Assertion.*failed" "$build/sim.log"; then
  fail "the design reported an error during the run"
fi
grep -q '^XCHECK PASS$' "$build/sim.log" && ! grep -q '^XCHECK FAIL' "$build/sim.log" || fail "unknown control output or incomplete run, see $build/sim.log"
echo "xcheck: pass"
