#!/usr/bin/env bash
# Build and run the reference model self-test
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/model/check"
mkdir -p "$build"

echo "building model self-test in $build"
if ! verilator --binary --timing -j 2 -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
    --top-module hsc_model_check -Mdir "$build/obj" \
    "$root/rtl/hsc_pkg.sv" "$root/model/hsc_model_pkg.sv" "$root/tests/model/hsc_model_check.sv" \
    > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "running model self-test"
"$build/obj/Vhsc_model_check" +verilator+quiet | tee "$build/run.log" | grep -v '^\(- \|$\)' | grep -v ' passed, [0-9]* failed$'
status=${PIPESTATUS[0]}

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
failures=${summary#* passed, }
failures=${failures% failed}
[ "$failures" -eq 0 ]
