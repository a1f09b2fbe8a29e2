#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/tb/bench
tests=(workload bist reset bist_entry backpressure,max_rate collision,duplicate hot_bank,queue_timing ecc filters config drain lru,lru_timing)
mkdir -p "$build"

missing=0
for file in rtl/*.sv; do
  if ! grep -qx "$file" tb/frc_slice_tb.f; then
    echo "$file is not in tb/frc_slice_tb.f"
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module frc_slice_tb --Mdir "$build/obj" -f tb/frc_slice_tb.f > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/Vfrc_slice_tb" ]; then
  tail -20 "$build/build.log"
  echo "bench build failed, see $build/build.log"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi

passed=0
failed=0
total_start=$(date +%s.%N)
for test in "${tests[@]}"; do
  log=$build/$test.log
  start=$(date +%s.%N)
  timeout 300 "$build/obj/Vfrc_slice_tb" +test="$test" +period_ns=0.943 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # the simulator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-24s %-4s %6.1f s  %s\n' "$test" "$result" "$seconds" "$figures"
  if [ $result = FAIL ]; then
    grep -e '^ERROR' -e '%Error' -e 'Assertion' "$log" | head -5 | sed 's/^/    /'
  fi
done
printf 'all runs %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
