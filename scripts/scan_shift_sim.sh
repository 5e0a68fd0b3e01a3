#!/usr/bin/env bash
# Scan shift simulation of the tile and the top
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_shift_sim.sh [--selftest] [--tile-only] [tile.odb [top.odb]]"
selftest=0
tile_only=0
databases=()
for argument in "$@"; do
  case $argument in
    --selftest) selftest=1 ;;
    --tile-only) tile_only=1 ;;
    -*) echo "$usage"; echo "SCAN SIM FAIL: unknown option $argument"; exit 2 ;;
    *) databases+=("$argument") ;;
  esac
done
if ((${#databases[@]} > 2)); then
  echo "$usage"
  echo "SCAN SIM FAIL: too many arguments"
  exit 2
fi
tile_odb=${databases[0]:-build/hsc_tile/final.odb}
top_odb=${databases[1]:-build/hsc_top/final.odb}

out=build/scan_sim
logs=$out/logs
mkdir -p "$out/db" "$logs"
export TMPDIR=/tmp
start=$SECONDS
failures=0

# Stop with a failure line
fail() {
  echo "SCAN SIM FAIL: $*"
  echo "scan sim: ran $((SECONDS - start)) s"
  exit 1
}

# Run a tool with a time limit and a log, and stop on a failure
run() {
  local limit=$1
  local log=$2
  shift 2
  timeout "$limit" "$@" >"$log" 2>&1
  local status=$?
  if ((status == 124)); then
    tail -n 20 "$log"
    fail "time-out after $limit s, log $log"
  elif ((status != 0)); then
    tail -n 20 "$log"
    fail "exit $status from $1, log $log"
  fi
}

# Check the inputs
designs=(tile top)
if ((tile_only)); then
  designs=(tile)
fi
for design in "${designs[@]}"; do
  odb_var=${design}_odb
  if [[ ! -f ${!odb_var} ]]; then
    fail "no $design database ${!odb_var}"
  fi
done
for model in sim/ICGx1_ASAP7_75t_L.v sim/fakeram_256x64.v sim/fakeram7_256x32.v \
    tests/scan/scan_shift_bench.sv tests/scan/hsc_tile_scan_tb.sv tests/scan/hsc_top_scan_tb.sv; do
  [[ -f $model ]] || fail "no file $model"
done

# Copy the databases, since the flow may rewrite them
for design in "${designs[@]}"; do
  odb_var=${design}_odb
  cp "${!odb_var}" "$out/db/$design.odb" || fail "cannot copy ${!odb_var}"
  echo "scan sim: $design database ${!odb_var} ($(date -r "${!odb_var}" '+%Y-%m-%d %H:%M'))"
done

# Build the cell models from Liberty
echo "scan sim: cell models"
HSC_CELLS=$out/cells.v run 300 "$logs/cells.log" yosys -q -c scripts/scan_sim_cells.tcl

# Trace the chains and write the netlists, tile first
# The self-test breaks tile chain 1 and crosses top chains 2 and 5 in copies,
# and the top copy keeps the intact tile inside.
netlist() {
  local design=$1
  local change=$2
  local name=$3
  local log=$logs/${name}_netlist.log
  echo "scan sim: trace and netlist $name"
  HSC_IN=$out/db/$design.odb HSC_CHAINS=$out/${name}_chains.txt HSC_NETLIST=$out/$name.v \
    HSC_TILE_CHAINS=$([[ $design == top ]] && echo "$out/tile_chains.txt") HSC_CHANGE=$change \
    run 600 "$log" openroad -no_init -exit scripts/scan_sim_netlist.tcl
  while IFS= read -r line; do
    case $line in
      "Trace: "* | "Change: "* | "Netlist: "*) echo "  $line" ;;
      "OpenROAD "* | "Features included"* | "This program is licensed"* | "Components of this program"*) ;;
      "") ;;
      *) fail "unparsed line in $log: $line" ;;
    esac
  done <"$log"
  grep -q "^Trace: PASS" "$log" || fail "chain trace of the $design"
}

suffix=""
for design in "${designs[@]}"; do
  netlist "$design" none "$design"
done
if ((selftest)); then
  suffix=_changed
  netlist tile break tile_changed
  if ((!tile_only)); then
    netlist top swap top_changed
  fi
fi

