#!/bin/bash
# tools/equiv_netlists.sh DIR TOP GOLDEN CANDIDATE "LIBERTY..."
# EQUIV_CLOCKS and EQUIV_RESETS (active low) name the clock and reset inputs,
# and EQUIV_CONSTANTS (NAME=VALUE) the inputs held through the proof, or
# none to hold no input.
set -euo pipefail
work=$1
top=$2
golden=$3
candidate=$4
liberty=$5

for netlist in "$golden" "$candidate"; do
  if [ ! -s "$netlist" ]; then
    echo "equivalence: no netlist $netlist" >&2
    exit 1
  fi
done
libs=()
for lib in $liberty; do
  if [ ! -s "$lib" ]; then
    echo "equivalence: no library $lib" >&2
    exit 1
  fi
  libs+=("$(realpath "$lib")")
done

# The checker refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$(realpath "$golden")" "$work/in/golden.v"
cp "$(realpath "$candidate")" "$work/in/candidate.v"

list() {
  printf "'%s', " "$@" | sed 's/, $//'
}
map() {
  local pairs=()
  for pair in "$@"; do
    pairs+=("${pair%%=*}: ${pair#*=}")
  done
  printf "%s, " "${pairs[@]}" | sed 's/, $//'
}
clocks=$(list ${EQUIV_CLOCKS:-clk})
resets=$(map $(for reset in ${EQUIV_RESETS:-rst_n}; do echo "$reset=0"; done))
held=${EQUIV_CONSTANTS:-scan_en=0}
if [ "$held" = none ]; then
  constants=""
else
  constants=$(map $held)
fi

# JOB
# Both designs start from the reset. The macros, the partition included, are
# boxes compared at their pins, and with two clocks the control rule is off.
cat > "$work/job.yaml" <<JOB
input_paths:
  - 'in/golden.v'
  - 'in/candidate.v'
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(list "${libs[@]}")]
mode: reset
golden_x: free
clock: [$clocks]
control_rule: off
reset: {$resets}
reset_cycles: ${EQUIV_RESET_CYCLES:-2}
constants: {$constants}
ignored_cells: [TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL]
report_json: report.json
log_file: equiv.log
threads: ${THREADS:-4}
budget_wall_s: ${EQUIV_WALL:-1800}
JOB

# PROOF
# Only exit 0 is a proof; 2 is no answer and fails like a difference.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -20 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: not proved (exit $status), see $work/run.log" >&2
  exit 1
fi
echo "equivalence: $candidate equals $golden with $held held"
