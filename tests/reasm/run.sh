#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${REASM_BENCH_DIR:-$root/build/reasm-bench}

sources=(
  "$root/rtl/clat_reasm.sv"
  "$root/rtl/clat_reasm_pool.sv"
  "$root/rtl/clat_reasm_readout.sv"
  "$root/rtl/clat_dn_fifo.sv"
  "$root/rtl/clat_nat_table.sv"
  "$root/rtl/clat_lookup_core.sv"
  "$root/rtl/clat_pending_inserts.sv"
  "$root/rtl/clat_bank_slice.sv"
  "$root/rtl/clat_bank.sv"
  "$root/rtl/clat_clock_gate.sv"
  "$root/rtl/models/fakeram_256x64.sv"
  "$root/tb/models/ICGx1_ASAP7_75t_L.sv"
  "$root/tests/reasm/clat_reasm_tb.sv"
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
rm -rf "$build/obj"

verilator --binary --timing --assert -j 4 \
  --top-module clat_reasm_tb \
  --Mdir "$build/obj" -o clat_reasm_tb \
  "${sources[@]}" \
  > "$build/build.log" 2>&1 || {
    tail -n 30 "$build/build.log"
    echo "run.sh: build failed, see $build/build.log" >&2
    exit 1
  }

status=0
timeout 60 "$build/obj/clat_reasm_tb" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"

verdict=$(grep -E '^BENCH ' "$build/run.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
  echo "run.sh: bench did not pass (exit status $status)" >&2
  exit 1
fi
