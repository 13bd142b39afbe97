# Shared pieces of the check scripts
#
# Sourced by the check scripts, which set tag, the prefix of their progress
# lines, title, the start of their verdict line, and usage_text.

# Work from the repository root
cd "$(dirname "${BASH_SOURCE[0]}")/.."

# Stop on a wrong call
usage() {
  echo "$usage_text"
  exit 2
}

# Stop with the failing verdict
fail() {
  echo "$tag: $*"
  if [ "${verdict_reason:-1}" = 1 ]; then
    echo "$title FAIL: $*"
  else
    echo "$title FAIL"
  fi
  exit 1
}

# Check the tools
need_tools() {
  local tool
  for tool in "$@"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
  done
}

# Check the kit's cell and SRAM models, leaving their paths in cells and sram
need_kit_models() {
  local model
  [ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
  cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
  sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
  for model in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
    [ -f "$model" ] || fail "missing kit model $model"
  done
}

# Run one OpenROAD or OpenSTA session, leaving its exit status in status
run_session() {
  local tool=$1 threads=$2 script=$3 log=$4 limit=${5:-1800}
  status=0
  timeout "$limit" "$tool" -no_init -no_splash -threads "$threads" -exit "$script" > "$log" 2>&1 || status=$?
}

# Show a session log without the tool's banner
hidden='^\[INFO\|^OpenROAD \|^Features \|^This program\|^license'
show_log() {
  grep -v "$hidden" "$1" || true
}

# Read a session's verdict from its status and last line, leaving the reason of a miss in reason
read_verdict() {
  local log=$1 status=$2 hint=${3:-} verdict
  verdict=$(tail -n 1 "$log")
  reason=""
  if [ "$status" = 0 ] && [ "$verdict" = "$title PASS" ]; then
    return 0
  fi
  case "$verdict" in
    "$title FAIL: "*) reason=${verdict#"$title FAIL: "} ;;
    *) reason="session ended with status $status and no verdict$hint" ;;
  esac
  return 1
}

# Show one corner's session and add its miss to misses
collect_corner() {
  local corner=$1 log=$2 status=$3
  show_log "$log"
  read_verdict "$log" "$status" || misses+=("$corner: $reason")
}

# Give one verdict over all the misses
give_verdict() {
  local joined
  if [ ${#misses[@]} -gt 0 ]; then
    joined=$(printf '%s; ' "${misses[@]}")
    echo "$title FAIL: ${joined%; }"
    exit 1
  fi
  echo "$title PASS"
}
