#!/usr/bin/env bash
# Four-state check on a late spectrum read
set -euo pipefail
cd "$(dirname "$0")/../../.."

case_dir=tests/cases/xcheck_late_read
scratch=build/cases/xcheck_late_read
rm -rf "$scratch"
mkdir -p "$scratch"

# make the late-read copy of the spectrum unit
patch --quiet -o - rtl/spec_acc.sv "$case_dir/spec_acc_late_read.patch" > "$scratch/spec_acc.sv"
echo "late read: $scratch/spec_acc.sv made from rtl/spec_acc.sv"

# Copy the bench without the block that sets dout1 unknown, and check that
# exactly that block of eight assignments went.
sed '/^  always @(posedge clk) begin$/,/^  end$/d' tests/xcheck/xcheck_tb.sv > "$scratch/xcheck_tb_held.sv"
removed=$(diff tests/xcheck/xcheck_tb.sv "$scratch/xcheck_tb_held.sv" | grep '^<' || true)
lines=$(echo "$removed" | grep -c . || true)
assignments=$(echo "$removed" | grep -c "dout1 = 'x;" || true)
if [ "$lines" != 11 ] || [ "$assignments" != 8 ]; then
  echo "late read: the bench copy lost $lines lines and $assignments assignments, 11 and 8 expected"
  exit 1
fi
echo "late read: $scratch/xcheck_tb_held.sv keeps dout1 between reads"

# Run the check on one bench and compare its verdict with the expected one
wrong=0
run_case() {
  local name=$1 expected=$2 bench=$3 verdict
  echo "== $name, $expected expected"
  if scripts/xcheck.sh --swap "rtl/spec_acc.sv=$scratch/spec_acc.sv" --bench "$bench" --build "$scratch/$name"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  [ "$verdict" = "$expected" ] || { echo "late read: $name gave $verdict"; wrong=$((wrong + 1)); }
}

# Check that a run went the expected way, so that a compile error or a
# time-out can't pass for the expected verdict
check_log() {
  local name=$1 pattern=$2 meaning=$3
  if ! grep -q "$pattern" "$scratch/$name/sim.log" 2> /dev/null; then
    echo "late read: $name shows no $meaning"
    wrong=$((wrong + 1))
  fi
}

run_case held PASS "$scratch/xcheck_tb_held.sv"
check_log held "ring read  0x8081 status 1 data 0x[0-9a-f]\{8\}$" "known answer to the spectrum read"
run_case unknown FAIL tests/xcheck/xcheck_tb.sv
check_log unknown "MISS .* ring_out = .* while ring_out_valid is high" "unknown ring answer"

if [ "$wrong" -gt 0 ]; then
  echo "late read: $wrong case(s) went wrong"
  exit 1
fi
echo "late read: every case gave its expected verdict"
