#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# a bank mutant of tests/cases/mutants, if named, gets the way 0 result SRAM case alone
mutant=${1:-}
if [ -n "$mutant" ]; then
  build=build/tb/bist_fault_$mutant
else
  build=build/tb/bist_fault
fi
mkdir -p "$build"

# cases, one of them with a wrong expectation
cases=tests/cases/bist_faults.txt
if [ ! -f "$cases" ] || ! grep -q '^result_way0 .* pass$' "$cases" || ! grep -q ' fail$' "$cases"; then
  echo "FAIL: $cases is missing, or lacks the result_way0 case or a case that must fail"
  exit 1
fi

# file list with the fault model
if [ "$(grep -c '^models/fakeram' tb/frc_slice_tb.f)" -ne 4 ]; then
  echo "FAIL: the file list does not name the four SRAM models"
  exit 1
fi
grep -v '^models/fakeram' tb/frc_slice_tb.f > "$build/files.f"
echo tests/cases/fakeram_fault.sv >> "$build/files.f"

# mutated bank copy
if [ -n "$mutant" ]; then
  script=tests/cases/mutants/$mutant.sed
  if [ ! -f "$script" ]; then
    echo "FAIL: no mutant $script"
    exit 1
  fi
  sed -f "$script" rtl/frc_bank.sv > "$build/frc_bank.sv"
  changed=$(diff rtl/frc_bank.sv "$build/frc_bank.sv" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "FAIL: $mutant changed $changed lines of rtl/frc_bank.sv instead of one"
    exit 1
  fi
  diff rtl/frc_bank.sv "$build/frc_bank.sv" | grep '^[<>]'
  sed -i "s#^rtl/frc_bank.sv\$#$build/frc_bank.sv#" "$build/files.f"
  if ! grep -q "^$build/frc_bank.sv\$" "$build/files.f"; then
    echo "FAIL: the file list does not name rtl/frc_bank.sv"
    exit 1
  fi
fi

# The runs take well under a second, so the C++ is compiled without optimization, which cuts
# the build from about 170 s to 40 s.
verilator --binary --timing --assert -j 4 -MAKEFLAGS OPT_FAST=-O0 -Wno-fatal -Wno-lint -Wno-style \
  --top-module frc_slice_tb --Mdir "$build/obj" -f "$build/files.f" > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/Vfrc_slice_tb" ]; then
  tail -20 "$build/build.log"
  echo "FAIL: bench build, see $build/build.log"
  exit 1
fi

# A run prints pass, bench-fail or broken. It is broken when it crashes, times out, ends on
# anything but a bench verdict, or plants its fault in another number of macros than asked for.
run_case() {
  local name=$1 target=$2 planted=$3 expected=$4
  local log=$build/$name.log
  timeout 120 "$build/obj/Vfrc_slice_tb" +test=bist +bist_expect=$expected +period_ns=0.943 \
    "+sram_fault=$target" > "$log" 2>&1
  local status=$?
  local last count
  last=$(grep -v -e '^- ' -e '^fault ' "$log" | tail -n 1)
  count=$(grep -c '^fault planted: ' "$log")
  if [ "$count" -ne "$planted" ]; then
    echo broken
  elif [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo pass
  elif [ $status -ne 124 ] && [ "$last" = "BENCH FAIL" ]; then
    echo bench-fail
  else
    echo broken
  fi
}

# mutant run
if [ -n "$mutant" ]; then
  read -r name target planted expected ending < <(grep '^result_way0 ' "$cases")
  result=$(run_case "$name" "$target" "$planted" "$expected")
  grep '^fault ' "$build/$name.log"
  case $result in
    bench-fail)
      echo "KILLED: $mutant, BIST missed the fault in $target"
      grep -m 2 '^ERROR' "$build/$name.log"
      exit 0;;
    pass)
      echo "SURVIVED: $mutant, BIST still flags the fault in $target with fail bits $expected"
      exit 1;;
    *)
      echo "FAIL: $mutant run broken, see $build/$name.log"
      exit 1;;
  esac
fi

# every case against its wanted ending
failed=0
runs=0
while read -r name target planted expected ending; do
  result=$(run_case "$name" "$target" "$planted" "$expected")
  if [ "$ending" = fail ] && [ "$result" = bench-fail ]; then
    echo "PASS: $name, fault in $target, fail bits $expected ends in BENCH FAIL as wanted"
    grep -m 2 '^ERROR' "$build/$name.log"
  elif [ "$ending" = pass ] && [ "$result" = pass ]; then
    echo "PASS: $name, fault in $target, fail bits $expected"
  else
    echo "FAIL: $name, fault in $target, fail bits $expected: wanted $ending, got $result, see $build/$name.log"
    grep -e '^ERROR' -e '%Error' "$build/$name.log" | head -5
    failed=1
  fi
  runs=$((runs + 1))
done < <(grep -v '^#' "$cases")
if [ "$runs" -eq 0 ]; then
  echo "FAIL: no case ran"
  failed=1
fi

exit $failed
