#!/bin/bash
# cmax loop latency in RTL simulation of the back end with eight tiles
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/back_end/cmax_latency
mkdir -p "$out"

sources=(
  "$root/rtl/common/nms_pkg.sv"
  "$root/rtl/common/clock_gate.sv"
  "$root/rtl/common/sram_256x32.sv"
  "$root/rtl/common/sram_256x64.sv"
  "$root/rtl/common/exp2_table.sv"
  "$root/rtl/common/recip_seed.sv"
  "$root/rtl/common/recip.sv"
  "$root/rtl/common/exp2_neg.sv"
  "$root"/tests/models/*.v
  "$root"/rtl/tile/*.sv
  "$root/rtl/top/store_control.sv"
  "$root/rtl/top/radix_sorter.sv"
  "$root/rtl/top/feeder.sv"
  "$root/rtl/top/spine.sv"
  "$root/rtl/top/decay_unit.sv"
  "$root/rtl/top/output_unit.sv"
  "$root/rtl/top/back_end.sv"
  "$root/tests/cmax_latency/tb_cmax_latency.sv"
)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_cmax_latency \
  -Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "FAIL: build"; exit 1; }

"$out/obj/Vtb_cmax_latency" ${SIM_ARGS:-} | tee "$out/sim.log"
grep -q '^PASS$' "$out/sim.log" || exit 1
