#!/usr/bin/env bash
# Build the foix-hce testbench once with Verilator and run every run.
set -u
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}
mkdir -p "$out"

runs=(
  "+test=workload"
  "+test=resets"
  "+test=first_beat"
  "+test=regions"
  "+test=errors"
  "+test=agents"
  "+test=victims"
  "+test=replay"
  "+test=races"
  "+test=timeouts"
  "+test=random +seed=1"
  "+test=random +seed=2"
)

rtl=(rtl/hce_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/hce_pkg.sv$'))
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=(tb/hce_tb_pkg.sv tb/hce_ref_model.sv tb/hce_device_model.sv tb/hce_mgmt_driver.sv tb/foix_hce_tb.sv)

# The sign-off command builds foix_hce_tb alone, because its bench may not
# look inside the design. Here the bench runs under the idle clock check,
# which watches the unit clock gates.
top=idle_clock_check

# build: the bench's main initial block becomes one C++ coroutine of about
# 25 MB, which Verilator cannot split and which g++ took about half an hour
# to optimise, so the model is compiled without optimisation
verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --top-module $top -Mdir "$out/obj" -o $top \
  "${rtl[@]}" tb/models/*.sv "$cells" "${bench[@]}" tb/idle_clock_check.sv > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 40 "$out/build.log"
  echo "bench build failed"
  exit 1
fi

# runs
failed=0
total_start=$(date +%s.%N)
printf '%-24s %-6s %8s\n' run result seconds
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$out/$(echo "$name" | tr '=,' '_-').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  # a guard against a hung run: the longest run, timeouts, takes about 30 s
  # unoptimised on an idle machine
  timeout 300 "$out/obj/$top" $args +period_ns=1.25 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator finishes the time step after $finish and then reports, so the
  # verdict is the last line before that report.
  last=$(sed -n '/^- .*: Verilog \$finish/q; /^- S i m u l a t i o n/q; p' "$log" | tail -n 1)
  result=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] ||
     grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-24s %-6s %8.2f\n' "$name" "$result" "$seconds"
  grep '^FIGURE' "$log" | sed 's/^/    /'
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'total run time %.1f s, %d of %d runs failed\n' "$total" "$failed" "${#runs[@]}"
[ "$failed" -eq 0 ]
