#!/usr/bin/env bash
# Resizing ECO on the routed tile
set -uo pipefail
cd "$(dirname "$0")/../.."

usage() {
  cat <<'EOF'
usage: tests/routed_eco/run.sh [run|compare|selftest]
  run       extract the routed tile, resize and buffer it, route the changes,
            extract the result and compare (default)
  compare   extract and compare the routed tile and an existing ECO result
  selftest  cut one wire of a routed tile and expect the check to fail
Settings from the environment, with their defaults:
  TILE_ODB  build/hsc_tile/5_1_eco.odb   OUT      build/routed_eco
  MARGIN    30 (ps of setup slack)       THREADS  2
EOF
}

action=${1:-run}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp
export THREADS=${THREADS:-2}
export HSC_SDC=constraints/hsc_tile_func.sdc
tile_odb=${TILE_ODB:-build/hsc_tile/5_1_eco.odb}
out=${OUT:-build/routed_eco}
margin=${MARGIN:-30}
measured_before=0
logs=$out/logs
mkdir -p "$logs" "$out/reports"
start=$SECONDS

# Run one OpenROAD session with its log and run time
session() {
  local name=$1
  shift
  local begin=$SECONDS
  echo "routed eco: $name started, log in $logs/$name.log"
  env "$@" openroad -no_init -exit "${script}" >"$logs/$name.log" 2>&1
  local status=$?
  echo "routed eco: $name ended with exit $status after $((SECONDS - begin)) s"
  return $status
}

# Take a figure from a MEASURE line of a log
figure() {
  local log=$1 key=$2 field=$3
  awk -v key="$key" -v field="$field" \
    '$1 == "MEASURE" && $2 == key { for (i = 3; i < NF; i += 2) if ($i == field) print $(i + 1) }' "$log"
}

# Judge a measured layout: routed, no marker, hold met at FF
judge() {
  local log=$1 failures=0
  if [[ $(figure "$log" layout routed) != 1 ]]; then
    echo "routed eco: $log: the layout has open nets"
    failures=$((failures + 1))
  fi
  local markers
  markers=$(figure "$log" layout markers)
  if [[ $markers != 0 ]]; then
    echo "routed eco: $log: ${markers:-no} router markers"
    failures=$((failures + 1))
  fi
  local hold
  hold=$(figure "$log" fast hold_wns)
  if [[ -z $hold ]] || awk -v hold="$hold" 'BEGIN { exit !(hold < 0) }'; then
    echo "routed eco: $log: hold at FF is ${hold:-unread} ps"
    failures=$((failures + 1))
  fi
  return $failures
}

# Extract the routed tile and time it
measure_before() {
  script=tests/routed_eco/measure.tcl
  session before HSC_IN="$tile_odb" HSC_SPEF_OUT="$out/before.spef" \
    || { echo "RESIZE ECO FAIL: the routed tile could not be measured"; exit 1; }
  measured_before=1
}

# Extract the result, compare it with the routed tile and judge it
compare() {
  script=tests/routed_eco/measure.tcl
  if ((!measured_before)); then
    measure_before
  fi
  session after HSC_IN="$out/eco.odb" HSC_SPEF_OUT="$out/after.spef" \
    || { echo "RESIZE ECO FAIL: the result could not be measured"; exit 1; }
  printf '%-22s %12s %12s\n' figure before after
  for corner in slow fast; do
    for field in setup_wns setup_tns hold_wns hold_tns; do
      printf '%-22s %12s %12s\n' "$corner $field" "$(figure "$logs/before.log" "$corner" "$field")" \
        "$(figure "$logs/after.log" "$corner" "$field")"
    done
  done
  for field in cells markers routed; do
    printf '%-22s %12s %12s\n' "$field" "$(figure "$logs/before.log" layout "$field")" \
      "$(figure "$logs/after.log" layout "$field")"
  done
  failures=0
  judge "$logs/after.log" || failures=$?
  before=$(figure "$logs/before.log" slow setup_wns)
  after=$(figure "$logs/after.log" slow setup_wns)
  if [[ -z $after ]] || awk -v before="$before" -v after="$after" 'BEGIN { exit !(after <= before) }'; then
    echo "routed eco: setup at SS did not improve (${before:-unread} to ${after:-unread} ps)"
    failures=$((failures + 1))
  fi
  echo "routed eco: ran $((SECONDS - start)) s"
  if ((failures)); then
    echo "RESIZE ECO FAIL: $failures checks failed"
    exit 1
  fi
  echo "RESIZE ECO PASS"
}

case $action in
run)
  [[ -f $tile_odb ]] || { echo "RESIZE ECO FAIL: no routed tile at $tile_odb"; exit 1; }

  # Extract the routed tile, for the figures before and the ECO's own timing
  measure_before

  # Resize, buffer and route the changes
  script=tests/routed_eco/tile_eco.tcl
  session eco HSC_IN="$tile_odb" HSC_SPEF="$out/before.spef" HSC_OUT="$out/eco.odb" \
    HSC_REPORTS="$out/reports" HSC_ECO_MARGIN="$margin" \
    || { echo "RESIZE ECO FAIL: the ECO stage failed"; exit 1; }
  grep -E "^ECO:|router_violations|RSZ-00(40|43|49|51)" "$logs/eco.log"
  compare
  ;;

compare)
  [[ -f $tile_odb && -f $out/eco.odb ]] || { echo "RESIZE ECO FAIL: no $tile_odb or $out/eco.odb"; exit 1; }
  compare
  ;;

selftest)
  routed=$out/eco.odb
  [[ -f $routed ]] || routed=$tile_odb
  [[ -f $routed ]] || { echo "FAIL selftest: no routed tile at $routed"; exit 1; }

  # Cut one signal wire in a copy, then measure the copy
  script=tests/routed_eco/cut_wire.tcl
  session cut HSC_IN="$routed" HSC_OUT="$out/cut.odb" \
    || { echo "FAIL selftest: could not cut a wire"; exit 1; }
  script=tests/routed_eco/measure.tcl
  session cut_measure HSC_IN="$out/cut.odb" HSC_SPEF_OUT="$out/cut.spef" \
    || { echo "FAIL selftest: the cut tile could not be measured"; exit 1; }
  echo "routed eco: selftest in $((SECONDS - start)) s"
  if judge "$logs/cut_measure.log"; then
    echo "FAIL selftest: the check passed a tile with a cut wire"
    exit 1
  fi
  echo "PASS selftest: the check failed on the cut wire"
  ;;

*)
  usage
  exit 2
  ;;
esac
