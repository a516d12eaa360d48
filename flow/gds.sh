#!/usr/bin/env bash
set -euo pipefail

# usage: flow/gds.sh LEVEL [GDS of a hardened block ...]
level=$1
shift
build=build/$level
platform=$FLOW_HOME/platforms/asap7

# layer technology with every LEF that the DEF names, counted from the DEF's folder
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for vt in R L SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done
for lef in "$platform"/lef/fakeram*.lef; do
  lefs+=("$lef")
done
if [[ $level == glomma_ns ]]; then
  lefs+=("$PWD/build/ns_tile/ns_tile.lef")
fi
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" --output "$build/klayout.lyt" \
  --lef-files "${lefs[@]}" --reference-dir "$build"

cells=()
for vt in R L SL; do
  cells+=("$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds")
done

# The kit's SRAM abstracts come with no layout, so their cells stay empty.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$level" -rd in_def="$build/9_final.def" \
  -rd in_files="${cells[*]} $*" -rd seal_file="" \
  -rd out_file="$build/9_final.gds" -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
