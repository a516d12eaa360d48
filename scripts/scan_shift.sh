#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp

fail() {
  echo "$*"
  echo FAIL
  exit 1
}

level=${1:-}
case $level in
  ns_tile)
    chains=5
    checks=()
    ;;
  glomma_ns)
    chains=44
    checks=(--domain 43=pclk --tile-chains 5)
    ;;
  *)
    echo "usage: scripts/scan_shift.sh ns_tile|glomma_ns [NETLIST] [TILE_NETLIST]"
    echo FAIL
    exit 2
    ;;
esac

# routed netlist first, else the placed one
latest() {
  if [[ -f build/$1/9_final.v ]]; then
    echo "build/$1/9_final.v"
  else
    echo "build/$1/5_2_place.v"
  fi
}

netlist=${2:-$(latest "$level")}
netlists=("$netlist")
if [[ $level == glomma_ns ]]; then
  netlists+=("${3:-$(latest ns_tile)}")
fi
out=${OUT:-build/scan_shift/$level}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
sram_models=("$platform/verilog/fakeram_256x128.v" models/fakeram7_128x64.sv)

for tool in yosys verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "${netlists[@]}" "${sram_models[@]}"; do
  [[ -f $file ]] || fail "$file is missing"
done
rm -rf "$out"
mkdir -p "$out"
echo "scan shift of $level: ${netlists[*]}"

# cell models, from the typical corner's Liberty
libraries=()
for vt in R L SL; do
  for group in AO_@_nldm_211120.lib.gz INVBUF_@_nldm_220122.lib.gz OA_@_nldm_211120.lib.gz \
               SEQ_@_nldm_220123.lib SIMPLE_@_nldm_211120.lib.gz; do
    libraries+=("$platform/lib/NLDM/asap7sc7p5t_${group/@/${vt}VT_TT}")
  done
done
functions=""
blackboxes=""
for library in "${libraries[@]}"; do
  [[ -f $library ]] || fail "$library is missing"
  functions+="read_liberty -ignore_miss_func $library; "
  blackboxes+="read_liberty -lib $library; "
done
yosys -q -l "$out/cells.log" -p "$functions write_verilog -noattr $out/cells.v" > /dev/null \
  || fail "yosys could not write the cell models (log in $out/cells.log)"

# Liberty gives the ICG no function, so each ICG master gets the bench's
# latch model, and the physical-only cells get empty modules.
masters=$(grep -ohE '\b(ICG|TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)\b' "${netlists[@]}" | sort -u || true)
for master in $masters; do
  if [[ $master == ICG* ]]; then
    echo "module $master (input CLK, input ENA, input SE, output GCLK);"
    echo "  scan_shift_clock_gate u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
  else
    echo "module $master ();"
  fi
  echo "endmodule"
done > "$out/extra_cells.v"

# chain lengths and inversions, traced in the netlist
netlist_reads=""
for file in "${netlists[@]}"; do
  netlist_reads+="read_verilog $file; "
done
yosys -q -l "$out/trace.log" -p "$blackboxes $netlist_reads hierarchy -top $level; opt_clean; write_json $out/netlist.json" \
  > /dev/null || fail "yosys could not read the netlist (log in $out/trace.log)"
traced=1
python3 tb/scan_shift_trace.py "$out/netlist.json" "$level" "$out/expected.hex" "${checks[@]}" \
  | tee "$out/trace.txt" || traced=0
[[ -s $out/expected.hex ]] || fail "the trace wrote no chain lengths"

# Every chain is shifted twice its length, and the longest sets the run.
# With no chain traced, no chain can be longer than all the scan flops.
longest=0
while read -r word; do
  if [[ $word != ffffffff ]] && (( 16#$word / 2 > longest )); then
    longest=$((16#$word / 2))
  fi
done < "$out/expected.hex"
if (( longest == 0 )); then
  longest=$({ grep -ohE '\bSDFHx[0-9]+_ASAP7_75t_(R|L|SL)\b' "${netlists[@]}" || true; } | wc -l)
fi
cycles=$((2 * longest + 256))

# Verilator's scoped DFG pass is skipped and the C++ is built at -O0,
# because at the top the pass took over three minutes and the optimized
# build over one, while the run itself is a few thousand cycles.
verilator --binary --timing -j 4 --top-module scan_shift_tb -GLEVEL="\"$level\"" --timescale 1ns/1ps \
  -fno-dfg-scoped -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-SPECIFYIGN -Wno-COMBDLY --x-assign unique --x-initial unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir "$out/obj" -o scan_shift \
  tb/scan_shift_tb.sv tb/scan_shift_clock_gate.sv "$out/cells.v" "$out/extra_cells.v" \
  "${sram_models[@]}" "${netlists[@]}" > "$out/build.log" 2>&1 \
  || fail "verilator failed (log in $out/build.log)"

timeout 600 "$out/obj/scan_shift" +expected="$out/expected.hex" +cycles=$cycles \
  +verilator+rand+reset+2 +verilator+seed+1 > "$out/sim.log" 2>&1 \
  || fail "the simulation stopped (log in $out/sim.log)"
grep '^chain ' "$out/sim.log" || true

# verdict
lines=$(grep -c '^chain ' "$out/sim.log" || true)
summary=$(grep '^shifted ' "$out/sim.log" || true)
[[ -n $summary ]] || fail "the simulation gave no result (log in $out/sim.log)"
echo "$summary"
if (( lines != chains )); then
  fail "$lines chain results for $chains chains"
fi
if [[ $summary != *", 0 failed" || $traced -eq 0 ]]; then
  echo FAIL
  exit 1
fi
echo PASS
