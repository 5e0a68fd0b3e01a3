#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
mkdir -p build/signoff_all
results=build/signoff_all/results
: > "$results"

# Run one named check, log it and record its outcome
check() {
  local name=$1
  local log=build/signoff_all/${name// /_}.log
  shift
  echo "=== $name (log $log)"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "pass $name" >> "$results"
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    echo "fail $name" >> "$results"
    echo "--- $name FAILED in $((SECONDS - start)) s"
    tail -n 20 "$log"
  fi
}

# Pass only on SIGNOFF PASS
signed_off() {
  local out
  out=$(signoff run "$@" 2>&1)
  echo "$out"
  echo "$out" | tail -n 1 | grep -q '^SIGNOFF PASS'
}

# Sign-off of the tile, then of the top, which reads the tile's run
check "sign-off hsc_tile" signed_off signoff/hsc_tile.toml -j "$threads"
check "sign-off hsc_top" signed_off signoff/hsc_top.toml -j "$threads"

# Own checks of what sign-off does not measure
check "floorplan and scan targets" make THREADS="$threads" floorplan-check
check "bit slices on the routed tile" make THREADS="$threads" tile-bitslice-final
check "scan shift through every chain" make scan-sim
check "four-state reset, RTL" make reset-x
check "four-state reset, synthesized netlists" make reset-x-netlist
check "four-state reset, routed netlists" make reset-x-final
check "flat timing and clock levels" make flat-timing
check "SLVT share" make THREADS="$threads" slvt-share
check "timing views against the layout" make views-check

echo
grep '^fail' "$results" | sed 's/^fail /failed: /'
passed=$(grep -c '^pass' "$results")
failed=$(grep -c '^fail' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
