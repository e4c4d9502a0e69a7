#!/bin/bash
# ---------------------------------------------------------------------------
# equivalence.sh    eqcheck of a layout netlist against the RTL
# ---------------------------------------------------------------------------
# tools/equivalence.sh WORK_DIR NETLIST REFERENCE STAGES THREADS LIBRARIES..

set -euo pipefail
if [ $# -lt 6 ]; then
    echo "usage: tools/equivalence.sh WORK_DIR NETLIST REFERENCE STAGES THREADS LIBRARIES.." >&2
    exit 2
fi
work=$1 netlist=$2 reference=$3 stages=$4 threads=$5
shift 5

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp "$reference" "$work/in/ref.v"
cp "$reference.boxes" "$work/in/ref.v.boxes"
cp -r "$(realpath "$stages")" "$work/in/stages"
# An x of the RTL (an unreachable arm of a parallel choice, for one) may take
# any value in the netlist; the findings of the reference tell where.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$reference.findings"; then
    golden_x=dont_care
    echo "equivalence: the reference holds x values, so golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$reference.findings" | head -5
fi

libraries=""
for library in "$@"; do
    libraries="$libraries, '$(realpath "$library")'"
done

# Both clocks count; with two of them the pulse rule is off, so glitches and
# the crossing are left to the timing and crossing checks of sign-off.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rdma_retire'
verilog_design2_top: 'rdma_retire'
liberty_files: [${libraries#, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'tsclk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
report_json: 'report.json'
log_file: 'equivalence.log'
threads: $threads
budget_wall_s: 3600
JOB

cd "$work"
eqcheck --config job.yaml
