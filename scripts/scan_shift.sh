#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist through every chain
# usage: scripts/scan_shift.sh [DATABASE [CHAIN_FILE]]
set -euo pipefail

cd "$(dirname "$0")/.."
database=${1:-build/flow/results/3_place.odb}
chain_file=${2:-$(dirname "$database")/scan_chains.txt}
out=${SCAN_SHIFT_OUT:-build/scan/shift}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

for file in "$database" "$chain_file"; do
  if [[ ! -f $file ]]; then
    echo "scan_shift: FAIL, $file is missing" >&2
    exit 1
  fi
done

# netlist from the database
cat > "$out/write_netlist.tcl" <<EOF
read_db $database
write_verilog $out/netlist.v
EOF
openroad -exit -no_init -threads 4 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
  { cat "$out/write_netlist.log"; exit 1; }

# Cell models: the kit's files exist for RVT only, so each is copied under
# the L and SL names as well. The flop and latch outputs get 10 ps of delay:
# with zero delay, a flop whose clock passes more buffers than its
# neighbour's takes the neighbour's new value in the same time step.
flavour_models() {
  local flavour=$1
  cat "$models"/asap7sc7p5t_*_RVT_TT_*.v "$models/empty.v" |
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/buf (QN, int_fwire_IQN);/buf #0.01 (QN, int_fwire_IQN);/' \
        -e 's/buf (Q, int_fwire_IQ);/buf #0.01 (Q, int_fwire_IQ);/'
}
# The UDPs are defined in several of the kit's files: keep one of each, in a
# file of their own
cat "$models"/asap7sc7p5t_*_RVT_TT_*.v |
  awk '/^primitive/ { name = $2; sub(/\(.*/, "", name); keep = !(name in seen); seen[name] = 1 }
       keep { print }
       /^endprimitive/ { keep = 0 }' > "$out/primitives.v"
for flavour in R L SL; do
  flavour_models $flavour |
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' > "$out/cells_$flavour.v"
done

# chain lengths
plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
  length=$(awk -v chain=$chain '$1 == chain' "$chain_file" | wc -l)
  plusargs+=("+length_$chain=$length")
done

iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  tb/scan_shift_tb.sv tb/models/*.sv "$out/primitives.v" "$out"/cells_*.v "$out/netlist.v" \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/scan_shift.vvp" "${plusargs[@]}" | tee "$out/simulation.log"
grep -q "^scan_shift: PASS" "$out/simulation.log"
