#!/usr/bin/env bash
# Four-state reset simulation with Icarus
set -uo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/reset_x/run.sh [--selftest] [--netlist [top.v [tile.v]]]"
selftest=0
netlist=0
netlists=()
for argument in "$@"; do
  case $argument in
    --selftest) selftest=1 ;;
    --netlist) netlist=1 ;;
    -*) echo "$usage"; echo "RESETX FAIL: unknown option $argument"; exit 2 ;;
    *) netlists+=("$argument") ;;
  esac
done
top_netlist=${netlists[0]:-build/hsc_top/synth.v}
tile_netlist=${netlists[1]:-build/hsc_tile/synth.v}

out=build/reset_x
logs=$out/logs
mkdir -p "$logs"
export TMPDIR=/tmp
start=$SECONDS
failures=0
bench=tests/reset_x/hsc_reset_x_tb.sv
standard_gate=sim/ICGx1_ASAP7_75t_L.v
strict_gate=tests/reset_x/ICGx1_ASAP7_75t_L_strict.v
memories=(sim/fakeram_256x64.v sim/fakeram7_256x32.v)

# Stop with a failure line
fail() {
  echo "RESETX FAIL: $*"
  echo "reset x: ran $((SECONDS - start)) s"
  exit 1
}

for file in design.json "$bench" "$standard_gate" "$strict_gate" "${memories[@]}"; do
  [[ -f $file ]] || fail "no file $file"
done
if ((netlist)); then
  for file in "$top_netlist" "$tile_netlist"; do
    [[ -f $file ]] || fail "no netlist $file"
  done
fi
read -r -a rtl_files <<<"$(python3 scripts/design_field.py design.json files)"
((${#rtl_files[@]} > 0)) || fail "no RTL files in design.json"

# Compile a bench, allowing only Icarus's note on constant selects
compile() {
  local name=$1
  shift
  local log=$logs/${name}_compile.log
  timeout 1200 iverilog -g2012 -o "$out/$name.vvp" -s hsc_reset_x_tb "$@" >"$log" 2>&1
  local status=$?
  if ((status != 0)); then
    tail -n 20 "$log"
    echo "reset x: $name compile exit $status, log $log"
    return 1
  fi
  if grep -v "sorry: constant selects in always_\* processes are not fully supported" "$log" | grep -q .; then
    grep -v "sorry: constant selects" "$log" | head -n 10
    echo "reset x: $name compile printed more than the constant-select note, log $log"
    return 1
  fi
}

# Simulate a compiled bench and give its verdict as PASS or FAIL
simulate() {
  local name=$1
  local log=$logs/${name}_sim.log
  timeout 1800 vvp -n "$out/$name.vvp" >"$log" 2>&1
  local status=$?
  if ((status == 124)); then
    echo "reset x: $name time-out, log $log"
    return 2
  elif ((status != 0)); then
    tail -n 20 "$log"
    echo "reset x: $name exit $status, log $log"
    return 2
  fi
  local verdict=""
  while IFS= read -r line; do
    case $line in
      "RESETX RESULT PASS") verdict=PASS ;;
      "RESETX RESULT FAIL") verdict=FAIL ;;
      "RESETX "*) echo "  $name: ${line#RESETX }" ;;
      *"\$finish called at"*) ;;
      *) echo "reset x: unparsed line in $log: $line"; return 2 ;;
    esac
  done <"$log"
  if [[ -z $verdict ]]; then
    echo "reset x: $name gave no verdict, log $log"
    return 2
  fi
  echo "reset x: $name $verdict"
  [[ $verdict == PASS ]]
}

# Run one bench and count a failure
check() {
  local name=$1
  shift
  local step_start=$SECONDS
  echo "reset x: $name"
  if compile "$name" "$@" && simulate "$name"; then
    echo "reset x: $name passed in $((SECONDS - step_start)) s"
  else
    echo "reset x: $name FAILED after $((SECONDS - step_start)) s"
    failures=$((failures + 1))
  fi
}

