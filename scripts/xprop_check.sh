#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

expect=PASS
netlist=0
level=top
inputs=()
for arg in "$@"; do
  case $arg in
    --expect-fail) expect=FAIL ;;
    --netlist) netlist=1 ;;
    --angle) level=angle ;;
    -*)
      echo "usage: scripts/xprop_check.sh [--angle] [--expect-fail] [--netlist] [FILE...]"
      echo "xprop_check: FAIL"
      exit 1
      ;;
    *) inputs+=("$arg") ;;
  esac
done

fail() {
  echo "$*"
  echo "xprop_check: FAIL"
  exit 1
}

# levels
if [ $level = angle ]; then
  top=doa_angle
  list=designs/doa_angle.json
  bench=xprop_angle_tb
  runs=(reset)
  prefix=angle_
  # the partition bench also checks internal handshakes by name, which a netlist does not keep
  [ $netlist = 0 ] || fail "--angle runs on the RTL only"
else
  top=doa_top
  list=design.json
  bench=xprop_tb
  runs=(ack_low ack_high)
  prefix=
fi

if [ $netlist = 1 ]; then
  work=build/checks/xprop/${prefix}netlist
elif [ $expect = FAIL ]; then
  work=build/checks/xprop/${prefix}negative
else
  work=build/checks/xprop/${prefix}rtl
fi
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

for file in "${inputs[@]}"; do
  [ -f "$file" ] || fail "missing input $file"
done

# cell models
# the kit has Verilog for its RVT cells only. the LVT and SLVT cells share their
# function, so they are renamed copies, less the UDPs that every file defines.
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit=("$stdcell"/asap7sc7p5t_*.v)
[ ${#kit[@]} = 5 ] || fail "expected 5 kit cell models in $stdcell, found ${#kit[@]}"
cells=("${kit[@]}" "$stdcell/empty.v")
for vt in L SL; do
  awk '/^primitive/,/^endprimitive/ {next} {print}' "${kit[@]}" \
    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$work/cells_$vt.v" || fail "cannot write $work/cells_$vt.v"
  cells+=("$work/cells_$vt.v")
done

# design
if [ $netlist = 1 ]; then
  [ ${#inputs[@]} -gt 0 ] || fail "--netlist needs the netlist files"
  design=("${inputs[@]}")
  echo "netlist: ${design[*]}"
else
  mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('$list'))['files']))")
  [ ${#rtl[@]} -gt 0 ] || fail "no RTL files in $list"
  for file in "${inputs[@]}"; do
    found=0
    for i in "${!rtl[@]}"; do
      if [ "$(basename "${rtl[$i]}")" = "$(basename "$file")" ]; then
        echo "RTL: ${rtl[$i]} replaced by $file"
        rtl[$i]=$file
        found=1
      fi
    done
    [ $found = 1 ] || fail "$file replaces no file of $list"
  done

  # icarus cannot read all of the RTL's SystemVerilog (enum casts, $past), so the RTL
  # goes through yosys-slang, as in synthesis. muxes come out as ?:, which treats an
  # unknown select as pessimistically as gates do. initial values are dropped, because
  # silicon has none.
  lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
  cat > "$work/elaborate.ys" <<EOF
read_liberty -lib $(ls "$lib"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_SS_nldm_* | tr '\n' ' ')
read_verilog -sv -lib $(ls rtl/models/*.sv | tr '\n' ' ')
read_slang --top $top ${rtl[*]}
hierarchy -check -top $top
proc
setattr -unset init
chformal -remove
opt_clean
pmuxtree
bmuxmap
demuxmap
bwmuxmap
write_verilog -noattr $work/${top}_rtl.v
EOF
  echo "yosys: elaborating ${#rtl[@]} RTL files"
  yosys -q -l "$work/yosys.log" "$work/elaborate.ys" > /dev/null 2>&1 || fail "yosys failed, see $work/yosys.log"
  design=("$work/${top}_rtl.v")
fi

# compile
echo "iverilog: tb/$bench.sv ${design[*]} rtl/models/*.sv and the kit cell models"
iverilog -g2012 -s $bench -o "$work/xprop.vvp" tb/$bench.sv "${design[@]}" rtl/models/*.sv "${cells[@]}" \
  > "$work/iverilog.log" 2>&1 || fail "iverilog failed, see $work/iverilog.log"

# runs
result=PASS
for run in "${runs[@]}"; do
  plusargs=()
  [ $run = ack_high ] && plusargs=(+ack_high)
  echo "vvp: $run"
  timeout 900 vvp -n "$work/xprop.vvp" "${plusargs[@]}" > "$work/$run.log" 2>&1
  code=$?
  grep '^xprop: ' "$work/$run.log"
  if [ $code = 0 ] && grep -q '^xprop: PASS$' "$work/$run.log"; then
    continue
  elif grep -q '^xprop: FAIL$' "$work/$run.log"; then
    result=FAIL
  else
    fail "run $run ended without a result (exit $code), see $work/$run.log"
  fi
done

if [ $result = $expect ]; then
  [ $expect = FAIL ] && echo "unknown outputs found, as expected for this input"
  echo "xprop_check: PASS"
else
  [ $expect = FAIL ] && echo "no unknown output found, but this input should give one"
  echo "xprop_check: FAIL"
  exit 1
fi
