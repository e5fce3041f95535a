#!/usr/bin/env bash
# usage: run.sh RESULTS SIGNOFF OUT [VIEWS]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
results=$(realpath -m "$1")
signoff=$(realpath -m "$2")
out=$(realpath -m "$3")
views=${4:+$(realpath -m "$4")}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$flow_home/platforms/asap7}
python=${PYTHON_EXE:-python3}
start=$SECONDS

# the output folder is emptied first, so it must be one of its own
case "$out" in
  / | "$root" | "$root/build" | "$results"* | "$signoff"*)
    echo "FAIL  inputs: $out can't be the output folder, because it is emptied first"
    exit 1
    ;;
esac
rm -rf "$out"
mkdir -p "$out/logs" "$out/work" "$out/power" "$out/ir"
summary=$out/summary.txt
: > "$summary"
failed=0

record() {
  local status=$1 name=$2 text=$3
  if [ "$status" -eq 0 ]; then
    echo "PASS  $name" | tee -a "$summary"
  else
    echo "FAIL  $name: $text" | tee -a "$summary"
    failed=1
  fi
}

# a step runs in the background with its own log
step() {
  local name=$1
  shift
  ( "$@" > "$out/logs/$name.log" 2>&1; echo $? > "$out/logs/$name.status" ) &
}

finish() {
  local name status
  wait
  for name in "$@"; do
    status=$(cat "$out/logs/$name.status" 2>/dev/null || echo 1)
    record "$status" "$name" "exit status $status, see logs/$name.log"
  done
}

openroad_script=(openroad -no_init -no_splash -threads 1 -exit)
sta_script=(sta -no_init -no_splash -threads 1 -exit)

# The read-back is judged only after its mark, and any warning or error
# there fails it.
readback() {
  local name=$1
  shift
  local log=$out/logs/readback_$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local after
  after=$(sed -n '/^READBACK START/,$p' "$log")
  if [ "$status" -ne 0 ] || ! grep -q '^READBACK PASSED' <<< "$after"; then
    echo 1 > "$out/logs/readback_$name.status"
  elif grep -Eiq '^(\[?warning|\[?error)' <<< "$after"; then
    echo 1 > "$out/logs/readback_$name.status"
  else
    echo 0 > "$out/logs/readback_$name.status"
  fi
}

# inputs
odb=$results/6_final.odb
gds=$results/6_final.gds
if [ ! -f "$odb" ] || [ ! -f "$gds" ]; then
  record 1 inputs "$odb or $gds is missing: run make final first"
  exit 1
fi
# HANDOFF_PARTS=views builds only what the sign-off's rebuilt check compares,
# which must exist before the sign-off runs.
signoff_ready=1
if [ "${HANDOFF_PARTS:-all}" = views ]; then
  signoff_ready=0
fi
for file in activity/activity.tcl power/instances.tsv report.json ir/VDD.log ir/VSS.log ir/VDD.voltage.csv ir/VSS.voltage.csv; do
  if [ "$signoff_ready" -eq 1 ] && [ ! -f "$signoff/$file" ]; then
    signoff_ready=0
    record 1 signoff-outputs "$signoff/$file is missing: run make signoff first"
    break
  fi
done

# layout views and parasitics
cp "$gds" "$out/clat.gds"
step physical env ODB="$odb" OUT="$out" "${openroad_script[@]}" "$here/physical.tcl"
step extract env ODB="$odb" SPEF="$out/clat_SS.spef" "${openroad_script[@]}" "$here/extract.tcl"
finish physical extract

# ASAP7 has one set of extraction rules, so every corner reads the same
# parasitics, as in the sign-off.
if [ -f "$out/clat_SS.spef" ]; then
  cp "$out/clat_SS.spef" "$out/clat_TT.spef"
  cp "$out/clat_SS.spef" "$out/clat_FF.spef"
fi