# Patch a copy of one RTL file and check that the patch took
patched_files() {
  local name=$1
  local file=$2
  local from=$3
  local to=$4
  local copy=$out/selftest/$name/$(basename "$file")
  mkdir -p "$(dirname "$copy")"
  sed "s/$from/$to/" "$file" >"$copy"
  if cmp -s "$file" "$copy"; then
    echo "reset x: patch $name did not apply to $file"
    return 1
  fi
  diff "$file" "$copy" | grep "^[<>]" | sed "s/^/  $name: /"
  for rtl in "${rtl_files[@]}"; do
    if [[ $rtl == "$file" ]]; then
      echo "$copy"
    else
      echo "$rtl"
    fi
  done >"$out/selftest/$name/files.txt"
}

# Give the physical cells of netlists port-only models, and refuse any other cell
# that no model file defines
physical_models() {
  local models=$1
  shift
  local lefs
  if ! lefs=$(echo 'source flow/common/platform.tcl; puts [join $cell_lefs]' | tclsh 2>&1); then
    echo "reset x: no cell LEF list from flow/common/platform.tcl: $lefs"
    return 1
  fi
  # shellcheck disable=SC2086
  python3 tests/reset_x/physical_cells.py "$models" --lef $lefs \
    --models "$out/cells.v" "$standard_gate" "${memories[@]}" --netlists "$@" | sed 's/^/  /'
}

# Expect a patched bench to fail with an unknown output or read
expect_x() {
  local name=$1
  shift
  echo "reset x: self-test $name"
  if ! compile "$name" "$@"; then
    failures=$((failures + 1))
    return
  fi
  simulate "$name"
  local status=$?
  if ((status == 1)) && grep -qE "^RESETX (first X|read .*FAIL)" "$logs/${name}_sim.log"; then
    echo "reset x: self-test $name reported the unknown state as expected"
  else
    echo "reset x: self-test $name was not rejected"
    failures=$((failures + 1))
  fi
}

if ((selftest)); then

  # Take the reset out of the tile's spur gate enable
  patched_files gate_without_reset rtl/hsc_tile.sv \
    "(rst | cfg_clear_q | cfg_enable_q | enable_last_q)" "(cfg_clear_q | cfg_enable_q | enable_last_q)" \
    || fail "self-test patch"
  mapfile -t gate_files <"$out/selftest/gate_without_reset/files.txt"
  expect_x gate_without_reset "${gate_files[@]}" "$strict_gate" "${memories[@]}" "$bench"

  # Take the reset out of the tile's coefficient register
  patched_files register_without_reset rtl/hsc_tile.sv "if (rst | cfg_clear_q) begin" "if (cfg_clear_q) begin" \
    || fail "self-test patch"
  mapfile -t register_files <"$out/selftest/register_without_reset/files.txt"
  expect_x register_without_reset "${register_files[@]}" "$standard_gate" "${memories[@]}" "$bench"

  # Move the residual lane select's index out of range, as the mutant of its shift (22)
  # does. Verilator keeps only the index bits that the vector needs, so the testbench
  # cannot see it, and the four-state simulation must.
  patched_files lane_index_out_of_range rtl/hsc_lane_select.sv \
    "y_data\[16\*residual_lane +: 16\]" "y_data[\$signed({1'b1, residual_lane, 4'h0}) +: 16]" \
    || fail "self-test patch"
  mapfile -t lane_files <"$out/selftest/lane_index_out_of_range/files.txt"
  expect_x lane_index_out_of_range "${lane_files[@]}" "$standard_gate" "${memories[@]}" "$bench"

  # Give a netlist a cell that neither the platform nor the project models
  echo "reset x: self-test unknown_cell"
  selftest_dir=$out/selftest/unknown_cell
  mkdir -p "$selftest_dir"
  HSC_CELLS=$out/cells.v timeout 300 yosys -q -c scripts/scan_sim_cells.tcl >"$logs/cells.log" 2>&1 \
    || fail "cell models, log $logs/cells.log"
  cat >"$selftest_dir/netlist.v" <<'NETLIST'
// Physical cells and one cell of no library
module hsc_physical_selftest (input a, output y);
  TAPCELL_ASAP7_75t_L tap ();
  FILLERxp5_ASAP7_75t_L filler ();
  DECAPx10_ASAP7_75t_SL decap ();
  BUFx2_ASAP7_75t_L buffer (.A(a), .Y(y));
  HSC_UNKNOWN_ASAP7_75t_L unknown (.A(a));
