#!/usr/bin/env bash
# usage: tools/lock_lost_sim.sh WORK SOURCE_DIR CASES PERIOD_NS [TOP_NETLIST PARTITION_NETLIST]
# CASES 'bench' runs the copy's own bench runs instead. The design is the
# copy's RTL, or the two netlists where they are given, with scan_en held 0.
# LOCK_LOST_TESTS picks tests, NUM_CORES caps the threads at 4.
set -euo pipefail

work=$1
source_dir=$2
cases=$3
period=$4
top_netlist=${5:-}
partition_netlist=${6:-}
threads=${NUM_CORES:-4}
if ((threads > 4)); then
  threads=4
fi
memories=(${MEMORY_MODELS:-tb/fakeram_256x64.sv tb/fakeram7_256x32.sv})
directed=${LOCK_LOST_TB:-tests/lock_lost/lock_lost_tb.sv}
cells=$PLATFORM_DIR/verilog/stdcell
mkdir -p "$work"
work=$(cd "$work" && pwd)
if [[ $cases != bench ]]; then
  cases=$(cd "$cases" && pwd)
fi

if [[ -n $top_netlist && -z $partition_netlist ]]; then
  echo "lock_lost: a top netlist needs the partition's netlist"
  exit 1
fi

# the design
design=()
defines=()
if [[ -z $top_netlist ]]; then
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$source_dir/design.json" \
    > "$work/design.f"
  # the clock gate wrapper instantiates a kit cell, whose model needs the primitives
  design=(-f "$work/design.f" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v")
else
  # the kit models only the RVT cells, so the LVT ones are renamed copies
  mkdir -p "$work/cells"
  for model in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$work/cells/lvt_$(basename "$model")"
  done
  # the locked bench reads TARGETS from the package
  design=("$source_dir/rtl/esu_pkg.sv" "$top_netlist" "$partition_netlist" "$cells"/asap7sc7p5t_*.v "$cells/empty.v"
    "$work"/cells/lvt_*.v)

  # The flops keep their RTL names with the suffix of their cell mapping
  # (\u_executor.clear_step_limit$_SDFF_PP0_) and drive only QN.
  find_cell() {
    local pattern=$1
    local found
    found=$(grep -o -E "^ *[A-Za-z0-9_]+ +\\\\$pattern\\\$[^ ]* " "$top_netlist" | sed -E 's/^ *[A-Za-z0-9_]+ +//; s/ $//' | sort -u)
    if [[ $(printf '%s\n' "$found" | grep -c .) -ne 1 ]]; then
      echo "lock_lost: $top_netlist has $(printf '%s\n' "$found" | grep -c .) flops named $pattern" >&2
      return 1
    fi
    printf '%s\n' "$found"
  }
  locked_cell=${LOCK_LOST_LOCKED_CELL:-$(find_cell 'u_tracker\.u_loop_filter\.locked')}
  clear_cell=${LOCK_LOST_CLEAR_CELL:-$(find_cell 'u_executor\.clear_step_limit')}
  for cell in "$locked_cell" "$clear_cell"; do
    grep -q -F "$cell  (" "$top_netlist" || grep -q -F "$cell (" "$top_netlist" || {
      echo "lock_lost: no instance $cell in $top_netlist"
      exit 1
    }
  done
  {
    echo "// written by tools/lock_lost_sim.sh from $top_netlist"
    echo "\`define LOCKED_PROBE (!dut.$locked_cell .QN)"
    echo "\`define CLEAR_PROBE (!dut.$clear_cell .QN)"
  } > "$work/lock_lost_probes.svh"
  echo "lock_lost: probes $locked_cell and $clear_cell (QN, inverted)"
  defines=(+incdir+"$work" +define+LOCK_LOST_PROBES)
fi

# tests by name, or the copy's bench runs by their plusargs
tests=(${LOCK_LOST_TESTS:-})
declare -A bench_args=()
if [[ $cases == bench ]]; then
  tests=()
  while read -r args; do
    name=$(printf '%s\n' $args | sed -n -E 's/^\+test=//p; s/^\+seed=/seed/p' | paste -s -d _)
    tests+=("$name")
    bench_args[$name]=$args
  done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    "$source_dir/design.json")
elif ((${#tests[@]} == 0)); then
  for folder in "$cases"/*/; do
    tests+=("$(basename "$folder")")
  done
fi

failed=0
for name in "${tests[@]}"; do
  log=$work/$name.log
  status=0
  if [[ $name == coincide ]]; then
    pass='^COINCIDE PASS$'
    fail='^COINCIDE FAIL$'
    poppy sim "${design[@]}" "${memories[@]}" "${defines[@]}" "$directed" --top lock_lost_tb -nospecify \
      --timescale 1ns/1ps --threads "$threads" "+coincide=$cases/coincide" "+period_ns=$period" > "$log" 2>&1 || status=$?
  else
    pass='^BENCH PASS$'
    fail='^BENCH FAIL$'
    if [[ $cases == bench ]]; then
      plusargs=(${bench_args[$name]})
    else
      plusargs=("+test=$name" "+cases=$cases")
    fi
    poppy sim "${design[@]}" "${memories[@]}" "$source_dir/tb/esu_tb.sv" --top esu_tb -nospecify \
      --timescale 1ns/1ps --threads "$threads" "${plusargs[@]}" "+period_ns=$period" > "$log" 2>&1 || status=$?
  fi
  if ((status == 0)) && grep -q -E "$pass" "$log" && ! grep -q -E "$fail" "$log"; then
    echo "lock_lost $name: PASS"
  else
    first=$(grep -m 1 '^ERROR' "$log" || true)
    if ((status != 0)); then
      first="simulator exit $status; ${first:-$(grep -m 1 -i 'error' "$log" || tail -n 1 "$log")}"
    elif ! grep -q -E "$pass|$fail" "$log"; then
      first="no result line; ${first:-$(tail -n 1 "$log")}"
    fi
    echo "lock_lost $name: FAIL: $first"
    failed=1
  fi
done
exit $failed
