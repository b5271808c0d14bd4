#!/bin/bash
# Unit simulation of peak_refine and echo_out: refine_timing.sh RTL_FOLDER WORK_FOLDER
set -euo pipefail
rtl=$(realpath -m "$1")
work=$(realpath -m "$2")
command=${SIMULATE:?SIMULATE names no simulator}

rm -rf "$work"
mkdir -p "$work"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sources=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$rtl/clock_gate.sv" "$rtl/peak_refine.sv"
  "$rtl/echo_out.sv" "$PWD/tests/refine_timing/tb_refine_timing.sv")
for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "FAIL refine_timing: missing $source"
    exit 1
  fi
done

# The RTL carries no time unit, so one goes ahead of it.
echo '`timescale 1ns/1ps' > "$work/timescale.v"
printf '%s\n' "$work/timescale.v" "${sources[@]}" > "$work/files.f"

status=0
(cd "$work" && $command -f files.f --top tb_refine_timing --seed 1) > "$work/simulation.log" 2>&1 || status=$?
grep "^refine_timing:\|^FAIL refine_timing\|^PASS refine_timing" "$work/simulation.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^PASS refine_timing" "$work/simulation.log" \
    || grep -q "^FAIL refine_timing" "$work/simulation.log"; then
  grep -i "error" "$work/simulation.log" | head -12 || true
  echo "FAIL refine_timing: simulation ended with $status"
  exit 1
fi
