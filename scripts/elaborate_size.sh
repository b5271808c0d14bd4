#!/bin/bash
# Elaborates the testbench with the design at another size: elaborate_size.sh SIZE FOLDER [SOURCES]
# SOURCES holds rtl/ and tb/, the checkout's own by default.
set -euo pipefail
size=$1
folder=$2
sources=${3:-.}

# RTL copy with every default of PHOTONS_PER_SWEEP set to the size
rm -rf "$folder"
mkdir -p "$folder/rtl"
sized=0
for file in "$sources"/rtl/*.sv; do
  [ "$(basename "$file")" = tdc_4ch.sv ] && continue
  sed "s/\(parameter int PHOTONS_PER_SWEEP = \)[0-9]*$/\1$size/" "$file" > "$folder/rtl/$(basename "$file")"
  if grep -q "parameter int PHOTONS_PER_SWEEP" "$file"; then
    sized=$((sized + 1))
  fi
done
set_count=$(grep -l "parameter int PHOTONS_PER_SWEEP = $size$" "$folder"/rtl/*.sv | wc -l)
if [ "$set_count" -ne "$sized" ]; then
  echo "FAIL size $size set in $set_count of $sized files"
  exit 1
fi

# Kit models of the RAMs and the clock-gate cell, the TDC's own model
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=()
for model in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
    RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  models+=(-v "$kit/sg13g2_sram/verilog/$model.v")
done
models+=(-v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")

if verilator --lint-only --timing -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module tb_coruh_corr "${models[@]}" "$sources/tb/tdc_4ch_model.sv" "$folder"/rtl/*.sv \
    "$sources/tb/corr_ref_pkg.sv" "$sources/tb/tb_coruh_corr.sv" > "$folder/elaborate.log" 2>&1; then
  echo "PASS size $size elaborates"
else
  grep "%Error\|%Warning" "$folder/elaborate.log" | head -20
  echo "FAIL size $size does not elaborate"
  exit 1
fi
