#!/usr/bin/env bash
# Usage: [SEEDS=FIRST..LAST] [WINDOW=N] [MODE=random|spaced] [PLUSARGS=...] tests/rate/run_rate.sh [SEED ...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/rate
binary=$build/obj/Vfrc_rate_tb
window=${WINDOW:-10000}
mode=${MODE:-random}
name=${NAME:-$mode}
jobs=${JOBS:-2}
mkdir -p "$build"

if [ $# -gt 0 ]; then
  seeds="$*"
else
  seeds=${SEEDS:-1..40}
fi
if [[ $seeds =~ ^([0-9]+)\.\.([0-9]+)$ ]]; then
  seeds=$(seq "${BASH_REMATCH[1]}" "${BASH_REMATCH[2]}")
fi
seeds=$(echo $seeds)
if [ -z "$seeds" ]; then
  echo "no seeds given"
  exit 1
fi

# the slice's sources are those of the released testbench without its own files
sources=$(grep -v '^tb/' tb/frc_slice_tb.f)
if [ -z "$sources" ]; then
  echo "no sources in tb/frc_slice_tb.f"
  exit 1
fi
stale=0
for file in $sources tests/rate/frc_rate_tb.sv; do
  if [ ! -x "$binary" ] || [ "$file" -nt "$binary" ]; then
    stale=1
  fi
done
if [ $stale -ne 0 ]; then
  start=$(date +%s)
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module frc_rate_tb --Mdir "$build/obj" $sources tests/rate/frc_rate_tb.sv > "$build/build.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$binary" ]; then
    tail -20 "$build/build.log"
    echo "rate bench build failed, see $build/build.log"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"
fi

# two runs at a time
start=$(date +%s)
running=0
for seed in $seeds; do
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  log=$build/$name-$seed.log
  ( timeout 900 "$binary" +seed="$seed" +window="$window" +miss_mode="$mode" ${PLUSARGS:-} > "$log" 2>&1
    echo "exit $?" >> "$log" ) &
  running=$((running + 1))
done
wait
seconds=$(( $(date +%s) - start ))

failed=0
figures=""
under=""
for seed in $seeds; do
  log=$build/$name-$seed.log
  line=$(grep -E '^seed [0-9]+ cycles ' "$log" | tail -n 1)
  if ! grep -qx 'exit 0' "$log" || [ -z "$line" ] || grep -q -e 'RATE FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    failed=$((failed + 1))
    echo "seed $seed FAIL, see $log"
    grep -m 3 -e 'RATE FAIL' -e '%Error' -e 'Assertion' "$log" | sed 's/^/    /'
    continue
  fi
  echo "$line"
  rate=$(echo "$line" | awk '{print $8}')
  figures="$figures $rate"
  if awk -v rate="$rate" 'BEGIN { exit !(rate < 1000) }'; then
    under="$under $seed"
  fi
done

echo "$figures" | awk -v mode="$mode" -v window="$window" -v seconds="$seconds" -v under="$under" '{
  if (NF == 0) { exit }
  worst = $1; best = $1; sum = 0
  for (i = 1; i <= NF; i++) { sum += $i; if ($i < worst) worst = $i; if ($i > best) best = $i }
  count = split(under, list, " ")
  printf "mode %s, window %d cycles, %d seeds: worst %.1f, mean %.2f, best %.1f lookups per 1000 cycles\n", \
    mode, window, NF, worst, sum / NF, best
  printf "%d seeds under 1000:%s\n", count, under
  printf "runs took %d s\n", seconds
}'
if [ $failed -ne 0 ]; then
  echo "$failed runs failed"
  exit 1
fi
