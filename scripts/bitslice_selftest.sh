#!/usr/bin/env bash
# Bit-slice checker self-test
# A copy of the placed tile gets one scripted register moved two rows down,
# and the checker must reject that copy.
set -uo pipefail
cd "$(dirname "$0")/.."

placed=${1:-build/hsc_tile/3_place.odb}
register=${2:-ph_a_phase_q[7]}
moved=${placed%.odb}_moved.odb
log=${placed%/*}/logs/bitslice_selftest.log
mkdir -p "${log%/*}"

# Move the register
echo "selftest: moving $register in $placed"
HSC_IN=$placed HSC_OUT=$moved HSC_REGISTER=$register openroad -no_init -exit /dev/stdin >"$log" 2>&1 <<'EOF'
read_db $::env(HSC_IN)
set block [ord::get_db_block]
set name [string map {[ \\[ ] \\]} $::env(HSC_REGISTER)]
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  puts "no instance $name"
  exit 1
}
set rows [expr {2 * round(0.27 * [$block getDbUnitsPerMicron])}]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y - $rows}]
puts "moved $name from $x $y to $x [expr {$y - $rows}]"
write_db $::env(HSC_OUT)
EOF
if (($? != 0)); then
  tail -5 "$log"
  echo "selftest: could not move $register"
  exit 1
fi

# Expect the checker to fail on the moved copy and pass on the original
if HSC_IN=$moved openroad -no_init -exit scripts/bitslice_check.tcl >>"$log" 2>&1; then
  echo "selftest: FAIL, the checker accepted the moved register"
  exit 1
fi
grep -E "from its site|not below|BITSLICE" "$log" | sed 's/^/  /'
if ! HSC_IN=$placed openroad -no_init -exit scripts/bitslice_check.tcl >>"$log" 2>&1; then
  echo "selftest: FAIL, the checker rejected the placed tile itself"
  exit 1
fi
rm -f "$moved"
echo "selftest: PASS, the checker rejected the moved register and accepted the placed tile"
