#!/bin/sh
# usage: run.sh [model-directory]
set -u

here=$(cd "$(dirname "$0")" && pwd)
models=${1:-$here}
out=$(cd "$here/../.." && pwd)/build/model/run
mkdir -p "$out" || exit 1

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool" >&2
    exit 1
  fi
done

status=0
for model in bank_ports lookup_pipeline; do
  source=$models/$model.m
  if [ ! -f "$source" ]; then
    echo "$model: FAIL, no $source"
    status=1
    continue
  fi

  if ! rumur --threads 4 --output "$out/$model.c" "$source" >"$out/$model.rumur.log" 2>&1; then
    echo "$model: FAIL, rumur rejected the model (see $out/$model.rumur.log)"
    status=1
    continue
  fi

  if ! cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread >"$out/$model.cc.log" 2>&1; then
    echo "$model: FAIL, the checker did not compile (see $out/$model.cc.log)"
    status=1
    continue
  fi

  # the models are cut down to finish well inside five minutes
  start=$(date +%s)
  timeout 300 "$out/$model" >"$out/$model.log" 2>&1
  result=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$model.log" | tail -n 1)

  if [ "$result" -eq 124 ]; then
    echo "$model: FAIL, ran past five minutes"
    status=1
  elif [ "$result" -ne 0 ] || ! grep -q "No error found" "$out/$model.log" || [ -z "$states" ]; then
    reason=$(grep -m 1 -E "Assertion failed|Invariant|liveness|cover|deadlock|read of undefined" "$out/$model.log" | sed 's/^[[:space:]]*//')
    echo "$model: FAIL, ${reason:-no verdict} (see $out/$model.log)"
    status=1
  else
    echo "$model: PASS, $states states in $seconds s"
  fi
done

exit $status
