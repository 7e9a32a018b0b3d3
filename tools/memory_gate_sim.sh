#!/usr/bin/env bash
# usage: tools/memory_gate_sim.sh WORK BENCH FILE_LIST...
# PLATFORM_DIR comes from the caller, NUM_CORES caps the threads (at most 4),
# MEMORY_GATE_SEED picks the stimulus and MEMORY_GATE_CYCLES its length
set -euo pipefail

work=$1
bench=$2
shift 2
threads=${NUM_CORES:-4}
if ((threads > 4)); then
  threads=4
fi
seed=${MEMORY_GATE_SEED:-1}
cells=$PLATFORM_DIR/verilog/stdcell
mkdir -p "$work"

lists=()
for list in "$@"; do
  lists+=(-f "$list")
done

# the clock gate wrapper instantiates a kit cell, whose model needs the primitives
kit_models=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v")

plusargs=(+seed=$seed)
if [[ -n ${MEMORY_GATE_CYCLES:-} ]]; then
  plusargs+=(+cycles=$MEMORY_GATE_CYCLES)
fi

poppy sim "${lists[@]}" "$bench" "${kit_models[@]}" --top esu_beam2_lockstep_tb -nospecify --timescale 1ns/1ps \
  --threads "$threads" --seed "$seed" "${plusargs[@]}" 2>&1 | tee "$work/lockstep.log"
