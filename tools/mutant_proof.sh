#!/bin/bash
set -euo pipefail
top=$1
patch_file=$(readlink -f "$2")
work=$(mkdir -p "$3" && readlink -f "$3")

# MUTATED COPY
# The patch names files under rtl/, which are copied whole so that RTL keeps its paths.
rm -rf "$work/in" "$work/copy"
mkdir -p "$work/in" "$work/copy"
cp -r rtl "$work/copy/rtl"
patch -s -d "$work/copy" -p1 < "$patch_file"
if cmp -s <(cat $RTL) <(cd "$work/copy" && cat $RTL); then
    echo "mutant_proof: $2 changes none of the RTL files" >&2
    exit 1
fi

# REFERENCE AND MUTATED NETLIST
# eqcheck takes only a netlist as its second design, so the mutated copy goes through the
# project's synthesis script, whose hints pair the registers.
sdc=$(readlink -f "$SDC")
gatesyn ref --top "$top" -o "$work/in/ref.v" $(printf -- '--lib %s ' $LIBS) $RTL
(cd "$work/copy" && gatesyn "$OLDPWD/tools/synth.tcl" top="$top" out="$work/synth" sdc="$sdc" \
    threads="${THREADS:-4}" $(printf 'files=%s ' $RTL)) > "$work/synth.log" 2>&1
cp "$work/synth/synth.v" "$work/in/net.v"
cp -r "$work/synth/hints" "$work/in/hints"

# JOB
libraries=$(printf "'%s', " $(readlink -f $LIBS))
constants=${CONSTANTS:+"constants: {$CONSTANTS}"}
reset=${RESET:+"reset: {$RESET}"}
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: ${MODE:-replace}
$reset
reset_cycles: ${RESET_CYCLES:-4}
${UNSET:+unset_registers: $UNSET}
golden_x: free
coarse_cells: true
clock: [${CLOCKS:-'clk'}]
control_rule: off
$constants
ignored_cells: ['TAPCELL_ASAP7_75t_R']
threads: ${THREADS:-4}
budget_wall_s: ${BUDGET:-900}
hints: ['in/hints']
report_json: report.json
JOB
cd "$work"
eqcheck --config job.yaml
