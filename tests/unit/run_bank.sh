#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/bank/unit"

ways_list=("$@")
if [ ${#ways_list[@]} -eq 0 ]; then
  ways_list=(4)
elif [ "${ways_list[0]}" = all ]; then
  ways_list=(3 4 5 6)
fi

sources=(
  "$root"/models/fakeram_256x128.sv
  "$root"/models/fakeram_256x64.sv
  "$root"/models/fakeram7_256x32.sv
  "$root"/models/fakeram7_64x28.sv
  "$root"/models/ICGx1_ASAP7_75t_L.sv
  "$root"/rtl/frc_pkg.sv
  "$root"/rtl/frc_secded_pkg.sv
  "$root"/rtl/frc_clock_gate.sv
  "$root"/rtl/frc_sram.sv
  "$root"/rtl/frc_secded_encode.sv
  "$root"/rtl/frc_secded_decode.sv
  "$root"/rtl/frc_bank_tag_check.sv
  "$root"/rtl/frc_bank_repair.sv
  "$root"/rtl/frc_bank_select.sv
  "$root"/rtl/frc_bank_bist.sv
  "$root"/rtl/frc_bank_lru.sv
  "$root"/rtl/frc_bank_queue.sv
  "$root"/rtl/frc_bank.sv
  "$root"/tests/unit/frc_bank_unit_tb.sv
)

status=0
for ways in "${ways_list[@]}"; do
  dir="$build/ways$ways"
  mkdir -p "$dir"
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module frc_bank_unit_tb -GWAYS="$ways" --Mdir "$dir/obj" -o frc_bank_unit_tb \
      "${sources[@]}" > "$dir/build.log" 2>&1; then
    echo "WAYS=$ways: build failed, see $dir/build.log"
    status=1
    continue
  fi
  if ! "$dir/obj/frc_bank_unit_tb" > "$dir/run.log" 2>&1; then
    status=1
  fi
  grep -E "FAIL|passed|Assertion|%Error" "$dir/run.log" | head -20 || true
  if ! grep -q "WAYS=$ways: [0-9]* passed, 0 failed" "$dir/run.log"; then
    echo "WAYS=$ways: no passing summary, see $dir/run.log"
    status=1
  fi
done
exit $status
