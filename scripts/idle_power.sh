#!/usr/bin/env bash
# Standard-cell idle power against full-load power, from gate-level activity of the workload run
# usage: scripts/idle_power.sh [DATABASE [SPEF]]; without a SPEF, placement estimates
set -uo pipefail

cd "$(dirname "$0")/.."
database=${1:-${IDLE_ODB:-build/flow/results/6_final.odb}}
spef=${2:-${IDLE_SPEF:-}}
out=${IDLE_OUT:-build/idle_power}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
export MACRO_SET=${MACRO_SET:-build/flow/platform/macros.mk}
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
limit_pct=15
coverage_pct=95
start=$(date +%s)

fail() {
  echo "idle_power: FAIL, $*"
  exit 1
}

for file in "$database" "$MACRO_SET" $spef; do
  [[ -f $file ]] || fail "$file is missing"
done
rm -rf "$out"
mkdir -p "$out"

# netlist of the database, without fill, decap and tap cells
cat > "$out/write_netlist.tcl" <<EOF
read_db $database
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[\$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [\$master getName] }
  }
}
write_verilog -remove_cells \$physical $out/netlist.v
EOF
openroad -exit -no_init -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
  fail "no netlist from $database (see $out/write_netlist.log)"

# Cell models from the typical Liberty. Yosys leaves out the clock gates,
# whose function is a state table, so they get a latch model of their own.
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO OA SIMPLE; do
    libraries+=("read_liberty -ignore_miss_func $liberty/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz;")
  done
  libraries+=("read_liberty -ignore_miss_func $liberty/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz;")
  libraries+=("read_liberty -ignore_miss_func $liberty/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib;")
done
yosys -q -l "$out/cells.log" -p "${libraries[*]} write_verilog -noattr $out/cells.v" > /dev/null ||
  fail "no cell models from Liberty (see $out/cells.log)"
for flavour in L R SL; do
  for size in x1 x2 x2p67DC x3 x4DC x4 x5 x5p33DC x6p67DC x8DC; do
    sed "s/NAME/ICG${size}_ASAP7_75t_${flavour}/" tb/power/icg_model.v
  done
done > "$out/icg.v"

