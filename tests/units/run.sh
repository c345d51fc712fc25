#!/usr/bin/env bash
# Unit benches of the infrastructure RTL under Icarus and Verilator, then the
# same benches on copies of the RTL with planted faults, which must fail.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNITS_OUT:-$root/build/infra/units}
kit=${FLOW_HOME:-/nonexistent}/platforms/asap7/verilog/stdcell
jobs=4

cd "$root"
mkdir -p "$out"

if [ ! -f "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || [ ! -f "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" ] \
    || [ ! -f "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" ]; then
  echo "FAIL kit cell models not found under $kit (is FLOW_HOME set?)"
  exit 1
fi
for tool in iverilog vvp verilator; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $tool not found"
    exit 1
  fi
done

# bench files
declare -A files
files[sram]="tests/units/sram_tb.sv rtl/tmu_sram_32x46.sv rtl/tmu_sram_2048x39.sv rtl/tmu_regfile_128x64.sv macros/fakeram_32x46.sv macros/fakeram7_2048x39.sv macros/fakeregfile_128x64.sv"
files[mbist]="tests/units/mbist_tb.sv tests/cases/faulty_ram.sv rtl/tmu_mbist.sv rtl/tmu_sram_32x46.sv macros/fakeram_32x46.sv"
files[mbist_top]="tests/units/mbist_top_tb.sv tests/cases/faulty_ram.sv rtl/tmu_mbist.sv rtl/tmu_mbist_top.sv rtl/tmu_sram_2048x39.sv rtl/tmu_regfile_128x64.sv macros/fakeram7_2048x39.sv macros/fakeregfile_128x64.sv"
files[tap]="tests/units/tap_tb.sv rtl/tmu_tap.sv rtl/tmu_sync.sv rtl/tmu_mbist.sv rtl/tmu_sram_32x46.sv macros/fakeram_32x46.sv"
files[sync]="tests/units/sync_tb.sv rtl/tmu_reset_sync.sv rtl/tmu_sync.sv"
files[clock_div]="tests/units/clock_div_tb.sv rtl/tmu_clock_div.sv rtl/tmu_clock_gate.sv $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
files[stagger]="tests/units/stagger_tb.sv rtl/tmu_stagger.sv rtl/tmu_clock_mux.sv rtl/tmu_delay_line.sv rtl/tmu_clock_gate.sv
  $kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
benches="sram mbist mbist_top tap sync clock_div stagger"

# A run passes when its log has a PASS line and no FAIL line.
passed() {
  grep -q "^PASS" "$1" && ! grep -q "FAIL" "$1"
}

icarus() {
  local name=$1 dir=$2
  shift 2
  mkdir -p "$dir"
  if ! iverilog -g2012 -o "$dir/$name.vvp" -s ${name}_tb "$@" > "$dir/$name.icarus.log" 2>&1; then
    echo "FAIL icarus compile" >> "$dir/$name.icarus.log"
    return
  fi
  timeout 120 vvp -n "$dir/$name.vvp" >> "$dir/$name.icarus.log" 2>&1 || echo "FAIL vvp exit" >> "$dir/$name.icarus.log"
}

verilate() {
  local name=$1 dir=$2
  shift 2
  mkdir -p "$dir/obj_$name"
  if ! verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module ${name}_tb -Mdir "$dir/obj_$name" -o sim "$@" > "$dir/$name.verilator.log" 2>&1; then
    echo "FAIL verilator build" >> "$dir/$name.verilator.log"
    return
  fi
  timeout 120 "$dir/obj_$name/sim" >> "$dir/$name.verilator.log" 2>&1 || echo "FAIL sim exit" >> "$dir/$name.verilator.log"
}

# clean runs
for name in $benches; do
  icarus $name "$out" ${files[$name]} &
  verilate $name "$out" ${files[$name]} &
  while [ "$(jobs -r | wc -l)" -ge $jobs ]; do
    wait -n
  done
done
wait

pass=0
fail=0
for name in $benches; do
  for simulator in icarus verilator; do
    log=$out/$name.$simulator.log
    if passed "$log"; then
      pass=$((pass + 1))
      echo "ok    $name ($simulator)"
    else
      fail=$((fail + 1))
      echo "FAIL  $name ($simulator), see $log"
    fi
  done
done

# Planted faults: bench, file, perl substitution. Each must change its file
# and make its bench fail under Icarus.
faults=(
  "sram|macros/fakeram_32x46.sv|s/mem\[addr_in\] <= wd_in;/mem[addr_in] <= wd_in | mem[addr_in];/"
  "sram|rtl/tmu_regfile_128x64.sv|s/assign macro_wen = !scan_en && /assign macro_wen = /"
  "mbist|rtl/tmu_mbist.sv|s/fail <= fail \|\| \(check_valid && mismatch\);/fail <= fail;/"
  "mbist|rtl/tmu_mbist.sv|s/element == 3'd2 \|\| element == 3'd3 \?/element == 3'd2 ?/"
  "mbist_top|rtl/tmu_mbist_top.sv|s/done <= sram_done && regfile_done;/done <= sram_done || regfile_done;/"
  "tap|rtl/tmu_tap.sv|s/(always_ff \@\()negedge( tck\) begin\n    if \(state == SHIFT_IR\))/\${1}posedge\$2/"
  "tap|rtl/tmu_tap.sv|s/32'h1A7D0001/32'h1A7D0003/"
  "sync|rtl/tmu_reset_sync.sv|s/stage\[STAGES-1\] \|\| test_mode/stage[STAGES-1]/"
  "clock_div|rtl/tmu_clock_div.sv|s/assign axi_phase = enable;/assign axi_phase = !enable;/"
  "clock_div|rtl/tmu_clock_gate.sv|s/\.SE   \(scan_en\)/.SE   (1'b0)/"
  "stagger|rtl/tmu_stagger.sv|s/\(capture_en\),\n(\s*)\.scan_en \(1'b0\)/(capture_en),\n\$1.scan_en (scan_en)/"
  "stagger|rtl/tmu_stagger.sv|s/\.clk     \(delayed\[k\+1\]\)/.clk     (delayed[k])/"
  "stagger|rtl/tmu_stagger.sv|s/\.B \(shift_clk\[k\]\)/.B (shift_clk[0])/"
  "stagger|rtl/tmu_delay_line.sv|s/CELLS = 24/CELLS = 23/"
)

index=0
for fault in "${faults[@]}"; do
  IFS='|' read -r name file expression <<< "$fault"
  index=$((index + 1))
  dir=$out/fault$index
  mkdir -p "$dir"
  perl -0pe "$expression" "$file" > "$dir/$(basename "$file")"
  if cmp -s "$file" "$dir/$(basename "$file")"; then
    fail=$((fail + 1))
    echo "FAIL  fault $index did not apply to $file"
    continue
  fi
  list=""
  for f in ${files[$name]}; do
    if [ "$f" = "$file" ]; then
      list="$list $dir/$(basename "$file")"
    else
      list="$list $f"
    fi
  done
  icarus $name "$dir" $list &
  while [ "$(jobs -r | wc -l)" -ge $jobs ]; do
    wait -n
  done
done
wait

index=0
for fault in "${faults[@]}"; do
  IFS='|' read -r name file expression <<< "$fault"
  index=$((index + 1))
  log=$out/fault$index/$name.icarus.log
  [ -f "$log" ] || continue
  if passed "$log"; then
    fail=$((fail + 1))
    echo "FAIL  fault $index in $file not caught by $name"
  else
    pass=$((pass + 1))
    echo "ok    fault $index in $file caught by $name"
  fi
done

echo "$pass passed, $fail failed"
[ $fail -eq 0 ]
