#!/usr/bin/env bash
# usage: tools/equivalence.sh WORK NETLIST
# DESIGN_NAME, VERILOG_FILES, LIB_FILES and RESULTS_DIR come from the Makefile,
# CLOCK_PORTS names every clock port
set -euo pipefail

netlist=$(realpath "$2")
clocks=${CLOCK_PORTS:-core_clk}
budget=${EQUIVALENCE_BUDGET:-1800}
threads=${NUM_CORES:-4}
stages=${SYNTH_STAGES:-$RESULTS_DIR/stages}

# the checker refuses paths through links and inputs in its own folder
mkdir -p "$1"
work=$(realpath "$1")
rm -rf "$work/in"
mkdir -p "$work/in"

# synthesis stages guide the proof. Where the flow kept none, a second run of
# the synthesis script writes them, and its netlist is the same
if [[ ! -f $stages/hints.lec ]]; then
  stages=$work/synth/stages
  mkdir -p "$work/synth"
  sed 's|^synthesize .*|& -stages $::env(RESULTS_DIR)/stages|' tools/synth.tcl > "$work/synth/synth.tcl"
  RESULTS_DIR=$work/synth gatesyn "$work/synth/synth.tcl" > "$work/synth/1_synth.log" 2>&1
  if ! cmp -s "$work/synth/1_synth.v" "$RESULTS_DIR/1_synth.v"; then
    echo "equivalence: the stages come from a synthesis that differs from $RESULTS_DIR/1_synth.v"
  fi
fi
cp -r "$stages" "$work/in/stages"

# reference and netlist without the scan outputs, which the RTL ties low
libraries=()
liberty_list=""
for library in $LIB_FILES; do
  libraries+=(--lib "$(realpath "$library")")
  liberty_list+="${liberty_list:+, }'$(realpath "$library")'"
done
if ! gatesyn ref --top "$DESIGN_NAME" "${libraries[@]}" --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $VERILOG_FILES > "$work/ref.log" 2>&1; then
  tail -20 "$work/ref.log"
  echo "equivalence: FAIL, no reference ($2)"
  exit 4
fi
python3 scripts/drop_ports.py "$netlist" "$work/in/net.v" --top "$DESIGN_NAME" --port scan_out

clock_list=""
for clock in $clocks; do
  clock_list+="${clock_list:+, }'$clock'"
done
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN_NAME'"
  echo "verilog_design2_top: '$DESIGN_NAME'"
  echo "liberty_files: [$liberty_list]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$clock_list]"
  if [[ $clocks == *" "* ]]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
grep 'Verdict' "$work/eqcheck.out" || tail -5 "$work/eqcheck.out"
if ((status == 0)); then
  echo "equivalence: PASS ($2)"
else
  echo "equivalence: FAIL, exit $status ($2)"
fi
exit $status
