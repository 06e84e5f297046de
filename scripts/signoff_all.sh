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
step lane_final make lane-final
step top_views make top-views LANE_VIEW_STAGE=6_final
step top_final make top-final LANE_VIEW_STAGE=6_final

# sign-off of each level, lane first, since the top's levels check reads its run
step signoff_lane signoff run signoff/wba_lane.toml
step signoff_top signoff run signoff/wba_top.toml

# the project's own checks
step scan_sim make scan-sim
step reset_xcheck make reset-xcheck
step reset_xcheck_netlist make reset-xcheck-netlist
step check_slvt make check-slvt
step check_layout make check-layout
step check_shift_paths make check-shift-paths
step check_flat make check-flat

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
