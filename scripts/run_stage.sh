#!/usr/bin/env bash
# Run one flow stage with its log and runtime
set -uo pipefail

name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

echo "stage $name: running, log in $log"
start=$(date +%s)
"$@" >"$log" 2>&1
status=$?
seconds=$(($(date +%s) - start))
echo "runtime_s $seconds" >>"$log"
if ((status != 0)); then
  tail -n 40 "$log"
  echo "stage $name: failed after $seconds s (exit $status)"
  exit "$status"
fi
echo "stage $name: done in $seconds s"
