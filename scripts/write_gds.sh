#!/usr/bin/env bash
# GDS of the routed block: the final DEF streamed by KLayout and merged with
# the cells' GDS. The SRAMs are abstracts in this kit, so their cells stay
# empty in the stream.
set -euo pipefail

results=$1
objects=$2
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
macro_lefs=$(sed -n 's/^export ADDITIONAL_LEFS = //p' "$3")

mkdir -p "$objects"
cells_lef=()
cells_gds=()
for vt in R L SL; do
  cells_lef+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
  cells_gds+=("$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds")
done

# The technology file names its LEFs relative to the DEF's folder.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$objects/klayout.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" "${cells_lef[@]}" $macro_lefs \
  --reference-dir "$results"

GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name=foix_hce \
  -rd in_def="$results/6_final.def" \
  -rd in_files="${cells_gds[*]}" \
  -rd seal_file= \
  -rd out_file="$results/6_final.gds" \
  -rd tech_file="$objects/klayout.lyt" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"
