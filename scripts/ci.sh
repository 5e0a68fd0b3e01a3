#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
mkdir -p build/ci
results=build/ci/results
: > "$results"

# Run one named step, log it and record its outcome
step() {
  local name=$1
  local log=build/ci/${name// /_}.log
  shift
  echo "=== $name (log $log)"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "pass $name" >> "$results"
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    echo "fail $name" >> "$results"
    echo "--- $name FAILED in $((SECONDS - start)) s"
    tail -n 30 "$log"
  fi
}

# Require a verdict that a partial run can give
verdict() {
  local out
  out=$(signoff run "$@" 2>&1)
  local status=$?
  echo "$out"
  [ "$status" -eq 0 ] && echo "$out" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Function checks, beside the flow
(
  step "model self-test" tests/model/run.sh
  step "tile lock design bench coverage" verdict signoff/hsc_tile.toml -j 2 --only lock,design,bench,coverage --out build/ci/signoff_tile_bench
  step "top lock design bench coverage mutants" verdict signoff/hsc_top.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/signoff_top_bench
) &
function_checks=$!

# Flow of the tile through global placement, then the top
step "tile flow to global placement" make THREADS="$threads" tile-gpl
step "tile early sign-off" verdict signoff/hsc_tile.toml -j "$threads" --early build/hsc_tile/3_1_gpl.odb --out build/ci/signoff_tile_early
step "top synthesis" make THREADS="$threads" top-synth
step "top early sign-off" verdict signoff/hsc_top.toml -j "$threads" --early build/hsc_top/synth.v --out build/ci/signoff_top_early
step "tile abstract for the top" make THREADS="$threads" tile-early-lef
step "floorplan and scan targets" make THREADS="$threads" TILE_LEF=build/hsc_tile/hsc_tile_gpl.lef floorplan-check

wait "$function_checks"

echo
grep '^fail' "$results" | sed 's/^fail /failed: /'
passed=$(grep -c '^pass' "$results")
failed=$(grep -c '^fail' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
