#!/usr/bin/env bash
# Four-state run in Icarus: no control output is unknown after reset.
# Extra arguments go to the simulation (+skip_reset shows the check failing).
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/xcheck
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -o build/xcheck/sim -s foix_hce_x_tb \
  $files tb/models/*.sv tb/foix_hce_x_tb.sv \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" 2> build/xcheck/compile.log || {
  grep -v "sorry: ifnone" build/xcheck/compile.log; exit 1; }
vvp -n build/xcheck/sim "$@" | tee build/xcheck/run.log
grep -q "^X CHECK PASS" build/xcheck/run.log
