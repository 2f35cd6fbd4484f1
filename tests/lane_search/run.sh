#!/usr/bin/env bash
# usage: run.sh RTL_ROOT RECORDS FIRST_SEED LAST_SEED [CYCLES] [GAP]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$1" && pwd)
records=$2
first=$3
last=$4
cycles=${5:-100000}
gap=${6:-10}
work=${WORK:-$root/build/lane_search_$records}

mkdir -p "$work"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+RECORDS="$records" --top-module lane_search_tb \
  -Mdir "$work/obj" -j 2 "$here/clock_gate_model.sv" "$root/rtl/ingress_lane.sv" "$here/lane_search_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

# five traffic mixes: free framing, aborts at the claim answer or during the claim, held starts, disabled entries and failed claims
mixes=("+pgrant=5 +psob=30 +peob=20"
       "+pgrant=10 +pac=70 +por=10 +phold=70 +psob=60 +peob=20"
       "+pgrant=5 +pac=50 +por=0 +phold=50"
       "+pgrant=10 +pac=30 +por=40 +phold=30 +psob=50 +peob=30"
       "+pgrant=3 +psob=40 +peob=10 +pdis=5 +pfail=5")
for seed in $(seq "$first" "$last"); do
  for mix in "${mixes[@]}"; do
    echo "$mix $("$work/obj/Vlane_search_tb" +bimodal=0 $mix +gap="$gap" +seed="$seed" +cycles="$cycles" +maxwait=0 +limit=1000 | grep '^DONE')"
  done
done > "$work/results.txt"

runs=$(grep -c 'DONE' "$work/results.txt" || true)
expected=$(( (last - first + 1) * ${#mixes[@]} ))
if [ "$runs" -ne "$expected" ]; then
  echo "lane search: $runs of $expected runs reported" >&2
  exit 1
fi
errors=$(grep -o 'errors=[0-9]*' "$work/results.txt" | awk -F= '{s += $2} END {print s}')
hold=$(grep -o 'max_hold=[0-9]*' "$work/results.txt" | awk -F= '$2 > m {m = $2} END {print m}')
fifo=$(grep -o 'max_fifo=[0-9]*' "$work/results.txt" | awk -F= '$2 > m {m = $2} END {print m}')
echo "lane search: $records records, $runs runs of $cycles cycles, $errors errors, longest hold after a burst's end $hold cycles, at most $fifo FIFO entries"
test "$errors" -eq 0
