#!/usr/bin/env bash
# usage: replay.sh TRACE.vcd WORK_DIR [CARRIERS]
# Replays the port input of a records_check trace on the real block
# (replay_tb.sv) and compares every lane's record count, step by step, with
# the trace's.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
trace=$1
work=$2
carriers=${3:-8}

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
mkdir -p "$work"
if [ ! -x "$work/obj_$carriers/Vreplay_tb" ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY=#0 \
    +define+CARRIERS="$carriers" --top-module replay_tb -Mdir "$work/obj_$carriers" -j 2 \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $(for f in $files; do echo "$root/$f"; done) \
    "$root/tb/sram_model.v" "$here/replay_tb.sv" > "$work/build_$carriers.log" 2>&1 || { tail -20 "$work/build_$carriers.log"; exit 1; }
fi
python3 "$here/trace2vec.py" "$trace" "$work/replay.vec" --counts > "$work/trace_counts.txt"
grep -v '^RC' "$work/trace_counts.txt" || true
"$work/obj_$carriers/Vreplay_tb" +vec="$work/replay.vec" | grep '^RC' > "$work/replay_counts.txt"
steps=$(grep -c '^RC' "$work/trace_counts.txt")
# the trace's first three steps precede the core reset's end and are not compared
if diff <(grep '^RC' "$work/trace_counts.txt" | sed -n "4,${steps}p") \
        <(cut -d' ' -f1-$((carriers + 2)) "$work/replay_counts.txt" | sed -n "4,${steps}p") > "$work/diff.txt"; then
  echo "replay: record counts of all $carriers lanes agree in steps 3 to $((steps - 1))"
else
  echo "replay: record counts differ:"
  head -20 "$work/diff.txt"
  exit 1
fi
