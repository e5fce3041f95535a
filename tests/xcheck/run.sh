#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${XCHECK_BENCH_DIR:-$root/build/xcheck}

sources=(
  "$root"/rtl/*.sv
  "$root"/rtl/models/*.sv
  "$root/tb/models/ICGx1_ASAP7_75t_L.sv"
  "$root/tests/xcheck/clat_xcheck_tb.sv"
)

# an argument replaces the source file of the same name, to try a faulty copy
for replacement in "$@"; do
  found=0
  for i in "${!sources[@]}"; do
    if [ "$(basename "${sources[$i]}")" = "$(basename "$replacement")" ]; then
      sources[$i]=$(realpath "$replacement")
      found=1
    fi
  done
  if [ "$found" -eq 0 ]; then
    echo "run.sh: $replacement replaces no source file" >&2
    exit 1
  fi
done

mkdir -p "$build"
rm -f "$build/clat_xcheck_tb.vvp"

# Icarus reports every part select in an always_comb as a "sorry" about
# sensitivity, which does not change the result here, so those lines are hidden.
iverilog -g2012 -s clat_xcheck_tb -o "$build/clat_xcheck_tb.vvp" \
  "${sources[@]}" \
  > "$build/build.log" 2>&1 || {
    grep -v 'constant selects in always_' "$build/build.log" | grep -E 'error|sorry' | head -n 30 || true
    echo "XCHECK FAIL build, see $build/build.log"
    exit 1
  }

status=0
timeout 300 vvp -n "$build/clat_xcheck_tb.vvp" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"

# vvp follows $fatal with its own two lines and $finish with one, which are
# not part of the verdict
verdict=$(grep -v -E '^(FATAL: |       Time: |.*\$finish called at )' "$build/run.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$verdict" != "XCHECK PASS" ]; then
  echo "run.sh: bench did not pass (exit status $status)" >&2
  exit 1
fi
