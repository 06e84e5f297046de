#!/usr/bin/env bash
# Every step runs, however the ones before it ended, and is judged by its
# exit status. A step whose inputs are missing fails.
cd "$(dirname "$0")/.."
out=build/signoff_all
mkdir -p "$out"
rm -f "$out"/*.result
start=$(date +%s)
steps=()

step() {
  local name=$1
  shift
  local begin=$(date +%s)
  steps+=("$name")
  echo "$(date +%H:%M:%S) $name"
  if "$@" >"$out/$name.log" 2>&1; then
    echo "pass  $name ($(( $(date +%s) - begin )) s)" >"$out/$name.result"
  else
    {
      echo "FAIL  $name ($(( $(date +%s) - begin )) s), see $out/$name.log"
      tail -n 5 "$out/$name.log" | sed 's/^/      /'
    } >"$out/$name.result"
  fi
}

# layout of both levels
# A level is rebuilt from an empty folder unless its folder holds the key of
# its inputs' content (sources, constraints, flow files and tool versions)
# that the last whole rebuild by this script wrote, and its GDS. A checkout
# laid anew gives every file a new date, which the flow's own rules would
# take as a change; the key compares content only. The key is the hash of
# a manifest, a line for each file's content and one for each tool, which
# the folder keeps beside the key.
manifest() {
  find "$@" -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum
  openroad -version 2>&1 | head -n 1
  yosys -V 2>&1 | head -n 1
  echo "${FLOW_HOME:-/opt/orfs/flow}"
}
# the lane's key takes only the RTL files that its flow reads, so that a
# change of the top's RTL alone leaves the lane as it is
lane_rtl=$(make --no-print-directory -s -f flow/wba_lane/config.mk \
             -f <(printf 'print-rtl:\n\t@echo $(VERILOG_FILES)\n') print-rtl RTL_DIR=rtl)
if [ -z "$lane_rtl" ]; then
  echo "the lane's RTL files could not be read from flow/wba_lane/config.mk"
  exit 1
fi
lane_files=(constraints/wba_lane.func.sdc constraints/wba_lane.shift.sdc Makefile
            flow/common.mk flow/wba_lane flow/scripts)
lane_inputs=($lane_rtl "${lane_files[@]}")
top_inputs=(rtl "${lane_files[@]}" constraints/wba_top.func.sdc constraints/wba_top.shift.sdc flow/wba_top)
# Files that only a level's last stages read, each with the results that
# those stages write: when such files are all that changed, the level is
# resumed with those results removed, and the flow's rules redo the stages
# from there. The top's last stage (5_7_eco) reads eco_final.tcl and
# eco_wires.tcl and writes 5_7_swaps.odb, 5_7_wires.odb with its
# extraction, 5_7_eco.odb and its copy 5_route.odb, from which the finish
# writes 6_*.
top_results=build/top/results/asap7/wba_top/base
top_last="$top_results/5_7_swaps.odb $top_results/5_7_wires.odb $top_results/5_7_wires.spef"
top_last+=" $top_results/5_7_wires_unclean.odb $top_results/5_7_eco.odb $top_results/5_route.odb $top_results/6_*"
# The top's repair on the routed database (5_5_eco_repair) reads
# eco_repair.tcl, and every later stage works on what it writes.
top_after_repair="$top_results/5_5_eco_repair.odb $top_results/5_5_eco_repair_unclean.odb"
top_after_repair+=" $top_results/5_6_eco.odb $top_results/5_6_eco.spef"
top_after_repair+=" $top_last"
declare -A top_late=(
  [flow/wba_top/eco_final.tcl]="$top_last"
  [flow/wba_top/eco_wires.tcl]="$top_last"
  [flow/scripts/eco_repair.tcl]="$top_after_repair"
)
# The lane's swaps (5_4_eco) read eco.tcl and write 5_4_eco.odb, its
# extraction and the copy 5_route.odb, from which the finish writes 6_*.
# The lane's flow does not read eco_repair.tcl, so a change of it alone
# removes nothing there.
lane_results=build/lane/results/asap7/wba_lane/base
declare -A lane_late=(
  [flow/scripts/eco.tcl]="$lane_results/5_4_eco.odb $lane_results/5_4_eco.spef $lane_results/5_route.odb $lane_results/6_*"
  [flow/scripts/eco_repair.tcl]=""
)

# level folder manifest-file late-array gds rebuild-command...
# A rebuild writes the key and manifest to inputs.partial and
# inputs.manifest first. A folder whose partial key matches (a rebuild that
# an earlier run left unfinished) is resumed: its files get one common date,
# later than the checkout's, so that the flow's own rules redo only the
# stages that are missing.
build_level() {
  local folder=$1 manifest_file=$2 late_name=$3 gds=$4
  shift 4
  local key
  key=$(sha256sum <"$manifest_file" | cut -d ' ' -f 1)
  if [ -s "$folder/inputs.key" ] && [ "$(cat "$folder/inputs.key")" = "$key" ] && [ -s "$gds" ]; then
    echo "$folder was built whole from inputs of this content (key $key); not rebuilt"
    return 0
  fi
  if [ -s "$folder/inputs.partial" ] && [ "$(cat "$folder/inputs.partial")" = "$key" ]; then
    echo "resuming $folder, left unfinished by a rebuild from inputs of this content (key $key)"
    resume "$folder"
  elif late_change "$folder" "$manifest_file" "$late_name"; then
    echo "$key" >"$folder/inputs.partial"
    cp "$manifest_file" "$folder/inputs.manifest"
    rm -f "$folder/inputs.key"
    resume "$folder"
  else
    echo "rebuilding $folder from empty (inputs key $key)"
    rm -rf "$folder"
    mkdir -p "$folder"
    echo "$key" >"$folder/inputs.partial"
    cp "$manifest_file" "$folder/inputs.manifest"
  fi
  "$@" || return 1
  test -s "$gds" || return 1
  echo "$key" >"$folder/inputs.key"
  rm -f "$folder/inputs.partial"
}
resume() {
  rm -f "$1/inputs.key"
  local stamp
  stamp=$(date +%s)
  find "$1" -exec touch -h -d "@$stamp" {} +
}
# True when the folder's manifest, whose hash is its key, differs from the
# new one only in files of the late array; their results are then removed.
late_change() {
  local folder=$1 manifest_file=$2
  local -n late=$3
  local old
  old=$(cat "$folder/inputs.key" 2>/dev/null || cat "$folder/inputs.partial" 2>/dev/null) || return 1
  [ -s "$folder/inputs.manifest" ] || return 1
  [ "$(sha256sum <"$folder/inputs.manifest" | cut -d ' ' -f 1)" = "$old" ] || return 1
  local changed
  changed=$(diff <(sort "$folder/inputs.manifest") <(sort "$manifest_file") | sed -n 's/^[<>] //p' | sort -u)
  [ -n "$changed" ] || return 1
  local line path paths=()
  while IFS= read -r line; do
    path=${line#*  }
    if [ "$path" = "$line" ] || [ -z "${late[$path]+set}" ]; then
      return 1
    fi
    paths+=("$path")
  done <<<"$changed"
  for path in $(printf '%s\n' "${paths[@]}" | sort -u); do
    echo "resuming $folder from the results of $path, the only inputs that changed: removing ${late[$path]}"
    # shellcheck disable=SC2086
    rm -f ${late[$path]}
  done
  return 0
}
rebuild_top() {
  make top-views LANE_VIEW_STAGE=6_final && make top-final LANE_VIEW_STAGE=6_final
}
# The lane's sign-off runs beside the top's layout, which reads only the
# lane's views, and the own checks beside the top's sign-off. Each step
# writes its own log and result.
manifest "${lane_inputs[@]}" >"$out/lane.manifest"
step lane_final build_level build/lane "$out/lane.manifest" lane_late build/lane/results/asap7/wba_lane/base/6_final.gds make lane-final
steps+=(signoff_lane)
step signoff_lane signoff run signoff/wba_lane.toml &
lane_signoff=$!
# the top's manifest is taken when its layout starts
manifest "${top_inputs[@]}" >"$out/top.manifest"
step top_final build_level build/top "$out/top.manifest" top_late build/top/results/asap7/wba_top/base/6_final.gds rebuild_top
wait "$lane_signoff"

# sign-off of the top, after the lane's, since its levels check reads the
# lane's run
steps+=(signoff_top)
step signoff_top signoff run signoff/wba_top.toml &
top_signoff=$!

# the project's own checks
step scan_sim make scan-sim
step reset_xcheck make reset-xcheck
step reset_xcheck_netlist make reset-xcheck-netlist
step check_slvt make check-slvt
step check_layout make check-layout
step check_shift_paths make check-shift-paths
step check_flat make check-flat
wait "$top_signoff"

passed=0
failed=0
for name in "${steps[@]}"; do
  cat "$out/$name.result"
  if grep -q '^pass' "$out/$name.result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
for level in wba_lane wba_top; do
  python3 -c 'import json, sys; print(sys.argv[2] + ": " + json.load(open(sys.argv[1]))["verdict"])' \
    "build/signoff/$level/report.json" "$level" 2>/dev/null || echo "$level: no sign-off verdict"
done
echo "signoff time $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
