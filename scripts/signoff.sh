#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/clat/base
out=build/signoff/own
rm -rf "$out"
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0

run() {
  local name=$1
  shift
  local status=0
  echo "== $name: $*"
  "$@" > "$out/$name.log" 2>&1 || status=$?
  tail -n 5 "$out/$name.log"
  if [ "$status" -eq 0 ]; then
    echo "PASS  $name" | tee -a "$summary"
  else
    echo "FAIL  $name (exit status $status, see $out/$name.log)" | tee -a "$summary"
    failed=1
  fi
}

# the views that the rebuilt check compares with the committed ones
run views make --no-print-directory handoff HANDOFF_PARTS=views

# the sign-off command, every check in every mode
status=0
signoff run signoff/clat.toml -j "${SIGNOFF_JOBS:-8}" ${SIGNOFF_ARGS:-} --out build/signoff/clat 2>&1 | tee "$out/signoff.log" || status=$?
verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$out/signoff.log" | tail -n 1)
if [ -z "$verdict" ]; then
  verdict="SIGNOFF ERROR (no verdict line, exit status $status)"
fi
echo "$verdict" | tee -a "$summary"
# The verdict line goes on after the verdict ("SIGNOFF PASS clat: 29
# passed; ..."), so only its first two words are compared.
case "$verdict" in
  "SIGNOFF PASS" | "SIGNOFF PASS "*) ;;
  *) failed=1 ;;
esac

# own checks
run scan_bist tests/gatelevel/run.sh "$results/6_final.v" "$results/scan_chains.tsv"
run xcheck tests/xcheck/run.sh
run cells openroad -python scripts/check_cells.py "$results/6_final.odb"
run clock env ODB="$results/6_final.odb" SPEF="$results/6_final.spef" \
  openroad -no_init -exit scripts/check_clock.tcl

# every hand-off view, the activity, power and drop from the sign-off's outputs
run handoff make --no-print-directory handoff

echo "== summary"
cat "$summary"
exit $failed
