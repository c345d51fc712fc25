#!/bin/sh
# Build the top-level bench once and run every run; exit non-zero if any run fails.
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$build/log"

# design files in the order of designs/andradite_tmu.json, then the SRAM models and the kit cells the RTL uses
design=$(python3 -c 'import json; print(" ".join(json.load(open("designs/andradite_tmu.json"))["files"]))') || exit 1
models="macros/fakeram7_2048x39.sv macros/fakeram_32x46.sv macros/fakeregfile_128x64.sv"
kit="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
bench="model/tmu_model_pkg.sv tb/tmu_stimulus_pkg.sv tb/tmu_in_driver.sv tb/tmu_cpl_monitor.sv tb/tmu_bus_checker.sv tb/tmu_axi_master.sv
       tb/tmu_tap_driver.sv tb/andradite_tmu_tb.sv"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps -j 4 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" --top-module andradite_tmu_tb --Mdir "$build/obj" -o andradite_tmu_tb \
  $design $models $kit $bench > "$build/log/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 '%Error' "$build/log/build.log"
  echo "bench build failed, see $build/log/build.log"
  exit 1
fi

status=0
for run in "+test=workload" "+test=latency +fakeram7_2048x39_coupling=14,13,38" "+test=traffic +seed=1" \
           "+test=forward" "+test=broadcast" "+test=overflow" "+test=migrate" "+test=epoch" "+test=axi" "+test=resets" \
           "+test=tap +fakeram_32x46_coupling=24,23,5 +fakeregfile_128x64_coupling=14,13,0" "+test=traffic +seed=2"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/log/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/andradite_tmu_tb" $run +period_ns=1.12 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- ' "$log" | grep -v '^FIGURE ' | grep -v '^\s*$' | tail -n 1)
  if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    status=1
    printf '%-24s FAIL %6.2f s  %s\n' "$name" "$seconds" "$(grep -m 1 '^FAIL' "$log")"
  else
    printf '%-24s pass %6.2f s\n' "$name" "$seconds"
  fi
  grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | sed 's/^/    /'
done
exit $status
