#!/bin/sh
# Usage: tests/unit/run_front.sh [RTL_DIR]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
build=$root/build/front/unit
mkdir -p "$build"

verilator --binary --timing -j 2 --assert -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module frc_front_unit_tb --Mdir "$build/obj" \
  "$rtl/frc_pkg.sv" "$rtl/frc_crc32.sv" \
  "$rtl/frc_front_reset.sv" "$rtl/frc_front_header.sv" "$rtl/frc_front_bist.sv" \
  "$rtl/frc_front_config.sv" "$rtl/frc_front_counters.sv" "$rtl/frc_front_slots.sv" \
  "$root/tests/unit/frc_front_unit_tb.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

"$build/obj/Vfrc_front_unit_tb" | tee "$build/run.log"
grep -q "front unit test PASSED" "$build/run.log"
