#!/bin/bash
# tools/equiv.sh DIR TOP NETLIST STAGES "LIBERTY..." SOURCES...
# EQUIV_CLOCKS and EQUIV_RESETS (active low) name the clock and reset inputs.
set -euo pipefail
work=$1
top=$2
netlist=$3
stages=$4
liberty=$5
shift 5

# The checker refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
netlist=$(realpath "$netlist")
stages=$(realpath "$stages")
libs=()
for lib in $liberty; do
  libs+=(--lib "$lib")
done

# REFERENCE
# Scan outputs are stitched in layout and are no function of the RTL.
gatesyn ref --top "$top" "${libs[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# CANDIDATE
# The same ports as the reference: scan_out becomes an inner wire.
perl -0pe 's/(module\s+\w+\s*\()([^;]*?)\);/$1 . join(",", grep { !m{^\s*scan_out\s*$} } split(m{,}, $2)) . ");"/e;
  s/^(\s*)output(\s*\[[^\]]*\])?\s*scan_out;/$1wire$2 scan_out;/m' "$netlist" > "$work/in/net.v"
if ! grep -q 'wire .*scan_out;' "$work/in/net.v"; then
  echo "equivalence: no scan_out port found in $netlist" >&2
  exit 1
fi
cp -r "$stages" "$work/in/stages"

# Values that the RTL leaves open (x, undriven, full or parallel case) may
# take any value in the netlist; they are listed so that the log shows them.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi
clocks=$(for clock in ${EQUIV_CLOCKS:-clk}; do printf "'%s', " "$clock"; done | sed 's/, $//')
resets=$(for reset in ${EQUIV_RESETS:-rst_n}; do printf "%s: 0, " "$reset"; done | sed 's/, $//')

# JOB
lib_list=$(for lib in $liberty; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
reset: {$resets}
reset_cycles: ${EQUIV_RESET_CYCLES:-2}
constants: {scan_en: 0}
ignored_cells: [TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL]
hints: ['in/stages']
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
echo "equivalence: $netlist equals the RTL of $top"