# constraints
# The reference registers of the port delays are found at the slow corner.
constraints() {
  env CORNER=SS ODB="$odb" SPEF="$out/clat_SS.spef" MODE="$1" SDC="$root/constraints/clat.sdc" \
    OUT="$out/clat_$1.sdc" "${openroad_script[@]}" "$here/constraints.tcl"
}
step sdc_func constraints func
step sdc_shift constraints shift
finish sdc_func sdc_shift
step sdc_bist constraints bist

grep -v '^set_driving_cell' "$out/clat_func.sdc" > "$out/work/clat_func_model.sdc"

# timing models, one session a corner
model() {
  env CORNER="$1" ODB="$odb" SPEF="$out/clat_$1.spef" SDC="$out/work/clat_func_model.sdc" \
    LIB="$out/clat_$1.lib" INSERTION="$out/work/insertion_$1.txt" "${openroad_script[@]}" "$here/model.tcl"
}
step model_SS model SS
finish sdc_bist model_SS
step model_TT model TT
step model_FF model FF
finish model_TT model_FF

{
  echo "Clock insertion of the block in mode func, ps: the arrival of the active edge at every register and"
  echo "macro clock pin, from an ideal edge at the port, with extracted parasitics and without derates."
  echo
  printf "%-8s %-6s %6s %8s %8s %8s\n" clock corner sinks min mean max
  for corner in SS TT FF; do
    cat "$out/work/insertion_$corner.txt" 2>/dev/null
  done
} > "$out/clock_insertion.txt"

# virus activity
if [ "$signoff_ready" -eq 1 ]; then
  step activity env CORNER=SS ODB="$odb" SPEF= SDC="$out/clat_func.sdc" \
    WORKLOAD="$signoff/activity/activity.tcl" ACTIVITY="$out/clat_virus_activity.tcl" \
    "${openroad_script[@]}" "$here/activity.tcl"
  finish activity
fi

