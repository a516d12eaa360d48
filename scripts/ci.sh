#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/ci
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (log in $out/$name.log)"
    tail -n 25 "$out/$name.log"
  fi
}

# passes only on an allowed verdict, whatever the exit code says
signoff_verdict() {
  local allowed=$1
  shift
  local status=0
  signoff run -j 4 "$@" | tee "$out/verdict.txt" || status=$?
  local last
  last=$(tail -n 1 "$out/verdict.txt")
  [[ $status -eq 0 && $last =~ ^SIGNOFF\ ($allowed)( |$) ]]
}

# a bad copy of the placed tile must fail the check on the named line
bad_input() {
  local maker=$1 line=$2 script=$3
  local database=$checks/$maker.odb
  rm -f "$database"
  DATABASE=$tile_placed OUT=$database openroad -exit -no_init "tests/checks/$maker.tcl" || return 1
  [[ -f $database ]] || return 1
  if LEVEL=ns_tile DATABASE=$database openroad -exit -no_init "scripts/$script.tcl" > "$checks/$maker.txt"; then
    cat "$checks/$maker.txt"
    echo "$script passed $database"
    return 1
  fi
  cat "$checks/$maker.txt"
  grep -Eq "^FAIL +$line " "$checks/$maker.txt"
}

# misses listed in signoff/pending as floorplan/LEVEL/CHECK stay open and pass
floorplan_check() {
  local level=$1 database=$2
  local report=$out/floorplan_$level.txt
  LEVEL=$level DATABASE=$database openroad -exit -no_init scripts/check_floorplan.tcl > "$report" || true
  cat "$report"
  grep -q "^floorplan check of $level" "$report" || return 1
  local unlisted=0 name
  while read -r _ name _; do
    if grep -q "^floorplan/$level/$name " signoff/pending; then
      echo "open: $name is listed in signoff/pending"
    else
      unlisted=1
    fi
  done < <(grep "^FAIL" "$report")
  return $unlisted
}

tile_placed=${TILE_PLACED:-build/ns_tile/5_1_place_global.odb}
top_netlist=${TOP_NETLIST:-build/glomma_ns/1_synth.v}
checks=$out/checks
mkdir -p "$checks"

# function
step tile_bench signoff_verdict "PARTIAL|OPEN" signoff/ns_tile.toml --only lock,design,bench,mutants,coverage --out "$out/ns_tile_bench"
step top_bench signoff_verdict "PARTIAL|OPEN" signoff/glomma_ns.toml --only lock,design,bench,mutants,coverage --out "$out/glomma_ns_bench"

# flow to global placement of the tile, and the top's netlist
step tile_flow make ci-flow
step top_synthesis make synth-glomma_ns

# constraints and taps
step tile_early signoff_verdict "PARTIAL" signoff/ns_tile.toml --early "$tile_placed" --out "$out/ns_tile_early"
step top_early signoff_verdict "PARTIAL" signoff/glomma_ns.toml --early "$top_netlist" --out "$out/glomma_ns_early"

# floorplan and scan targets
step tile_floorplan floorplan_check ns_tile "$tile_placed"

# four-state reset check on both synthesized netlists, and on a tile whose
# out_valid flop never leaves the unknown value
bad_four_state() {
  python3 tests/checks/four_state_bad.py build/ns_tile/1_synth.v "$checks/four_state_bad.v" || return 1
  if scripts/four_state.sh ns_tile "$checks/four_state_bad.v"; then
    echo "four_state passed a tile whose out_valid stays unknown"
    return 1
  fi
}
step four_state_tile scripts/four_state.sh ns_tile build/ns_tile/1_synth.v
step four_state_top scripts/four_state.sh glomma_ns "$top_netlist" build/ns_tile/1_synth.v
step bad_four_state bad_four_state

# scan shift through the tile's chains, and through a copy with two chains crossed
placed_netlist=$checks/tile_placed.v
write_netlist() {
  echo "read_db $tile_placed
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $placed_netlist" > "$checks/write_netlist.tcl"
  openroad -exit -no_init "$checks/write_netlist.tcl"
}
bad_scan_shift() {
  NETLIST=$placed_netlist OUT=$checks/scan_shift_swap.v tclsh tests/checks/scan_shift_swap.tcl || return 1
  if OUT=$checks/scan_shift_bad scripts/scan_shift.sh ns_tile "$checks/scan_shift_swap.v"; then
    echo "scan_shift passed a netlist with two chains crossed"
    return 1
  fi
}
step tile_netlist write_netlist
step tile_scan_shift env OUT=$checks/scan_shift scripts/scan_shift.sh ns_tile "$placed_netlist"
step bad_scan_shift bad_scan_shift

# each project check must fail on a bad input
step bad_orientation bad_input turn_macro macro_orient check_floorplan
step bad_keep_out bad_input narrow_strip keep_out check_floorplan
step bad_slvt bad_input swap_slvt slvt_share check_slvt
step bad_utilization bad_input drop_cells utilization check_utilization
step bad_wires bad_input high_wire wires check_floorplan
step bad_chain_order bad_input cross_chains chains check_floorplan
step bad_chain_count bad_input join_chains chains check_floorplan
step bad_chain_end bad_input sync_chain_end chain_ends check_floorplan
step bad_chain_clocks bad_input mix_clocks chain_clocks check_floorplan
step bad_gate_enable bad_input loose_gate gate_enables check_floorplan
step bad_pin_side bad_input move_pin pin_sides check_floorplan
step bad_pin_order bad_input swap_pins pin_order check_floorplan

# flat timing of a tile whose accumulate loop is cut must find no loop path
bad_loop() {
  DATABASE=$tile_placed NETLIST=$checks/open_loop.v SPEF=$checks/open_loop.spef \
    openroad -exit -no_init tests/checks/open_loop.tcl || return 1
  if LEVEL=ns_tile TILE_NETLIST=$checks/open_loop.v TILE_SPEF=$checks/open_loop.spef \
    sta -no_init -exit scripts/flat_timing.tcl > "$checks/open_loop.txt"; then
    cat "$checks/open_loop.txt"
    echo "flat_timing passed a tile whose accumulate loop is cut"
    return 1
  fi
  cat "$checks/open_loop.txt"
  grep -Eq "^FAIL +loop +ns_tile: no timed path" "$checks/open_loop.txt"
}
step bad_loop bad_loop

# flat timing of a tile with wires a hundred times too resistive must fail on slew
bad_slew() {
  DATABASE=$tile_placed NETLIST=$checks/slow_wires.v SPEF=$checks/slow_wires.spef \
    openroad -exit -no_init tests/checks/slow_wires.tcl || return 1
  if LEVEL=ns_tile TILE_NETLIST=$checks/slow_wires.v TILE_SPEF=$checks/slow_wires.spef \
    sta -no_init -exit scripts/flat_timing.tcl > "$checks/slow_wires.txt"; then
    cat "$checks/slow_wires.txt"
    echo "flat_timing passed a tile whose wires are a hundred times too resistive"
    return 1
  fi
  grep -E "^(PASS|FAIL) +(slew|capacitance) " "$checks/slow_wires.txt"
  grep -Eq "^FAIL +slew +[1-9][0-9]* pins over their limit" "$checks/slow_wires.txt"
}
step bad_slew bad_slew

echo "$passed passed, $failed failed"
if (( failed )); then
  exit 1
fi
