#!/bin/bash
set -euo pipefail
level=$1
netlist=$2
work=$(mkdir -p "$3" && readlink -f "$3")
hints=$(readlink -f "$4")

# eqcheck refuses inputs in its working folder and paths through links, so
# everything goes one folder below a real path.
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$hints" "$work/in/hints"
gatesyn ref --top "$level" -o "$work/in/ref.v" --remove-port scan_out \
    ${BLACKBOX:+--blackbox $BLACKBOX} $(printf -- '--lib %s ' $LIBS) $RTL
python3 tools/drop_ports.py scan_out < "$netlist" > "$work/in/net.v"

libraries=$(printf "'%s', " $(readlink -f $LIBS))
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['in/hints']
threads: ${THREADS:-4}
budget_wall_s: 1800
report_json: report.json
JOB
cd "$work"
eqcheck --config job.yaml
