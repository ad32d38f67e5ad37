#!/bin/bash
# Scan shift simulation
set -uo pipefail

if [ $# -lt 4 ]; then
  echo "usage: tools/scan_shift.sh WORK_DIR CELL_MODELS NETLIST CHAINS_FILE [MACRO_MODEL...]"
  echo "scan_shift: FAIL"
  exit 1
fi
root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
cells=$2
netlist=$3
chains=$4
shift 4
bench=$root/tb/scan_shift_tb.sv

# Refuse missing inputs
missing=0
for file in "$cells" "$netlist" "$chains" "$bench" "$@"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: missing input $file"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "scan_shift: FAIL"
  exit 1
fi

# Shift every chain
# The chains file holds the bench's +lengthN and +invertN plusargs from the trace.
mkdir -p "$work"
log=$work/scan_shift.log
echo "scan_shift: shifting $netlist with the chains of $chains, log in $log"
${SIM_TOOL:-poppy} sim ${SIM_FLAGS:---timescale 1ns/1ps -nospecify --threads 4 --build-threads 4} \
  -v "$cells" "$netlist" "$@" "$bench" -f "$chains" --top scan_shift_tb --seed 1 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Judge the run
if [ "$status" -eq 0 ] && grep -qx "SCAN SHIFT PASS" "$log" && ! grep -q "SCAN SHIFT FAIL" "$log"; then
  echo "scan_shift: PASS"
  exit 0
fi
echo "scan_shift: FAIL (simulator exit $status)"
exit 1
