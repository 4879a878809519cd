#!/bin/bash
# Back-end testbench: generate frames, build with Verilator, run, report PASS/FAIL
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/back_end/${OUT_NAME:-sim}
mkdir -p "$out"

exp2=$root/rtl/common/exp2_neg.sv
for file in "$root/rtl/tile/iou_tile.sv" "$root/model/numerics.py" "$root/model/nms_model.py" "$exp2"; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

python3 "$root/tests/back_end/gen_cases.py" "$out/cases" --seed "${SEED:-1}" ${GEN_ARGS:-}

sources=(
  "$root/rtl/common/nms_pkg.sv"
  "$root/rtl/common/clock_gate.sv"
  "$root/rtl/common/sram_256x32.sv"
  "$root/rtl/common/sram_256x64.sv"
  "$root/rtl/common/exp2_table.sv"
  "$root/rtl/common/recip_seed.sv"
  "$root/rtl/common/recip.sv"
  "$exp2"
  "$root"/tests/models/*.v
  "$root"/rtl/tile/*.sv
  "$root/rtl/top/store_control.sv"
  "$root/rtl/top/radix_sorter.sv"
  "$root/rtl/top/feeder.sv"
  "$root/rtl/top/spine.sv"
  "$root/rtl/top/decay_unit.sv"
  "$root/rtl/top/output_unit.sv"
  "$root/rtl/top/back_end.sv"
  "$root/tests/back_end/tb_back_end.sv"
)

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_back_end \
  -Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "FAIL: build"; exit 1; }

"$out/obj/Vtb_back_end" +cases="$out/cases" ${SIM_ARGS:-} +verilator+seed+"${SEED:-1}" | tee "$out/sim.log"
grep -q '^PASS$' "$out/sim.log" || exit 1
