#!/bin/bash
# Equivalence of the flow's last netlist against the RTL

# Scan is compared in functional mode. scan_en is held at 0, and the scan
# outputs, which the RTL ties low, are taken off both designs.
set -euo pipefail

: "${EQUIV_RTL:?}" "${EQUIV_NETLIST:?}" "${EQUIV_STAGES:?}" "${EQUIV_DIR:?}" "${EQUIV_WALL_S:?}"
top=${SYNTH_TOP:-mudbanker_sar}
threads=${SYNTH_THREADS:-4}

# eqcheck refuses paths through links and inputs in its own folder: work in
# the real folder, with the inputs one folder below
rm -rf "$EQUIV_DIR"
mkdir -p "$EQUIV_DIR/in"
work=$(readlink -f "$EQUIV_DIR")
project=$(pwd)

libs=()
for lib in $KIT_LIB_SLOW $KIT_MACRO_LIBS_SLOW; do
  libs+=(--lib "$lib")
done
parameters=()
for assignment in $SYNTH_PARAMETERS; do
  parameters+=(-G "$assignment")
done

# Reference: the RTL without its scan outputs
gatesyn ref --top "$top" "${parameters[@]}" "${libs[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQUIV_RTL >"$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# Candidate: the netlist with scan_out turned into a plain wire
python3 - "$EQUIV_NETLIST" "$work/in/net.v" "$top" <<'EOF'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("equiv: no scan_out declaration in " + source)
open(target, "w").write(text)
EOF

cp -r "$project/$EQUIV_STAGES" "$work/in/stages"

liberty=$(for lib in $KIT_LIB_SLOW $KIT_MACRO_LIBS_SLOW; do printf "'%s', " "$lib"; done)
cat >"$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['fab_clk', 'line_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $EQUIV_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
set +e
eqcheck --config job.yaml >run.log 2>&1
status=$?
set -e
tail -5 run.log
case $status in
  0) echo "equivalence: PASS" ;;
  1) echo "equivalence: FAIL, the netlist differs from the RTL (see $EQUIV_DIR/run.log)" ;;
  2) echo "equivalence: FAIL, no answer within the budget (see $EQUIV_DIR/run.log)" ;;
  *) echo "equivalence: FAIL, eqcheck exit $status (see $EQUIV_DIR/run.log)" ;;
esac
exit $status
