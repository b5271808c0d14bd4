#!/bin/bash
# Unit benches of a core reset at RAM write edges: reset_writes.sh RTL_FOLDER WORK_FOLDER
set -euo pipefail
rtl=$(realpath -m "$1")
work=$(realpath -m "$2")
command=${SIMULATE:?SIMULATE names no simulator}
benches=$PWD/tests/reset_writes
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

rm -rf "$work"
mkdir -p "$work"
status=0
expected=0

# bench top, expected cases, sources
run_bench() {
  local top=$1
  local cases=$2
  shift 2
  local log=$work/$top.log
  local source
  expected=$((expected + $(wc -w <<< "$cases")))
  for source in "$@"; do
    if [ ! -f "$source" ]; then
      echo "FAIL reset_writes: $top: missing $source"
      status=1
      return
    fi
  done
  printf '%s\n' "$@" > "$work/$top.f"

  local exit_code=0
  (cd "$work" && $command -f "$top.f" --top "$top") > "$log" 2>&1 || exit_code=$?
  grep "^reset_writes:\|^PASS reset_writes\|^FAIL reset_writes" "$log" || true
  if [ "$exit_code" -ne 0 ] || grep -q "^FAIL reset_writes" "$log"; then
    grep -i "error" "$log" | grep -v "^FAIL reset_writes\|^reset_writes:" | head -12 || true
    echo "FAIL reset_writes: $top ended with $exit_code"
    status=1
  fi
  local name
  for name in $cases; do
    if ! grep -q "^PASS reset_writes: $name\$" "$log"; then
      echo "FAIL reset_writes: $top: no PASS line for $name"
      status=1
    fi
  done
}

run_bench tb_code_server_reset \
  "normal_writes ram0_edge_enables_late ram1_edge_enables_late copy_edge_enables_late
   ram0_edge_write_side_late ram1_edge_write_side_late copy_edge_write_side_late" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$rtl/clock_gate.sv" "$rtl/code_server.sv" \
  "$benches/tb_code_server_reset.sv"

run_bench tb_acc_rmw_reset "rmw_normal rmw_bank1_row37_edge rmw_bank0_row90_edge" \
  "$rtl/acc_rmw.sv" "$benches/tb_acc_rmw_reset.sv"

passed=$(cat "$work"/*.log 2> /dev/null | grep -c "^PASS reset_writes" || true)
echo "reset_writes: $passed passed, $((expected - passed)) failed"
if [ "$status" -ne 0 ]; then
  exit 1
fi
