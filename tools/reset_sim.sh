#!/usr/bin/env bash
# usage: tools/reset_sim.sh WORK [PARTITION_NETLIST]
# PLATFORM_DIR comes from the Makefile, MEMORY_MODELS names the macro models,
# RESET_RTL a changed copy of rtl/ and RESET_TB of tb/reset/ to run instead,
# RESET_TOP_NETLIST a top netlist to run around PARTITION_NETLIST,
# RESET_ORDERS the top's reset orders, each 'together' or a plusarg NAME=VALUE,
# and RESET_PLUSARGS plusargs for every run, such as a grade's +period_ns
set -euo pipefail

work=$1
netlist=${2:-}
rtl=${RESET_RTL:-rtl}
benches=${RESET_TB:-tb/reset}
orders=(${RESET_ORDERS:-})
plusargs=(${RESET_PLUSARGS:-})
threads=${NUM_CORES:-4}
cells=$PLATFORM_DIR/verilog/stdcell
memories=(${MEMORY_MODELS:-tb/fakeram_256x64.sv tb/fakeram7_256x32.sv})
mkdir -p "$work"

sources() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1" \
    | sed "s|^rtl/|$rtl/|"
}

failed=0
run() {
  local name=$1
  local top=$2
  shift 2
  local status=0
  poppy sim "$@" "${plusargs[@]}" --top "$top" -nospecify --timescale 1ns/1ps --threads "$threads" 2>&1 \
    | tee "$work/$name.log" || status=$?
  if ((status == 0)) && grep -q '^RESET PASS' "$work/$name.log" && ! grep -q 'RESET FAIL' "$work/$name.log"; then
    echo "reset $name: PASS"
  else
    echo "reset $name: FAIL"
    failed=1
  fi
}

# the clock gate wrapper instantiates a kit cell, whose model needs the primitives
kit_models=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v")

# the top once, or once in each reset order
top_runs() {
  local name=$1
  shift
  if ((${#orders[@]} == 0)); then
    run "$name" esu_reset_tb "$@"
    return
  fi
  for order in "${orders[@]}"; do
    if [[ $order == together ]]; then
      run "${name}_together" esu_reset_tb "$@"
    else
      run "${name}_${order/=/_}" esu_reset_tb "$@" "+$order"
    fi
  done
}

sources design.json > "$work/esu.f"
top_runs esu -f "$work/esu.f" "$benches/esu_reset_tb.sv" "${memories[@]}" "${kit_models[@]}"

sources designs/esu_beam.json > "$work/esu_beam.f"
run esu_beam esu_beam_reset_tb -f "$work/esu_beam.f" "$benches/esu_beam_reset_tb.sv" "${memories[@]}" \
  "${kit_models[@]}"

# the kit models only the RVT cells, so the LVT ones are renamed copies
if [[ -n $netlist ]]; then
  mkdir -p "$work/cells"
  for model in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$work/cells/lvt_$(basename "$model")"
  done
  run esu_beam_netlist esu_beam_reset_tb "$netlist" "$benches/esu_beam_reset_tb.sv" "${memories[@]}" \
    "$cells"/asap7sc7p5t_*.v "$cells/empty.v" "$work"/cells/lvt_*.v

  # the top's final netlist around the partition's, where RESET_TOP_NETLIST names it
  if [[ -n ${RESET_TOP_NETLIST:-} ]]; then
    top_runs esu_netlist "$RESET_TOP_NETLIST" "$netlist" "$benches/esu_reset_tb.sv" "${memories[@]}" \
      "$cells"/asap7sc7p5t_*.v "$cells/empty.v" "$work"/cells/lvt_*.v
  fi
fi

exit $failed
