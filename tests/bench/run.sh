#!/usr/bin/env bash
# Top testbench build and runs
set -u

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"
build="build/bench"
period_ns="0.88889"
mkdir -p "$build/logs"

runs=(
  "+test=workload"
  "+test=reset_clk"
  "+test=reset_ahb"
  "+test=overrange"
  "+test=saturation"
  "+test=collisions"
  "+test=weak_tone"
  "+test=fold_fs4"
  "+test=orders23"
  "+test=sram_rewrite"
  "+test=clean_tone"
  "+test=reset_pulse"
  # Sign-off takes the twelve above, so these run here only
  "+test=readback"
  "+test=reset_fft"
  "+test=reset_first"
)

# Build the bench
rtl=$(ls rtl/*.sv | grep -v '^rtl/hsc_pkg.sv$')
echo "building hsc_tb in $build"
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module hsc_tb -Mdir "$build/obj" \
     rtl/hsc_pkg.sv model/hsc_model_pkg.sv $rtl sim/*.v tb/*.sv > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each entry from the project root
passed=0
failed=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/${name//[^A-Za-z0-9_=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vhsc_tb" $entry +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-24s %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-24s %6.2f s  %s\n' "$name" "$seconds" "$(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log")"
  fi
  grep '^FIGURE' "$log"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs %.2f s\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