endmodule
NETLIST
  grep -v HSC_UNKNOWN "$selftest_dir/netlist.v" >"$selftest_dir/netlist_known.v"
  physical_models "$selftest_dir/physical.v" "$selftest_dir/netlist.v" >"$logs/unknown_cell.log"
  status=$?
  cat "$logs/unknown_cell.log"
  if ((status == 0)); then
    echo "reset x: self-test unknown_cell was not rejected"
    failures=$((failures + 1))
  elif ! grep -q "no model for HSC_UNKNOWN_ASAP7_75t_L" "$logs/unknown_cell.log"; then
    echo "reset x: self-test unknown_cell failed for another reason"
    failures=$((failures + 1))
  elif physical_models "$selftest_dir/physical_known.v" "$selftest_dir/netlist_known.v" \
      && iverilog -g2012 -o "$selftest_dir/known.vvp" -s hsc_physical_selftest "$out/cells.v" \
        "$selftest_dir/physical_known.v" "$selftest_dir/netlist_known.v" >"$logs/unknown_cell_compile.log" 2>&1; then
    echo "reset x: self-test unknown_cell rejected the unknown cell and modelled the physical ones"
  else
    echo "reset x: self-test unknown_cell could not model the physical cells, log $logs/unknown_cell_compile.log"
    failures=$((failures + 1))
  fi

  echo "reset x: ran $((SECONDS - start)) s"
  if ((failures)); then
    echo "RESETX SELFTEST FAIL"
    exit 1
  fi
  echo "RESETX SELFTEST PASS: the patched copies showed unknown outputs and the unknown cell was refused"
  exit 0
fi

# RTL with the clock gate model, then with unknown enables kept closed
check rtl "${rtl_files[@]}" "$standard_gate" "${memories[@]}" "$bench"
check rtl_strict "${rtl_files[@]}" "$strict_gate" "${memories[@]}" "$bench"

# Synthesized top with the tile netlist, both gate models at once
if ((netlist)); then
  cp "$top_netlist" "$out/top.v" || fail "cannot copy $top_netlist"
  cp "$tile_netlist" "$out/tile.v" || fail "cannot copy $tile_netlist"
  echo "reset x: netlists $top_netlist and $tile_netlist"
  echo "reset x: cell models"
  HSC_CELLS=$out/cells.v timeout 300 yosys -q -c scripts/scan_sim_cells.tcl >"$logs/cells.log" 2>&1 \
    || fail "cell models, log $logs/cells.log"
  physical_models "$out/physical.v" "$out/tile.v" "$out/top.v" \
    || fail "a cell of the netlists has no simulation model"
  gate_sources=("$out/cells.v" "$out/physical.v" "${memories[@]}" "$out/tile.v" "$out/top.v" "$bench")
  check netlist "$standard_gate" "${gate_sources[@]}" >"$logs/netlist.out" &
  standard_pid=$!
  check netlist_strict "$strict_gate" "${gate_sources[@]}" >"$logs/netlist_strict.out" &
  strict_pid=$!
  wait "$standard_pid"
  cat "$logs/netlist.out"
  grep -q "netlist passed" "$logs/netlist.out" || failures=$((failures + 1))
  wait "$strict_pid"
  cat "$logs/netlist_strict.out"
  grep -q "netlist_strict passed" "$logs/netlist_strict.out" || failures=$((failures + 1))

  # Compare the register reads with those of the RTL, cycle for cycle
  for name in netlist netlist_strict; do
    if diff <(grep "^RESETX read" "$logs/rtl_sim.log") <(grep "^RESETX read" "$logs/${name}_sim.log") >"$logs/${name}_reads.diff"; then
      echo "reset x: $name reads match the RTL"
    else
      head -n 10 "$logs/${name}_reads.diff"
      echo "reset x: $name reads differ from the RTL"
      failures=$((failures + 1))
    fi
  done
fi

echo "reset x: ran $((SECONDS - start)) s"
if ((failures)); then
  echo "RESETX FAIL: $failures runs failed"
  exit 1
fi
echo "RESETX PASS"
