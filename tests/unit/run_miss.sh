#!/bin/sh
# Usage: tests/unit/run_miss.sh [RTL_DIR [PLUSARGS...]]
# MISS_UNIT_BUILD names the build folder (default build/miss/unit).
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
[ $# -gt 0 ] && shift
build=${MISS_UNIT_BUILD:-$root/build/miss/unit}
mkdir -p "$build"

verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module frc_miss_unit_tb --Mdir "$build/obj" \
  "$rtl/frc_pkg.sv" "$rtl/frc_clock_gate.sv" "$rtl/frc_sram.sv" "$rtl/frc_crc32.sv" \
  "$root/models/ICGx1_ASAP7_75t_L.sv" "$root/models/fakeram_256x128.sv" \
  "$root/models/fakeram7_256x32.sv" "$root/models/fakeram7_64x28.sv" \
  "$rtl"/frc_miss_*.sv \
  "$root/tests/unit/frc_miss_unit_tb.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

"$build/obj/Vfrc_miss_unit_tb" "$@" | tee "$build/run.log"
grep -q "miss handler unit test PASSED" "$build/run.log"
