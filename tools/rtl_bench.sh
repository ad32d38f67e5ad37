#!/bin/bash
# RTL bench runs
set -uo pipefail

if [ $# -lt 4 ]; then
  echo "usage: tools/rtl_bench.sh WORK_DIR TOP RUNS_FILE SOURCE..."
  echo "rtl_bench: FAIL"
  exit 1
fi
work=$1
top=$2
runs=$3
shift 3

# Refuse missing inputs
missing=0
for file in "$runs" "$@"; do
  if [ "${file#-}" = "$file" ] && [ ! -f "$file" ]; then
    echo "rtl_bench: missing input $file"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "rtl_bench: FAIL"
  exit 1
fi

# Read the runs
# Each line of the runs file is a run's name and its plusargs. A file with
# no run is refused, so that an empty list never passes.
mapfile -t lines < <(grep -v '^\s*\(#\|$\)' "$runs")
if [ "${#lines[@]}" -eq 0 ]; then
  echo "rtl_bench: no run in $runs"
  echo "rtl_bench: FAIL"
  exit 1
fi

# Simulate each run
# poppy compiles and runs in one call, in four states, and exits 1 on $error
# or a failed assertion. A run passes only with exit 0, a last verdict line
# of BENCH PASS and no BENCH FAIL.
mkdir -p "$work"
failed=0
for line in "${lines[@]}"; do
  read -r name args <<< "$line"
  log=$work/$name.log
  echo "rtl_bench: $top run $name ($args${RTL_BENCH_ARGS:+ $RTL_BENCH_ARGS}), log in $log"
  # RTL_BENCH_ARGS adds plusargs to every run, such as a clock period
  # shellcheck disable=SC2086
  ${SIM_TOOL:-poppy} sim --timescale 1ns/1ps --threads 4 --build-threads 4 \
    "$@" --top "$top" --seed 1 $args ${RTL_BENCH_ARGS:-} > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -qx 'BENCH FAIL' "$log"; then
    echo "rtl_bench: $name PASS"
  else
    grep -E '^ERROR|^CASE .*FAIL$' "$log" | head -n 20
    echo "rtl_bench: $name FAIL (simulator exit $status, verdict '${verdict:-none}')"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "rtl_bench: FAIL in $failed of ${#lines[@]} runs of $top"
  exit 1
fi
echo "rtl_bench: PASS, ${#lines[@]} runs of $top"
