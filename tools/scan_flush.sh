#!/usr/bin/env bash
# usage: tools/scan_flush.sh WORK NETLIST [PARTITION_NETLIST...]
# DESIGN_NAME, LIB_FILES and PLATFORM_DIR come from the Makefile, CLOCK_PORTS
# names the clock ports that the shift clock drives, MEMORY_MODELS the macros
set -euo pipefail

work=$1
shift
netlists=("$@")
clocks=${CLOCK_PORTS:-core_clk}
memories=${MEMORY_MODELS:-tb/fakeram_256x64.sv tb/fakeram7_256x32.sv}
threads=${NUM_CORES:-4}
mkdir -p "$work"

# chains from the netlists
clock_options=()
for clock in $clocks; do
  clock_options+=(--clock "$clock")
done
structure=0
python3 scripts/scan_chains.py "${netlists[@]}" --top "$DESIGN_NAME" --liberty $LIB_FILES "${clock_options[@]}" \
  --wrapper "$work/scan_dut.sv" --plusargs "$work/chains.f" --json "$work/chains.json" \
  | tee "$work/chains.log" || structure=1
chains=$(sed -n 's/^+chains=//p' "$work/chains.f")

# the kit models only the RVT cells, so the LVT ones are renamed copies
cells=$PLATFORM_DIR/verilog/stdcell
mkdir -p "$work/cells"
for model in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$work/cells/lvt_$(basename "$model")"
done

# shift a pattern through every chain at once
{
  echo tb/scan/scan_flush_tb.sv
  echo "$work/scan_dut.sv"
  printf '%s\n' "${netlists[@]}" $memories
  ls "$cells"/asap7sc7p5t_*.v "$cells"/empty.v "$work"/cells/lvt_*.v
} > "$work/files.f"
simulation=0
poppy sim -f "$work/files.f" -f "$work/chains.f" --top scan_flush_tb -G CHAINS="$chains" \
  -nospecify --timescale 1ns/10ps --threads "$threads" 2>&1 | tee "$work/flush.log" || simulation=1
grep -q '^SCAN PASS' "$work/flush.log" || simulation=1

if ((structure || simulation)); then
  echo "scan flush: FAIL (${netlists[0]})"
  exit 1
fi
echo "scan flush: PASS (${netlists[0]})"