# Underscore names are traced too, since most of the netlist's cells carry
# one. The C++ is compiled without optimization, which halves the build of
# the trace code and costs about a minute of simulation.
verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --trace-saif --trace-underscore -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module power_dump -Mdir "$out/obj" -o power_dump \
  rtl/hce_pkg.sv tb/models/*.sv "$out/cells.v" "$out/icg.v" "$out/netlist.v" \
  tb/hce_tb_pkg.sv tb/hce_ref_model.sv tb/hce_device_model.sv tb/hce_mgmt_driver.sv tb/foix_hce_tb.sv \
  tb/power/power_dump.sv > "$out/build.log" 2>&1 ||
  { tail -n 20 "$out/build.log"; fail "the gate-level bench does not build"; }
echo "idle_power: gate-level bench built in $(( $(date +%s) - start )) s"

# The workload run on the netlist gives the windows, and must pass for its
# activity to count.
run() {
  timeout 1200 "$out/obj/power_dump" +test=workload +period_ns=1.25 "$@"
}
run > "$out/workload.log" 2>&1
last=$(sed -n '/^- .*: Verilog \$finish/q; /^- S i m u l a t i o n/q; p' "$out/workload.log" | tail -n 1)
if [[ $last != "BENCH PASS" ]] || grep -q -e 'BENCH FAIL' -e '%Error' "$out/workload.log"; then
  grep -m 5 -e 'BENCH FAIL' -e '%Error' "$out/workload.log"
  fail "the workload run does not pass on the netlist (see $out/workload.log)"
fi
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/workload.log"
}
mix_start=$(figure mix_start_ns)
mix_end=$(figure mix_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
for value in "$mix_start" "$mix_end" "$idle_start" "$idle_end"; do
  [[ $value =~ ^[0-9]+$ ]] || fail "the workload run printed no window (FIGURE mix_start_ns to idle_end_ns)"
done

# Full load is the central half of the sustained mix, which leaves out its
# start and drain and keeps the traced run to a few minutes.
load_start=$(( mix_start + (mix_end - mix_start) / 4 ))
load_end=$(( mix_end - (mix_end - mix_start) / 4 ))
echo "idle_power: full load from $load_start to $load_end ns (central half of the agent, device and BISnp mix), idle from $idle_start to $idle_end ns"

# Each dump is cut to the window and to the dut for OpenSTA.
shifts=$(awk '/^ *(input|output) \[[0-9]+:[0-9]+\]/ {
  split($2, range, /[\[:\]]/)
  sub(/;$/, "", $3)
  if (range[3] != 0) printf "%s:%s ", $3, range[3]
}' "$out/netlist.v")
dump() {
  local window=$1 from=$2 to=$3
  run +dump_file="$out/$window.raw.saif" +dump_from_ns="$from" +dump_to_ns="$to" > "$out/$window.log" 2>&1 &&
    grep -q '^power_dump: window done' "$out/$window.log" &&
    awk -v length_ps=$(( (to - from) * 1000 )) -v shifts="$shifts" -v summary="$out/$window.activity" \
      -f scripts/saif_window.awk "$out/$window.raw.saif" > "$out/$window.saif"
}
dump load "$load_start" "$load_end" &
load_job=$!
dump idle "$idle_start" "$idle_end" &
idle_job=$!
wait $load_job || fail "no activity dump of the full-load window (see $out/load.log)"
wait $idle_job || fail "no activity dump of the idle window (see $out/idle.log)"

# A dump counts only if core_clk ran at its period all window and
# something in the dut toggled.
for window in load idle; do
  read -r _ entries _ toggling _ clock_toggles < "$out/$window.activity"
  [[ $window == load ]] && length_ns=$(( load_end - load_start )) || length_ns=$(( idle_end - idle_start ))
  echo "idle_power $window: $toggling of $entries traced signals in the dut toggle, core_clk $clock_toggles transitions in $length_ns ns"
  awk -v toggles="$clock_toggles" -v length_ns="$length_ns" -v toggling="$toggling" \
    'BEGIN { exit !(toggling > 0 && toggles > 0 && (toggles / (2 * length_ns / 1.25) - 1) ^ 2 < 0.0001) }' ||
    fail "the $window dump shows no activity, or core_clk off its 1.25 ns period"
done

# power of each window, in sessions side by side
power() {
  POWER_ODB=$database POWER_SPEF=$spef POWER_SAIF=$out/$1.saif POWER_WINDOW=$1 \
    openroad -exit -no_init -threads 1 scripts/idle_power.tcl > "$out/power_$1.log" 2>&1
}
power load &
load_job=$!
power idle &
idle_job=$!
wait $load_job
load_status=$?
wait $idle_job
idle_status=$?
for window in load idle; do
  grep -e '^idle_power' -e '^FIGURE' "$out/power_$window.log"
done
[[ $load_status -eq 0 && $idle_status -eq 0 ]] || fail "the power of a window could not be found"

value() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/power_$1.log"
}
load_mw=$(value load stdcell_power_mw)
idle_mw=$(value idle stdcell_power_mw)
load_coverage=$(value load annotated_pins_pct)
idle_coverage=$(value idle annotated_pins_pct)
for figure in "$load_mw" "$idle_mw" "$load_coverage" "$idle_coverage"; do
  [[ -n $figure ]] || fail "a power report was not read"
done

# judgement
echo "idle_power: run time $(( $(date +%s) - start )) s"
awk -v load="$load_mw" -v idle="$idle_mw" -v load_coverage="$load_coverage" -v idle_coverage="$idle_coverage" \
    -v limit="$limit_pct" -v coverage="$coverage_pct" 'BEGIN {
  if (load_coverage < coverage || idle_coverage < coverage) {
    printf "idle_power: FAIL, the dumps annotate %.1f%% and %.1f%% of the pins, under %d%%\n", load_coverage, idle_coverage, coverage
    exit 1
  }
  if (load <= 0) {
    print "idle_power: FAIL, no full-load power"
    exit 1
  }
  ratio = 100 * idle / load
  printf "FIGURE idle_power_pct %.2f\n", ratio
  printf "idle_power: standard cells %.4f mW idle against %.4f mW at full load\n", idle, load
  if (ratio > limit) {
    printf "idle_power: FAIL, idle power is %.2f%% of full load, over %d%%\n", ratio, limit
    exit 1
  }
  printf "idle_power: PASS, idle power is %.2f%% of full load, within %d%%\n", ratio, limit
}'
