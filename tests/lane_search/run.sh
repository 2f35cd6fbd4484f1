#!/usr/bin/env bash
# usage: run.sh RTL_ROOT RECORDS FIRST_SEED RUNS [CYCLES] [GAP]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$1" && pwd)
records=$2
first=$3
runs=$4
cycles=${5:-200000}
gap=${6:-10}
work=${WORK:-$root/build/lane_search_$records}

mkdir -p "$work"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+RECORDS="$records" --top-module lane_search_tb \
  -Mdir "$work/obj" -j 2 "$here/clock_gate_model.sv" "$root/rtl/ingress_lane.sv" "$here/lane_search_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

python3 "$here/search.py" "$work/obj/Vlane_search_tb" --first "$first" --runs "$runs" --cycles "$cycles" \
  --gap "$gap" --limit 34 --jobs "${JOBS:-4}"
