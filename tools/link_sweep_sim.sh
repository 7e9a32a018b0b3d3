#!/usr/bin/env bash
# usage: tools/link_sweep_sim.sh WORK SOURCE_DIR SWEEP [PLUSARG...]
# SOURCE_DIR is a patched copy (build/eco3/src, build/eco4/src) whose top is
# simulated with the bench's stub in place of its partition, SWEEP is f2 or f4,
# PLATFORM_DIR comes from the caller, NUM_CORES caps the threads (at most 4),
# LINK_SWEEP_TB names the bench's folder (tb/link_sweep, or a copy's).
# The log is WORK/SWEEP.log.
set -euo pipefail

work=$1
source_dir=$2
sweep=$3
shift 3
benches=${LINK_SWEEP_TB:-tb/link_sweep}
threads=${NUM_CORES:-4}
if ((threads > 4)); then
  threads=4
fi
mkdir -p "$work"

# the partition named in the copy's macro list, and the file that declares it
partition=$(python3 -c 'import json, sys; print([m for m in json.load(open(sys.argv[1]))["macros"] if not m.startswith("fakeram")][0])' \
  "$source_dir/design.json")
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$source_dir/design.json" > "$work/all.f"
declaring=$(grep -l "^module $partition\b" $(cat "$work/all.f"))
grep -v -x -F "$declaring" "$work/all.f" > "$work/top.f"
if [[ -z $declaring ]] || cmp -s "$work/all.f" "$work/top.f"; then
  echo "link_sweep: no file of $source_dir declares $partition"
  exit 1
fi

# the clock gate wrapper instantiates a kit cell, whose model needs the primitives
cells=$PLATFORM_DIR/verilog/stdcell
kit_models=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v")

status=0
poppy sim -f "$work/top.f" "${kit_models[@]}" "$benches/partition_stub.sv" "$benches/link_sweep_tb.sv" \
  +define+LINK_SWEEP_PARTITION="$partition" --top link_sweep_tb -nospecify --timescale 1ns/1ps \
  --threads "$threads" "+sweep=$sweep" "$@" > "$work/$sweep.log" 2>&1 || status=$?
grep -E '^SWEEP (F2|F4|LOST|COUNTS|PASS|FAIL)' "$work/$sweep.log" || true
if ((status != 0)); then
  echo "link_sweep: the simulator exited with $status"
  tail -n 20 "$work/$sweep.log"
  exit 1
fi
grep -q '^SWEEP PASS' "$work/$sweep.log"
