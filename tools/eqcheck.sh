#!/bin/bash
# Layout netlist against the RTL
set -euo pipefail

netlist=$(realpath "$1")
work=$(realpath -m "$2")
stages=$(realpath "$SYNTH_DIR/stages")

# Gather inputs one folder below the job, as real files
rm -rf "$work"
mkdir -p "$work/in"
echo "eqcheck: writing the RTL reference"
lib_args=()
for lib in $LIBS_SLOW $MACRO_LIBS; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top "$TOP" "${lib_args[@]}" --remove-port scan_out -o "$work/in/ref.v" $RTL_FILES

# Scan outputs are compared in no mode, so they become plain wires.
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
ports = [port.strip() for port in head.split("(", 1)[1].split(",")]
head = head.split("(", 1)[0] + "(" + ",\n    ".join(port for port in ports if port != "scan_out")
rest = re.sub(r"\boutput (\[7:0\] )?scan_out;", r"wire \1scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ");" + rest)
PY
cp -r "$stages" "$work/in/stages"

libs=$(printf "'%s', " $LIBS_SLOW $MACRO_LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'axil_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: ${EQCHECK_BUDGET:-1800}
threads: $THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "eqcheck: proving $1"
cd "$work"
eqcheck --config job.yaml