# read-back
tech_lef=$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
ports=$("$python" -c '
import re, sys
bits = 0
for line in open(sys.argv[1]):
    match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?\S+;", line)
    if match:
        bits += abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
print(bits)' "$out/clat.v")
readback lef env VIEW="$out/clat.lef" TECH_LEF="$tech_lef" PORTS="$ports" "${openroad_script[@]}" "$here/lef_check.tcl" &
readback liberty_SS env CHECK=liberty CORNER=SS VIEW="$out/clat_SS.lib" NETLIST="$out/clat.v" "${sta_script[@]}" "$here/readback.tcl"
wait
readback liberty_TT env CHECK=liberty CORNER=TT VIEW="$out/clat_TT.lib" NETLIST="$out/clat.v" "${sta_script[@]}" "$here/readback.tcl" &
readback liberty_FF env CHECK=liberty CORNER=FF VIEW="$out/clat_FF.lib" NETLIST="$out/clat.v" "${sta_script[@]}" "$here/readback.tcl"
wait
readback sdc_func env CHECK=sdc VIEW="$out/clat_func.sdc" NETLIST="$out/clat.v" "${sta_script[@]}" "$here/readback.tcl" &
readback sdc_shift env CHECK=sdc VIEW="$out/clat_shift.sdc" NETLIST="$out/clat.v" "${sta_script[@]}" "$here/readback.tcl"
wait
readback sdc_bist env CHECK=sdc VIEW="$out/clat_bist.sdc" NETLIST="$out/clat.v" "${sta_script[@]}" "$here/readback.tcl" &
readback spef_SS env CHECK=spef CORNER=SS VIEW="$out/clat_SS.spef" NETLIST="$out/clat.v" "${sta_script[@]}" "$here/readback.tcl"
wait
readback spef_TT env CHECK=spef CORNER=TT VIEW="$out/clat_TT.spef" NETLIST="$out/clat.v" "${sta_script[@]}" "$here/readback.tcl" &
readback spef_FF env CHECK=spef CORNER=FF VIEW="$out/clat_FF.spef" NETLIST="$out/clat.v" "${sta_script[@]}" "$here/readback.tcl"
wait
names="lef liberty_SS liberty_TT liberty_FF sdc_func sdc_shift sdc_bist spef_SS spef_TT spef_FF"
if [ "$signoff_ready" -eq 1 ]; then
  power_mw=$("$python" -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' "$signoff/report.json")
  # OpenSTA takes no activity on the output pins of the kit's macros, whose
  # Liberty gives those pins no function, so the switching of the macros'
  # output nets is left out of the readback's expected power.
  macro_switching_mw=$("$python" -c '
import csv, sys
rows = csv.DictReader(open(sys.argv[1]), delimiter="\t")
print(sum(float(row["switching_w"]) for row in rows if row["cell"].startswith("fake")) * 1e3)' \
    "$signoff/power/instances.tsv")
  readback activity env CHECK=activity VIEW="$out/clat_virus_activity.tcl" NETLIST="$out/clat.v" \
    SPEF="$out/clat_SS.spef" SDC="$out/clat_func.sdc" POWER_MW="$power_mw" \
    MACRO_SWITCHING_MW="$macro_switching_mw" "${sta_script[@]}" "$here/readback.tcl"
  names="$names activity"
fi
for name in $names; do
  status=$(cat "$out/logs/readback_$name.status")
  record "$status" "readback $name" "see logs/readback_$name.log"
  sed -n '/^READBACK START/,$p' "$out/logs/readback_$name.log" | grep -E '^(lef|liberty|sdc|activity|input|user|unannotated|Found|READBACK FAILED)' \
    | sed 's/^/      /' | tee -a "$summary"
done

# power and drop
if [ "$signoff_ready" -eq 1 ]; then
  "$python" "$here/drop.py" "$signoff" "$root/signoff/clat.toml" "$out/ir" > "$out/logs/drop.log" 2>&1
  record $? drop "see logs/drop.log"
  mv "$out/ir/power_classes.txt" "$out/power/classes.txt" 2>/dev/null
  cp "$signoff/ir/VDD.voltage.csv" "$signoff/ir/VSS.voltage.csv" "$out/ir/"

  if [ -f "$root/scripts/drop_map.py" ]; then
    status=0
    for net in VDD VSS; do
      "$python" "$root/scripts/drop_map.py" "$signoff/ir/$net.voltage.csv" "$out/ir/$net.png" \
        --net "$net" --config "$root/signoff/clat.toml" >> "$out/logs/drop_map.log" 2>&1 || status=1
    done
    record $status drop_map "see logs/drop_map.log"
  else
    record 1 drop_map "scripts/drop_map.py is missing, so the drop maps can't be drawn"
  fi

  if [ -f "$root/scripts/power_groups.tcl" ]; then
    env FLOW_HOME="$flow_home" POWER_ODB="$odb" POWER_SPEF="$out/clat_SS.spef" \
      POWER_ACTIVITY="$out/clat_virus_activity.tcl" POWER_OUT="$out/power/groups.rpt" \
      "${openroad_script[@]}" "$root/scripts/power_groups.tcl" > "$out/logs/power_groups.log" 2>&1
    status=$?
    [ -s "$out/power/groups.rpt" ] || status=1
    record $status power_groups "see logs/power_groups.log"
  else
    record 1 power_groups "scripts/power_groups.tcl is missing, so the power report by group can't be made"
  fi
fi

# committed views
if [ -n "$views" ]; then
  status=0
  for name in lef liberty_SS liberty_TT liberty_FF; do
    [ "$(cat "$out/logs/readback_$name.status")" = 0 ] || status=1
  done
  if [ "$status" -eq 0 ]; then
    mkdir -p "$views"
    cp "$out/clat.lef" "$out/clat_SS.lib" "$out/clat_TT.lib" "$out/clat_FF.lib" "$views/"
  fi
  record $status "views copied to $views" "a view failed its read-back, so none was copied"
fi

echo "$((SECONDS - start)) s" | tee -a "$summary"
exit $failed
