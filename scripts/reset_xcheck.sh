#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/reset_xcheck
stage=
selftest=0
cycles=2400
lane_work=$root/build/lane
top_work=$root/build/top

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) stage=$2; shift ;;
    --selftest) selftest=1 ;;
    --cycles) cycles=$2; shift ;;
    --out) out=$2; shift ;;
    --lane-work) lane_work=$2; shift ;;
    --top-work) top_work=$2; shift ;;
    *) echo "reset_xcheck: unknown option $1"; echo "RESET XCHECK FAIL"; exit 2 ;;
  esac
  shift
done

fail() {
  echo "reset_xcheck: $*"
  echo "RESET XCHECK FAIL"
  exit 1
}

work=$out/${stage:-rtl}/$([ $selftest = 1 ] && echo selftest || echo run)
rm -rf "$work"
mkdir -p "$work"
for tool in yosys iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done

# design sources
# Icarus cannot parse every RTL file, so slang elaborates the RTL and yosys
# writes it back as Verilog. The memory and clock gate models stay as they are.
if [ -z "$stage" ]; then
  mkdir -p "$work/rtl"
  cp "$root"/rtl/*.sv "$work/rtl/"
  if [ $selftest = 1 ]; then
    python3 "$root/tests/xcheck/mutate.py" rtl "$work/rtl/wba_alloc.sv" || fail "mutation not applied"
  fi
  models="$root/tb/models/fakeram_256x64.sv $root/tb/models/fakeregfile_64x64.sv \
          $root/tb/models/fakeregfile_128x64.sv $root/tb/models/ICGx1_ASAP7_75t_R.sv"
  blackboxes=""
  for model in $models; do
    blackboxes="$blackboxes --blackboxed-module $(basename "$model" .sv)"
  done
  yosys -q -l "$work/convert.log" -p "read_slang --top wba_top --keep-hierarchy $blackboxes \
      $work/rtl/*.sv $models; hierarchy -top wba_top; write_verilog -noattr $work/wba_top_rtl.v" \
      >/dev/null 2>&1 || fail "RTL conversion failed, see $work/convert.log"
  sources="$work/wba_top_rtl.v $models"
else
  python3 "$root/tests/scan/netlist_inputs.py" --stage "$stage" --out "$work/inputs" \
    --lane-work "$lane_work" --top-work "$top_work" || fail "netlist inputs for $stage are incomplete"
  if [ $selftest = 1 ]; then
    python3 "$root/tests/xcheck/mutate.py" netlist "$work/inputs/top/$stage.v" || fail "mutation not applied"
  fi
  sources=$(cat "$work/inputs/netlist_files.f")
fi

# simulation
iverilog -g2012 -o "$work/tb_xcheck.vvp" -s tb_xcheck "$root/tests/xcheck/tb_xcheck.sv" $sources \
  >"$work/compile.log" 2>&1 || fail "compile failed, see $work/compile.log"
timeout 1800 vvp -n "$work/tb_xcheck.vvp" +cycles=$cycles >"$work/sim.log" 2>&1
grep -v '^VCD\|\$finish' "$work/sim.log"

verdict=$(grep -c '^RESET XCHECK \(PASS\|FAIL\)$' "$work/sim.log")
[ "$verdict" = 1 ] || fail "no verdict in $work/sim.log"

if [ $selftest = 0 ]; then
  grep -q '^RESET XCHECK PASS$' "$work/sim.log"
  exit $?
fi

# the mutation must show as unknown cmd_ready samples and a failed check
if grep -q '^RESET XCHECK FAIL$' "$work/sim.log" &&
   grep -Eq '^output cmd_ready +samples +[0-9]+ unknown +[1-9]' "$work/sim.log"; then
  echo "RESET XCHECK SELFTEST PASS: the removed reset left cmd_ready unknown and the check failed"
  exit 0
fi
echo "RESET XCHECK SELFTEST FAIL: the removed reset was not caught"
exit 1
