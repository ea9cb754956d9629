#!/usr/bin/env bash
# Schedule of the lanes at the partition's ports (tb/schedule_angle_tb.sv), at
# LANES 2 and 4, on the partition's RTL. With --expect-fail, the files given
# replace the RTL files of the same name, and the check passes only if the
# bench finds a mismatch at some LANES value.
set -u -o pipefail
cd "$(dirname "$0")/.."

expect=PASS
inputs=()
for arg in "$@"; do
  case $arg in
    --expect-fail) expect=FAIL ;;
    -*)
      echo "usage: scripts/schedule_check.sh [--expect-fail FILE...]"
      echo "schedule_check: FAIL"
      exit 1
      ;;
    *) inputs+=("$arg") ;;
  esac
done

fail() {
  echo "$*"
  echo "schedule_check: FAIL"
  exit 1
}

if [ $expect = FAIL ]; then
  [ ${#inputs[@]} -gt 0 ] || fail "--expect-fail needs the files that replace RTL files"
  work=build/checks/schedule/negative
else
  [ ${#inputs[@]} = 0 ] || fail "files are given only with --expect-fail"
  work=build/checks/schedule/rtl
fi
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
command -v verilator > /dev/null || fail "verilator is not installed"

for file in "${inputs[@]}"; do
  [ -f "$file" ] || fail "missing input $file"
done

# the kit's cell models, for the cells that the RTL instantiates
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit=("$stdcell"/asap7sc7p5t_*.v)
[ ${#kit[@]} = 5 ] || fail "expected 5 kit cell models in $stdcell, found ${#kit[@]}"

mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('designs/doa_angle.json'))['files']))")
[ ${#rtl[@]} -gt 0 ] || fail "no RTL files in designs/doa_angle.json"
for file in "${inputs[@]}"; do
  found=0
  for i in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$i]}")" = "$(basename "$file")" ]; then
      echo "RTL: ${rtl[$i]} replaced by $file"
      rtl[$i]=$file
      found=1
    fi
  done
  [ $found = 1 ] || fail "$file replaces no file of designs/doa_angle.json"
done

result=PASS
for lanes in 2 4; do
  echo "verilator: tb/schedule_angle_tb.sv, the partition's RTL at LANES $lanes and the kit cell models"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module schedule_angle_tb \
    -GLANES=$lanes -Mdir "$work/obj_$lanes" tb/schedule_angle_tb.sv "${kit[@]}" "${rtl[@]}" rtl/models/*.sv \
    > "$work/build_$lanes.log" 2>&1 || fail "verilator failed, see $work/build_$lanes.log"
  timeout 600 "$work/obj_$lanes/Vschedule_angle_tb" > "$work/run_$lanes.log" 2>&1
  code=$?
  grep '^schedule: ' "$work/run_$lanes.log" | head -20
  if [ $code = 0 ] && grep -q '^schedule: PASS$' "$work/run_$lanes.log"; then
    continue
  elif [ $code = 0 ] && grep -q '^schedule: FAIL$' "$work/run_$lanes.log"; then
    result=FAIL
  else
    fail "the run at LANES $lanes ended without a result (exit $code), see $work/run_$lanes.log"
  fi
done

if [ $result = $expect ]; then
  [ $expect = FAIL ] && echo "the schedule differs from the specification's, as expected for this input"
  echo "schedule_check: PASS"
else
  [ $expect = FAIL ] && echo "the schedule matches the specification's, but this input should change it"
  echo "schedule_check: FAIL"
  exit 1
fi
