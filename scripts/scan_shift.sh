#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail
source "$(dirname "$0")/common.sh"

tag=scan_shift
title="SCAN SHIFT"
build=build/checks/scan_shift
seed=1
limit=900
positional=()
usage_text="usage: $0 [--build DIR] [--seed N] [--limit SECONDS] [NETLIST [CHAIN_LIST]]"

# read options
while [ $# -gt 0 ]; do
  case "$1" in
    --build) build=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    -*) usage ;;
    *) positional+=("$1"); shift ;;
  esac
done
[ "${#positional[@]}" -le 2 ] || usage
netlist=${positional[0]:-build/flow/final.v}
chain_list=${positional[1]:-build/flow/scan_chains.txt}

# check tools, kit models and inputs
need_tools iverilog vvp timeout
icarus=$(iverilog -V 2>&1 | sed -n 1p)
need_kit_models
[ -f tb/scan_shift_tb.sv ] || fail "missing testbench tb/scan_shift_tb.sv"
[ -s "$netlist" ] || fail "missing or empty netlist $netlist"
[ -s "$chain_list" ] || fail "missing or empty chain list $chain_list"
grep -q '^ *module  *helena_chn *(' "$netlist" || fail "no module helena_chn in $netlist"
echo "scan_shift: netlist $netlist"
echo "scan_shift: chain list $chain_list"

# read the expected lengths
lengths=()
clocks=()
line_number=0
while IFS= read -r line || [ -n "$line" ]; do
  line_number=$((line_number + 1))
  case "$line" in
    '#'*|'') continue ;;
  esac
  read -r word index clock length first last extra <<< "$line"
  if [ "$word" != chain ] || [ -z "$last" ] || [ -n "${extra:-}" ] ||
     ! [[ "$index" =~ ^[0-7]$ ]] || ! [[ "$length" =~ ^[1-9][0-9]*$ ]]; then
    fail "cannot read line $line_number of $chain_list: $line"
  fi
  [ -z "${lengths[$index]:-}" ] || fail "chain $index is listed twice in $chain_list"
  lengths[$index]=$length
  clocks[$index]=$clock
done < "$chain_list"
plusargs=()
total=0
longest=0
for index in 0 1 2 3 4 5 6 7; do
  [ -n "${lengths[$index]:-}" ] || fail "chain $index is missing from $chain_list"
  echo "scan_shift: chain $index on ${clocks[$index]}, ${lengths[$index]} flops listed"
  plusargs+=("+length$index=${lengths[$index]}")
  total=$((total + lengths[index]))
  [ "${lengths[$index]}" -le "$longest" ] || longest=${lengths[$index]}
done
cycles=$((longest + 64))
scan_flops=$(grep -cE '^ *sky130_fd_sc_hd__s(e)?df[a-z]*_[0-9]+ ' "$netlist" || true)
echo "scan_shift: $total flops listed in all, $scan_flops scan flops in the netlist"
[ "$scan_flops" -gt 0 ] || fail "no scan flops in $netlist"
[ "$scan_flops" = "$total" ] || fail "the chains list $total flops, the netlist has $scan_flops scan flops"

mkdir -p "$build"
rm -f "$build"/scan_shift.vvp "$build"/*.log

# Move the memory declaration of the SRAM model ahead of its first use,
# because Icarus cannot elaborate the kit's model as it lies. The copy also
# gets a time unit and stays quiet about the reads that shifting causes.
declaration='^ *reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];'
[ "$(grep -c "$declaration" "$sram")" = 1 ] || fail "SRAM model layout not as expected: $sram"
[ "$(grep -c '^ *parameter VERBOSE = 1 ;' "$sram")" = 1 ] || fail "SRAM model layout not as expected: $sram"
{
  echo '`timescale 1ns / 1ps'
  sed -e "/$declaration/d" \
      -e '/^ *reg  *csb0_reg;/i\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
      -e 's/^\( *parameter VERBOSE = \)1 ;/\10 ;/' \
      "$sram"
} > "$build/sram_model.v"
[ "$(diff "$sram" "$build/sram_model.v" | grep -c '^[<>]')" = 5 ] || fail "SRAM model copy differs by more than the edited lines"

# Compile. UNIT_DELAY gives every flop 1 ns from clock to output, so that a
# flop behind a clock gate or a deeper branch of the tree never takes its
# neighbour's new value at the same edge, as it can with zero delays.
echo "scan_shift: compiling with $icarus"
start=$SECONDS
status=0
timeout "$limit" iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$build/scan_shift.vvp" \
  tb/scan_shift_tb.sv "$netlist" \
  -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" -l "$build/sram_model.v" \
  > "$build/compile.log" 2>&1 || status=$?
[ "$status" != 124 ] || fail "compile timed out after $limit s, see $build/compile.log"
if [ "$status" != 0 ]; then
  head -n 40 "$build/compile.log"
  fail "Icarus could not compile the bench with the netlist (status $status), see $build/compile.log"
fi
warnings=$(grep -c -i 'warning' "$build/compile.log" || true)
echo "scan_shift: compiled in $((SECONDS - start)) s, $warnings warnings in $build/compile.log"
grep -i 'warning' "$build/compile.log" | sort | uniq -c | sort -rn | head -n 10 || true

# simulate
echo "scan_shift: shifting $cycles cycles, seed $seed"
start=$SECONDS
status=0
timeout "$limit" vvp -n "$build/scan_shift.vvp" +cycles="$cycles" +seed="$seed" "${plusargs[@]}" \
  > "$build/sim.log" 2>&1 || status=$?
sram_warnings='WARNING: Writing and reading addr0=.* simultaneously'
grep -v "^SCAN SHIFT \|$sram_warnings" "$build/sim.log" || true
echo "scan_shift: $(grep -c "$sram_warnings" "$build/sim.log" || true) SRAM model warnings of a read and a write to one address, which random shift data can cause"
[ "$status" != 124 ] || fail "simulation timed out after $limit s, see $build/sim.log"
[ "$status" = 0 ] || fail "vvp ended with status $status, see $build/sim.log"
echo "scan_shift: simulated in $((SECONDS - start)) s"
if grep -qi '^\(error\|fatal\)\|: error' "$build/sim.log"; then
  fail "the simulator reported an error, see $build/sim.log"
fi
verdict=$(grep '^SCAN SHIFT ' "$build/sim.log" || true)
case "$verdict" in
  'SCAN SHIFT PASS') echo "$verdict" ;;
  'SCAN SHIFT FAIL: '*) echo "$verdict"; exit 1 ;;
  *) fail "the testbench gave no verdict, see $build/sim.log" ;;
esac
