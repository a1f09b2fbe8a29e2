#!/usr/bin/env bash
# usage: scan_shift.sh bank|slice OUT_DIR CELLS NETLIST [BANK_NETLIST]
set -u

level=$1
out=$2
cells=$3
netlist=$4
bank_netlist=${5:-}
poppy=${POPPY:-poppy}
threads=${SCAN_THREADS:-2}
max_length=${SCAN_MAX_LENGTH:-600}
seed=${SCAN_SEED:-1}
limit=${SCAN_TIMEOUT:-600}

cd "$(dirname "$0")/.."
mkdir -p "$out"
rm -f "$out/shift.log" "$out/chains.rpt"

case $level in
  bank)
    top=frc_bank
    chains=10
    defines=()
    inputs=("$netlist")
    trace=()
    ;;
  slice)
    top=frc_slice
    chains=50
    defines=(+define+SCAN_SLICE)
    inputs=("$netlist" "$bank_netlist")
    trace=(--bank-netlist "$bank_netlist")
    ;;
  *)
    echo "scan shift FAIL: unknown level $level"
    exit 1
    ;;
esac

for file in "${inputs[@]}" "$cells"; do
  if [ -z "$file" ] || [ ! -f "$file" ]; then
    echo "scan shift FAIL: missing netlist or cell models: '$file'"
    exit 1
  fi
done

# timing checks are off, since the netlist runs without delays
start=$(date +%s)
timeout "$limit" "$poppy" sim --top scan_shift_tb --seed "$seed" --threads "$threads" --build-threads "$threads" \
  --cache "$out/cache" +notimingchecks "${defines[@]}" \
  tests/scan/scan_shift_tb.sv "${inputs[@]}" "$cells" models/ICGx1_ASAP7_75t_L.sv \
  models/fakeram_256x128.sv models/fakeram_256x64.sv models/fakeram7_256x32.sv models/fakeram7_64x28.sv \
  > "$out/shift.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -eq 124 ]; then
  echo "poppy did not finish within $limit s"
fi

python3 tests/scan/scan_chains.py --netlist "$netlist" --top $top "${trace[@]}" --chains $chains \
  --max-length "$max_length" --results "$out/shift.log" --exit-status $status --seconds $seconds \
  --report "$out/chains.rpt"
