#!/usr/bin/env bash
# usage: run.sh RTL_ROOT RECORDS FIRST_SEED LAST_SEED [CYCLES] [JOBS]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$1" && pwd)
records=$2
first=$3
last=$4
cycles=${5:-1000000}
jobs=${6:-4}
carriers=${CARRIERS:-8}
chain=${CHAIN:-0}
claim=${CLAIM:-0}
plusargs=${PLUSARGS:-}
work=${WORK:-$root/build/record_search_${records}_$carriers}

mode=random
if [ "$claim" != 0 ]; then
  mode=claim
elif [ "$chain" != 0 ]; then
  mode=chain
fi

# runs of other modes can share the build, so it is built under a lock
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
mkdir -p "$work"
(
  flock 9
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY=#0 \
    +define+RECORDS="$records" +define+CARRIERS="$carriers" --top-module record_search_tb -Mdir "$work/obj" -j "$jobs" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $(for f in $files; do echo "$root/$f"; done) \
    "$root/tb/sram_model.v" "$here/record_search_tb.sv" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
) 9> "$work/build.lock"

# both plans: random buffers, then each carrier's two buffers (claim mode sets its own plan, so it runs once)
plans="1 0"
if [ "$claim" != 0 ]; then
  plans="0"
fi
results=$work/results_$mode.txt
for plan in $plans; do
  seq "$first" "$last" | xargs -P "$jobs" -I{} "$work/obj/Vrecord_search_tb" +seed={} +cycles="$cycles" +random_buffers=$plan \
    +chain="$chain" +claim="$claim" $plusargs | grep -E '^RECORD' | sed "s/^/plan=$plan /"
done > "$results"

runs=$(grep -c 'RECORD_SEARCH' "$results" || true)
expected=$(( $(echo $plans | wc -w) * (last - first + 1) ))
if [ "$runs" -ne "$expected" ]; then
  echo "record search: $runs of $expected runs reported" >&2
  exit 1
fi
total() { grep -o " $1=[0-9]*" "$results" | awk -F= '{s += $2} END {print s + 0}'; }
most() { grep -o " $1=[0-9]*" "$results" | awk -F= '$2 > m {m = $2} END {print m + 0}'; }
echo "record search: $mode mode, $carriers carriers, $records records, $runs runs of $cycles cycles," \
  "$(total drops) bursts dropped for want of a record, longest hold $(most hold_max) cycles for a one-symbol burst" \
  "and $(most hold_any_max) for any burst ($(most tail_max) after its last symbol), at most $(most records_max) records" \
  "and $(most fifo_max) FIFO entries held at once, $(total fifo_drops) words dropped at a full FIFO," \
  "$(total claim_fails) failed claims"
