#!/usr/bin/env bash
# each step is judged by its exit status, so a step that can't run fails
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result
start=$(date +%s)

step() {
  local name=$1
  shift
  local begin=$(date +%s)
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo "pass  $name ($(( $(date +%s) - begin )) s)" >"build/ci/$name.result"
  else
    {
      echo "FAIL  $name ($(( $(date +%s) - begin )) s), see build/ci/$name.log"
      tail -n 20 "build/ci/$name.log" | sed 's/^/      /'
    } >"build/ci/$name.result"
    return 1
  fi
}

# function checks of both levels, with mutants and coverage
function_lane() {
  step signoff_lane signoff run signoff/wba_lane.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci_lane
}

function_top() {
  step signoff_top signoff run signoff/wba_top.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci_top
}

# four-state reset check of the RTL, and its check on a reset removed
reset_check() {
  step reset_xcheck make reset-xcheck
  step reset_xcheck_selftest make reset-xcheck-selftest
}

# the lane through placement with its checks, then the top's early sign-off
physical() {
  step lane_place make lane-place || return 1
  step lane_check make lane-check
  step check_floorplan make check-floorplan
  step lane_early make lane-early EARLY_OUT=build/signoff_ci_lane_early
  step top_early make top-views top-early LANE_VIEW_STAGE=3_place TOP_EARLY_OUT=build/signoff_ci_top_early
}

# the three groups share the machine's cores
function_lane &
lane_job=$!
reset_check &
reset_job=$!
physical &
physical_job=$!
sleep 60
function_top &
top_job=$!
wait $lane_job $reset_job $physical_job $top_job

passed=0
failed=0
for name in signoff_lane signoff_top reset_xcheck reset_xcheck_selftest lane_place lane_check check_floorplan lane_early top_early; do
  if [ -f "build/ci/$name.result" ]; then
    cat "build/ci/$name.result"
    if grep -q '^pass' "build/ci/$name.result"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  else
    echo "FAIL  $name did not run"
    failed=$((failed + 1))
  fi
done

echo "CI time $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
