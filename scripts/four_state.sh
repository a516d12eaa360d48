#!/usr/bin/env bash
# usage: scripts/four_state.sh LEVEL [NETLIST...]
set -uo pipefail

cd "$(dirname "$0")/.."
level=${1:-}
shift || true
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "FOUR-STATE FAIL $level: $*"
  exit 1
}

# the top reads the tile's netlist for its eight black boxes
case $level in
  ns_tile)
    tile=1
    default=(build/ns_tile/1_synth.v)
    ;;
  glomma_ns)
    tile=0
    default=(build/glomma_ns/1_synth.v build/ns_tile/1_synth.v)
    ;;
  *)
    level=${level:-none}
    fail "unknown level, expected ns_tile or glomma_ns"
    ;;
esac

netlists=("$@")
if (( ${#netlists[@]} == 0 )); then
  netlists=("${default[@]}")
fi

kit_ram=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
models=(models/fakeram7_128x64.sv "$cells/empty.v" "$cells"/asap7sc7p5t_*_RVT_*.v)
for file in "${netlists[@]}" "${models[@]}" "$kit_ram" tb/four_state_tb.sv; do
  [[ -s $file ]] || fail "cannot read $file"
done
command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v python3 > /dev/null || fail "python3 is not installed"

work=${FOUR_STATE_WORK:-build/four_state/$level}
mkdir -p "$work"

# Icarus cannot parse the specify block of the kit's 256x128 model, which
# holds only zero delays and timing checks, so it is left out of a work copy.
sed '/^ *specify/,/^ *endspecify/d' "$kit_ram" > "$work/fakeram_256x128.v"
models+=("$work/fakeram_256x128.v")

# The kit models only the RVT flavour, so each L and SL cell in the netlists
# becomes a wrapper around its RVT twin.
python3 - "$work/flavours.v" "${netlists[@]}" "${models[@]}" <<'EOF' || fail "no cell model for a netlist cell"
import re
import sys

output, files = sys.argv[1], sys.argv[2:]
ports = {}
outputs = set()
used = set()
for name in files:
    text = open(name).read()
    if "/stdcell/" in name:
        for match in re.finditer(r"module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)endmodule", text, re.S):
            ports[match.group(1)] = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            for declaration in re.findall(r"^\s*output\s+([^;]+);", match.group(3), re.M):
                outputs |= {(match.group(1), port.strip()) for port in declaration.split(",")}
    else:
        used |= set(re.findall(r"\b(\w+)_ASAP7_75t_(L|SL)\b", text))

lines = []
for cell, flavour in sorted(used):
    if cell not in ports:
        sys.exit(f"{cell}_ASAP7_75t_{flavour} has no RVT model")
    names = ports[cell]
    header = f"module {cell}_ASAP7_75t_{flavour}" + (f" ({', '.join(names)})" if names else "") + ";"
    lines.append(header)
    for port in names:
        lines.append(f"  {'output' if (cell, port) in outputs else 'input'} {port};")
    if names:
        connections = ", ".join(f".{port}({port})" for port in names)
        lines.append(f"  {cell}_ASAP7_75t_R u_cell ({connections});")
    lines.append("endmodule")
open(output, "w").write("\n".join(lines) + "\n")
EOF

# timing checks are left out: Icarus then ties each cell's delayed inputs to its pins
if ! iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb -P four_state_tb.TILE=$tile \
    tb/four_state_tb.sv "${netlists[@]}" "${models[@]}" "$work/flavours.v" > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/compile.log" | head -n 20
  fail "iverilog could not build the netlist, see $work/compile.log"
fi

timeout 3600 vvp -n "$work/four_state.vvp" > "$work/simulation.log" 2>&1
status=$?
grep -v "^VCD\|^warning: ce_in" "$work/simulation.log" | tail -n 25
(( status == 0 )) || fail "vvp ended with status $status"

result=$(grep "^FOUR-STATE " "$work/simulation.log" | tail -n 1)
[[ -n $result ]] || fail "the simulation printed no result"
[[ $result == "FOUR-STATE PASS $level:"* ]] || exit 1
