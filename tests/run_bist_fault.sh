#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/tb/bist_fault
mkdir -p "$build"

# the node store, free list and rare-port counters share the faulty macro: SRAMs 33 to 35
expected=E00000000

sed 's#^models/fakeram7_256x32.sv$#tests/cases/fakeram7_256x32_short.sv#' tb/frc_slice_tb.f > "$build/files.f"
if ! grep -q '^tests/cases/fakeram7_256x32_short.sv$' "$build/files.f"; then
  echo "FAIL: the file list does not name models/fakeram7_256x32.sv"
  exit 1
fi

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module frc_slice_tb --Mdir "$build/obj" -f "$build/files.f" > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/Vfrc_slice_tb" ]; then
  tail -20 "$build/build.log"
  echo "FAIL: bench build, see $build/build.log"
  exit 1
fi

timeout 120 "$build/obj/Vfrc_slice_tb" +test=bist +bist_expect=$expected +period_ns=0.943 > "$build/run.log" 2>&1
status=$?
last=$(grep -v '^- ' "$build/run.log" | tail -n 1)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
  echo "PASS: BIST reports SRAMs 33 to 35 failed with bits 0 and 1 shorted"
  exit 0
fi
grep -e '^ERROR' -e '%Error' "$build/run.log" | head -10
echo "FAIL: BIST did not report the shorted bits as expected, see $build/run.log"
exit 1
