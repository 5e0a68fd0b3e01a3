#!/usr/bin/env bash
# Flat timing of the top with its tiles expanded
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/flat_timing.sh [run|selftest]
  run       time each mode at each corner in its own sta session (default)
  selftest  break each check once and expect it to fail
Settings from the environment, with their defaults:
  TOP_NETLIST   build/hsc_top/final.v     TOP_SPEF   build/hsc_top/final.spef
  TILE_NETLIST  build/hsc_tile/final.v    TILE_SPEF  build/hsc_tile/final.spef
  TOP_ODB       build/hsc_top/final.odb   TILE_ODB   build/hsc_tile/final.odb
  OUT           build/flat/run or build/flat/selftest
  MODES         func shift                CORNERS    slow fast
  JOBS          2 sessions at once        THREADS    2 threads a session
EOF
}

action=${1:-run}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
top_netlist=${TOP_NETLIST:-build/hsc_top/final.v}
top_spef=${TOP_SPEF:-build/hsc_top/final.spef}
tile_netlist=${TILE_NETLIST:-build/hsc_tile/final.v}
tile_spef=${TILE_SPEF:-build/hsc_tile/final.spef}
top_odb=${TOP_ODB:-build/hsc_top/final.odb}
tile_odb=${TILE_ODB:-build/hsc_tile/final.odb}
modes=${MODES:-func shift}
corners=${CORNERS:-slow fast}
jobs=${JOBS:-2}
threads=${THREADS:-2}
declare -A pids statuses

# Start one sta session; extra NAME=VALUE words go to its environment
session() {
  local name=$1 mode=$2 corner=$3 sdc=$4
  shift 4
  mkdir -p "$out/logs"
  rm -f "$out/logs/$name.status"
  echo "flat timing: $name started, log in $out/logs/$name.log"
  (
    env HSC_MODE="$mode" HSC_CORNER="$corner" HSC_SDC="$sdc" HSC_REPORTS="$out/reports" \
      HSC_TOP_NETLIST="$top_netlist" HSC_TOP_SPEF="$top_spef" \
      HSC_TILE_NETLIST="$tile_netlist" HSC_TILE_SPEF="$tile_spef" "$@" \
      sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl >"$out/logs/$name.log" 2>&1
    echo $? >"$out/logs/$name.status"
  ) &
  pids[$name]=$!
}

# Wait for a session and keep its exit status
collect() {
  wait "${pids[$1]}" 2>/dev/null
  statuses[$1]=$(cat "$out/logs/$1.status" 2>/dev/null || echo 255)
}

# Hold the sessions at once to the job count
throttle() {
  while (($(jobs -rp | wc -l) >= jobs)); do
    wait -n
  done
}

case $action in
run)
  out=${OUT:-build/flat/run}
  start=$SECONDS
  names=()
  for mode in $modes; do
    for corner in $corners; do
      throttle
      session "${mode}_$corner" "$mode" "$corner" "constraints/hsc_top_$mode.sdc"
      names+=("${mode}_$corner")
    done
  done

  # Show each session's results
  failed=0
  for name in "${names[@]}"; do
    collect "$name"
    status=${statuses[$name]}
    echo "=== $name (exit $status)"
    grep -Ev '^(Warning|Flat timing:)' "$out/logs/$name.log" | sed -n '/^Parasitic annotation:/,$p'
    grep -E '^(Error|FAIL: missing)' "$out/logs/$name.log"
    if ((status != 0)) || ! grep -q '^PASS' "$out/logs/$name.log"; then
      failed=$((failed + 1))
    fi
  done
  echo "flat timing: ${#names[@]} sessions in $((SECONDS - start)) s, reports in $out/reports"
  if ((failed)); then
    echo "FAIL flat timing: $failed of ${#names[@]} sessions failed"
    exit 1
  fi
  echo "PASS flat timing"
  ;;

selftest)
  out=${OUT:-build/flat/selftest}
  mkdir -p "$out/logs"
  start=$SECONDS
  declare -A expect

  # Tighten clk to 600 ps in a copy of the func SDC
  sed 's/^set clk_period 888.89$/set clk_period 600/' constraints/hsc_top_func.sdc >"$out/hsc_top_func_600ps.sdc"
  if ! grep -q '^set clk_period 600$' "$out/hsc_top_func_600ps.sdc"; then
    echo "FAIL selftest: could not tighten the clock in a copy of the func SDC"
    exit 1
  fi

  # Start each broken session
  saved_top_spef=$top_spef
  top_spef=$out/missing.spef
  session missing_input func slow constraints/hsc_top_func.sdc
  expect[missing_input]='missing input HSC_TOP_SPEF'
  collect missing_input
  top_spef=$saved_top_spef
  session missing_copy func slow constraints/hsc_top_func.sdc HSC_SPEF_SKIP=u_tile5
  expect[missing_copy]='u_tile5 has [0-9]+ unannotated nets'
  throttle
  session tight_clock func slow "$out/hsc_top_func_600ps.sdc"
  expect[tight_clock]='setup WNS'
  throttle
  session skew_bound func slow constraints/hsc_top_func.sdc HSC_SKEW_BOUND=1
  expect[skew_bound]='clock arrival differs'

  # Hold the SLVT share to 1%
  echo "flat timing: slvt_limit started, log in $out/logs/slvt_limit.log"
  HSC_TOP_ODB=$top_odb HSC_TILE_ODB=$tile_odb HSC_SLVT_LIMIT=1 \
    openroad -no_init -exit scripts/slvt_share.tcl >"$out/logs/slvt_limit.log" 2>&1
  statuses[slvt_limit]=$?
  expect[slvt_limit]='SLVT share .* above 1'

  # Expect a failure with its own reason from each
  missed=0
  for name in missing_input missing_copy tight_clock skew_bound slvt_limit; do
    if [[ -z ${statuses[$name]:-} ]]; then
      collect "$name"
    fi
    echo "=== $name (exit ${statuses[$name]})"
    grep -E '^FAIL' "$out/logs/$name.log" | head -n 5
    if ((statuses[$name] == 0)) || ! grep -Eq "^FAIL: .*${expect[$name]}" "$out/logs/$name.log"; then
      echo "selftest: $name did not fail as expected"
      missed=$((missed + 1))
    fi
  done
  echo "flat timing: selftest in $((SECONDS - start)) s"
  if ((missed)); then
    echo "FAIL selftest: $missed checks did not fail"
    exit 1
  fi
  echo "PASS selftest: every check failed on its broken input"
  ;;

*)
  usage
  exit 2
  ;;
esac
