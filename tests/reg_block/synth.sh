#!/bin/bash
# Quick Yosys synthesis of reg_block on ASAP7 RVT SS, cell count and ideal-clock timing
set -eu
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/reg_block/synth
NLDM=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$BUILD"
cd "$ROOT"

for group in AO OA SIMPLE INVBUF; do
    zcat $NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz > "$BUILD/$group.lib"
done
cp $NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$BUILD/SEQ.lib"
LIBS=""
for group in AO OA SIMPLE INVBUF SEQ; do
    LIBS="$LIBS -liberty $BUILD/$group.lib"
done

# ABC buffers high-fanout nets here, so that the timing below means something.
# Its delay target leaves room for setup time and clock uncertainty.
ABC_SCRIPT="+strash;ifraig;scorr;dc2;strash;&get,-n;&dch,-f;&nf,{D};&put;buffer,-N,12;upsize,{D};dnsize,{D};stime,-p"

yosys -q -l "$BUILD/synth.log" -p "
read_slang rtl/common/nms_pkg.sv rtl/common/sync_2ff.sv rtl/top/reg_scale_multiplier.sv \
    rtl/top/reg_decay_divider.sv rtl/top/reg_active.sv rtl/top/reg_event_counter.sv rtl/top/reg_counters.sv \
    rtl/top/reg_staging.sv rtl/top/reg_port.sv rtl/top/reg_block.sv --top reg_block
synth -top reg_block -flatten
dfflibmap -liberty $BUILD/SEQ.lib
abc -D 780 $LIBS -script $ABC_SCRIPT
opt_clean
tee -q -o $BUILD/stat.txt stat $LIBS
write_verilog -noattr $BUILD/reg_block.v
"

cat > "$BUILD/sta.tcl" <<TCL
foreach group {AO OA SIMPLE INVBUF SEQ} { read_liberty $BUILD/\$group.lib }
read_verilog $BUILD/reg_block.v
link_design reg_block
create_clock -name clk -period 889 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] 889
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] 889
set_clock_uncertainty -setup 27 [all_clocks]
set_input_delay 0 -clock clk [get_ports {rst_n ev_* rescore_busy}]
set_input_delay 2250 -clock cfg_clk [get_ports {cfg_rst_n reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay 2250 -clock cfg_clk [get_ports {reg_ack reg_rdata*}]
set_load 2 [all_outputs]
report_checks -path_delay max -group_path_count 1 -fields {fanout}
report_checks -path_delay max -from [get_clocks cfg_clk] -to [get_clocks clk]
report_checks -path_delay max -from [get_clocks clk] -to [get_clocks cfg_clk]
report_worst_slack -max
TCL
sta -exit "$BUILD/sta.tcl" > "$BUILD/sta.log" 2>&1

grep -E "cells$|Chip area|sequential" "$BUILD/stat.txt"
grep -E "^Startpoint|^Endpoint|slack \(|worst slack" "$BUILD/sta.log"
