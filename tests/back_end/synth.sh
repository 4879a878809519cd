#!/bin/bash
# Quick synthesis of back_end for a cell count: SRAMs as black boxes,
# flattened, abc at 889 ps on the ASAP7 RVT SS libraries
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/back_end/synth
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"

# one merged liberty, unzipped, under build/
merged=$out/asap7_rvt_ss.lib
libs=()
for name in SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122; do
  gunzip -c "$lib_dir/asap7sc7p5t_$name.lib.gz" > "$out/$name.lib"
  libs+=("$out/$name.lib")
done
cp "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$out/SEQ.lib"
libs+=("$out/SEQ.lib")

read_libs=""
abc_libs=""
for lib in "${libs[@]}"; do
  read_libs+="read_liberty -lib $lib; "
  abc_libs+="-liberty $lib "
done

cat > "$out/synth.ys" <<YS
$read_libs
read_verilog -lib $root/tests/models/fakeram_256x64.v $root/tests/models/fakeram7_256x32.v
read_slang $root/rtl/common/nms_pkg.sv $root/rtl/common/clock_gate.sv $root/rtl/common/sram_256x32.sv \
  $root/rtl/common/sram_256x64.sv $root/rtl/common/exp2_table.sv $root/rtl/common/exp2_neg.sv \
  $root/rtl/top/store_control.sv $root/rtl/top/radix_sorter.sv $root/rtl/top/feeder.sv \
  $root/rtl/top/spine.sv $root/rtl/top/decay_unit.sv $root/rtl/top/output_unit.sv \
  $root/rtl/top/back_end.sv --top back_end
hierarchy -top back_end
synth -top back_end -flatten
dfflibmap -liberty $out/SEQ.lib
abc -D 889 $abc_libs
opt_clean
stat $abc_libs
write_verilog -noattr $out/back_end_netlist.v
YS
yosys -q -l "$out/synth.log" "$out/synth.ys" > /dev/null
final=$(grep -n 'Printing statistics' "$out/synth.log" | tail -1 | cut -d: -f1)
tail -n +"$final" "$out/synth.log" | grep -E " cells$|DFF|ICG|fakeram|Chip area|sequential" | grep -v "Area for"

