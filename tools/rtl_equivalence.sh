#!/usr/bin/env bash
# usage: tools/rtl_equivalence.sh WORK GOLDEN_TOP GOLDEN_LIST REVISED_TOP REVISED_LIST
# GOLDEN_LIST and REVISED_LIST name the source files, one a line. LIB_FILES,
# SYNTH_DONT_USE_CELLS and SDC_FILE come from the caller, CLOCK_PORTS names
# every clock port, and EQUIVALENCE_BOXES lists modules kept as black boxes,
# each GOLDEN_NAME=REVISED_NAME.
set -euo pipefail

golden_top=$2
golden_list=$(realpath "$3")
revised_top=$4
revised_list=$(realpath "$5")
clocks=${CLOCK_PORTS:-core_clk}
budget=${EQUIVALENCE_BUDGET:-1800}
threads=${NUM_CORES:-4}
if ((threads > 4)); then
  threads=4
fi

# the checker refuses paths through links and inputs in its own folder
mkdir -p "$1"
work=$(realpath "$1")
rm -rf "$work/in"
mkdir -p "$work/in"

libraries=()
liberty_list=""
for library in $LIB_FILES; do
  libraries+=(--lib "$(realpath "$library")")
  liberty_list+="${liberty_list:+, }'$(realpath "$library")'"
done
dont_use=()
read -r -a patterns <<< "$SYNTH_DONT_USE_CELLS"
for pattern in "${patterns[@]}"; do
  dont_use+=(--dont-use "$pattern")
done
golden_boxes=()
revised_boxes=()
renames=()
for pair in ${EQUIVALENCE_BOXES:-}; do
  golden_boxes+=(--blackbox "${pair%%=*}")
  revised_boxes+=(--blackbox "${pair#*=}")
  renames+=(-e "s/\\<${pair%%=*}\\>/${pair#*=}/g")
done

# The checker takes no RTL as the candidate, so both RTLs are proved against
# one netlist synthesized from the revised RTL, with its stages as hints.
if ! gatesyn --top "$revised_top" "${libraries[@]}" --sdc "$SDC_FILE" --sdc-dir /opt/signoff "${dont_use[@]}" \
  --same-polarity --registers keep "${revised_boxes[@]}" --stages "$work/in/stages" --threads "$threads" \
  -o "$work/in/net.v" -f "$revised_list" > "$work/synth.log" 2>&1; then
  tail -20 "$work/synth.log"
  echo "rtl_equivalence: FAIL, no netlist of $revised_top"
  exit 4
fi

for side in golden revised; do
  if [[ $side == golden ]]; then
    top=$golden_top
    list=$golden_list
    boxes=("${golden_boxes[@]}")
  else
    top=$revised_top
    list=$revised_list
    boxes=("${revised_boxes[@]}")
  fi
  if ! gatesyn ref --top "$top" "${libraries[@]}" "${boxes[@]}" --findings "$work/in/$side.findings" \
    -o "$work/in/$side.v" -f "$list" > "$work/$side.ref.log" 2>&1; then
    tail -20 "$work/$side.ref.log"
    echo "rtl_equivalence: FAIL, no reference of $top"
    exit 4
  fi
done

# the golden's boxes take the revised names, so that the checker pairs them
if ((${#renames[@]})); then
  sed -i "${renames[@]}" "$work/in/golden.v" "$work/in/golden.v.boxes"
fi

clock_list=""
for clock in $clocks; do
  clock_list+="${clock_list:+, }'$clock'"
done

failed=0
for side in golden revised; do
  top=$golden_top
  if [[ $side == revised ]]; then
    top=$revised_top
  fi
  {
    echo "input_paths:"
    echo "  - ['in/$side.v', 'in/$side.v.boxes']"
    echo "  - ['in/net.v', 'in/$side.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$revised_top'"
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
    echo "report_json: '$side.json'"
    echo "log_file: '$side.eqcheck.log'"
  } > "$work/$side.yaml"

  status=0
  (cd "$work" && eqcheck --config "$side.yaml") > "$work/$side.out" 2>&1 || status=$?
  grep -h 'Verdict' "$work/$side.out" || tail -5 "$work/$side.out"
  echo "rtl_equivalence: $side $top against the netlist of $revised_top: exit $status"
  if ((status != 0)); then
    failed=1
  fi
done

if ((failed)); then
  echo "rtl_equivalence: FAIL"
  exit 1
fi
echo "rtl_equivalence: PASS, $golden_top and $revised_top"
