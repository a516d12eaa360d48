#!/usr/bin/env bash
set -uo pipefail

# Sign-off of both levels with the installed command, then the project's
# own checks of what the command does not judge. Needs the final databases,
# GDS and views of both levels (make handoff).

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/signoff_checks
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0

check() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name" | tee -a "$summary"
  else
    echo "FAIL $name (log in $out/$name.log)" | tee -a "$summary"
    tail -n 15 "$out/$name.log"
    failed=1
  fi
}

# sign-off, tile first since the top's levels check reads its run
for level in ns_tile glomma_ns; do
  signoff run -j 8 "signoff/$level.toml" | tee "$out/signoff_$level.log"
  verdict=$(tail -n 1 "$out/signoff_$level.log")
  echo "signoff $level: $verdict" >> "$summary"
  [[ $verdict == "SIGNOFF PASS"* ]] || failed=1
done

# floorplan, layers, chains and Vt share on the final databases
check floorplan_ns_tile env STAGE=final LEVEL=ns_tile DATABASE=build/ns_tile/9_final.odb \
  openroad -exit -no_init scripts/check_floorplan.tcl
check floorplan_glomma_ns env STAGE=final LEVEL=glomma_ns DATABASE=build/glomma_ns/9_final.odb \
  TILE_DATABASE=build/ns_tile/9_final.odb openroad -exit -no_init scripts/check_floorplan.tcl

# flat timing across the hierarchy
for mode in func shift; do
  for corner in ss ff; do
    check "flat_${mode}_${corner}" env MODE=$mode CORNER=$corner sta -no_init -exit scripts/flat_timing.tcl
  done
done

# scan shift through every chain, and the four-state reset check, both on
# the final netlists
for level in ns_tile glomma_ns; do
  check "scan_shift_$level" scripts/scan_shift.sh "$level"
done
check four_state_ns_tile scripts/four_state.sh ns_tile build/ns_tile/9_final.v
check four_state_glomma_ns scripts/four_state.sh glomma_ns build/glomma_ns/9_final.v build/ns_tile/9_final.v

cat "$summary"
exit $failed