# Verilate the benches, the top with the tile netlist inside
build() {
  local design=$1
  local jobs=$2
  local sources=("$out/cells.v" sim/ICGx1_ASAP7_75t_L.v)
  if [[ $design == top ]]; then
    sources+=("$out/tile.v" sim/fakeram_256x64.v sim/fakeram7_256x32.v "$out/top$suffix.v")
  else
    sources+=("$out/tile$suffix.v")
  fi
  sources+=(tests/scan/scan_shift_bench.sv "tests/scan/hsc_${design}_scan_tb.sv")
  rm -rf "$out/obj_$design$suffix"

  # Skip the DFG optimizer, which doubled the top's C++ to 142 MB and its
  # build time, and compile unoptimized, since the shift runs for seconds only
  timeout 1500 verilator --binary --timing --timescale 1ns/1ps -fno-dfg -j "$jobs" --build-jobs "$jobs" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module "hsc_${design}_scan_tb" -Mdir "$out/obj_$design$suffix" -o sim "${sources[@]}" \
    >"$logs/${design}${suffix}_build.log" 2>&1
}

echo "scan sim: verilating ${designs[*]}"
build_start=$SECONDS
declare -A build_pid
for design in "${designs[@]}"; do
  jobs=$([[ $design == top ]] && echo 2 || echo 1)
  ((tile_only)) && jobs=3
  build "$design" "$jobs" &
  build_pid[$design]=$!
done
for design in "${designs[@]}"; do
  wait "${build_pid[$design]}"
  status=$?
  log=$logs/${design}${suffix}_build.log
  if ((status == 124)); then
    fail "verilator time-out for the $design, log $log"
  elif ((status != 0)) || grep -q "^%Error" "$log"; then
    grep "^%Error" "$log" | head -n 10
    fail "verilator exit $status for the $design, log $log"
  fi
done
echo "scan sim: verilated in $((SECONDS - build_start)) s"

# Shift every chain and read the verdicts
for design in "${designs[@]}"; do
  chains_file=$out/${design}_chains.txt
  arguments=()
  chain_count=0
  while read -r word chain length_word length inversion_word inversion; do
    [[ $word == chain && $length_word == length && $inversion_word == inversion ]] \
      || fail "unparsed line in $chains_file"
    arguments+=("+length$chain=$length" "+inversion$chain=$inversion")
    chain_count=$((chain_count + 1))
  done <"$chains_file"

  echo "scan sim: shifting the $design, $chain_count chains"
  log=$logs/${design}${suffix}_shift.log
  sim_start=$SECONDS
  run 600 "$log" "$out/obj_$design$suffix/sim" "${arguments[@]}"
  passed=0
  failed_chains=()
  verdict=""
  while IFS= read -r line; do
    if [[ $line =~ ^SCAN\ chain\ ([0-9]+):\ traced\ [0-9]+\ flops\ inversion\ [01],\ (measured\ [0-9]+\ flops\ inversion\ [01],\ [0-9]+\ bits\ compared|pattern\ never\ arrived),\ (PASS|FAIL)$ ]]; then
      echo "  $design $line"
      if [[ ${BASH_REMATCH[3]} == PASS ]]; then
        passed=$((passed + 1))
      else
        failed_chains+=("${BASH_REMATCH[1]}")
      fi
    elif [[ $line =~ ^SCAN\ RESULT\ (PASS|FAIL) ]]; then
      verdict=${BASH_REMATCH[1]}
      echo "  $design $line"
    elif [[ $line =~ ^SCAN\ (reset\ done|shifting|shifted) ]]; then
      echo "  $design $line"
    elif [[ $line =~ ^-\ (S\ i\ m\ u\ l\ a\ t\ i\ o\ n|Verilator:|.*Verilog\ \$finish) ]]; then
      :
    else
      fail "unparsed line in $log: $line"
    fi
  done <"$log"
  echo "scan sim: $design shifted in $((SECONDS - sim_start)) s"

  if ((passed + ${#failed_chains[@]} != chain_count)) || [[ -z $verdict ]]; then
    fail "$design gave $((passed + ${#failed_chains[@]})) chain verdicts for $chain_count chains"
  fi
  if ((selftest)); then
    expected=$([[ $design == tile ]] && echo "1" || echo "2 5")
    if [[ "${failed_chains[*]}" == "$expected" && $verdict == FAIL ]]; then
      echo "scan sim: $design self-test rejected exactly chains $expected of the changed netlist"
    else
      echo "scan sim: $design self-test expected chains $expected to fail, saw '${failed_chains[*]}'"
      failures=$((failures + 1))
    fi
  elif [[ $verdict != PASS || ${#failed_chains[@]} -gt 0 ]]; then
    failures=$((failures + 1))
  fi
done

echo "scan sim: ran $((SECONDS - start)) s"
if ((selftest)); then
  if ((failures)); then
    echo "SCAN SIM SELFTEST FAIL"
    exit 1
  fi
  echo "SCAN SIM SELFTEST PASS: the changed netlists failed on the changed chains"
  exit 0
fi
if ((failures)); then
  echo "SCAN SIM FAIL"
  exit 1
fi
echo "SCAN SIM PASS: ${designs[*]}"
