#!/usr/bin/env bash
# Top scan check self-test
set -uo pipefail
cd "$(dirname "$0")/.."

top=${1:-build/hsc_top/3_1_gpl.odb}
tile=${2:-build/hsc_tile/3_1_gpl.odb}
logs=${top%/*}/logs
mkdir -p "$logs"
failures=0

# Expected outcome of each copy: exit status and a line of the check
declare -A status_expected=([none]=0 [open]=1 [cross]=1 [last]=1)
declare -A line_expected=(
  [none]="^SCAN PASS"
  [open]="chain 2 stops after"
  [cross]="chain 2 mixes clocks"
  [last]="chain [0-9]+ ends on the synchronizer stage"
)

# Check the intact top, then each broken copy
for change in none open cross last; do
  log=$logs/scan_selftest_$change.log
  echo "selftest: scan check of the top with change '$change'"
  HSC_IN=$top HSC_TILE_ODB=$tile HSC_CHANGE=$change \
    openroad -no_init -exit scripts/scan_check_selftest.tcl >"$log" 2>&1
  status=$?
  grep -E "^Change:|^  |^SCAN" "$log" | sed 's/^/  /'
  if ((status == ${status_expected[$change]})) && grep -Eq "${line_expected[$change]}" "$log"; then
    echo "selftest: '$change' gave exit $status as expected"
  else
    echo "selftest: '$change' gave exit $status, expected ${status_expected[$change]} and '${line_expected[$change]}' (log $log)"
    failures=$((failures + 1))
  fi
done

if ((failures)); then
  echo "SCAN SELFTEST FAIL: $failures of 4 cases"
  exit 1
fi
echo "SCAN SELFTEST PASS: the check passed the top and failed each of its 3 broken copies"
