#!/bin/bash
# Reset unknown-state simulation
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: tools/xcheck.sh WORK_DIR CELL_MODELS SOURCE..."
  echo "xcheck: FAIL"
  exit 1
fi
root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
cells=$2
shift 2
bench=$root/tb/xcheck_tb.sv

# Refuse missing inputs
missing=0
for file in "$cells" "$bench" "$@"; do
  if [ ! -f "$file" ]; then
    echo "xcheck: missing input $file"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "xcheck: FAIL"
  exit 1
fi

# Simulate from an unknown start
# poppy starts every register, latch and memory at X unless told otherwise, and
# -nospecify lets the kit's cell models run without their timing checks.
mkdir -p "$work"
log=$work/xcheck.log
echo "xcheck: simulating $# sources with the kit's cell models, log in $log"
${SIM_TOOL:-poppy} sim ${SIM_FLAGS:---timescale 1ns/1ps -nospecify --threads 4 --build-threads 4} \
  -v "$cells" "$@" "$bench" --top xcheck_tb --seed 1 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Judge the run
if [ "$status" -eq 0 ] && grep -qx "XCHECK PASS" "$log" && ! grep -q "XCHECK FAIL" "$log"; then
  echo "xcheck: PASS"
  exit 0
fi
echo "xcheck: FAIL (simulator exit $status)"
exit 1
