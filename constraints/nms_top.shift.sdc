# nms_top scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

set period 10000

# shift clocks
create_clock -name clk -period $period [get_ports clk]
create_clock -name cfg_clk -period $period [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# typical-only SRAM views
# The macros have one typical Liberty view, so their arcs get 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# scan mode
# Scan mode takes both resets straight from their ports, past the synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports s_axis_* -filter {direction == output}]
set_load 10 [get_ports {m_axis_* reg_* scan_*} -filter {direction == output}]

set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# scan chains and enable
# Chain 7 holds the configuration clock's flops, so its ports take cfg_clk.
set scan_share [expr {0.40 * $period}]
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $scan_share $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_share $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$config -max $scan_share [get_ports {scan_in[7]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$config -max $scan_share [get_ports {scan_out[7]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[7]}]

# resets from the tester
set_input_delay {*}$core -max $scan_share [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$config -max $scan_share [get_ports cfg_rst_n]
set_input_delay {*}$config -min 0 [get_ports cfg_rst_n]
# Test patterns change rst_n and cfg_rst_n only while both clocks are stopped,
# so no clock edge sees a reset move and the reset ports are not timed in
# this mode. Timed against the mean clock arrival, the hold repair put about
# 1 ns of delay cells on rst_n, which then broke the functional mode's bound
# on it (run top-09's first global route).
set_false_path -from [get_ports {rst_n cfg_rst_n}]

# NPU stream
set_input_delay {*}$core -max 310 [get_ports s_axis_* -filter {direction == input}]
set_input_delay {*}$core -min 0 [get_ports s_axis_* -filter {direction == input}]
set_output_delay {*}$core -max 310 [get_ports s_axis_* -filter {direction == output}]
set_output_delay {*}$core -min 0 [get_ports s_axis_* -filter {direction == output}]

# detection stream
set_input_delay {*}$core -max 440 [get_ports m_axis_* -filter {direction == input}]
set_input_delay {*}$core -min 0 [get_ports m_axis_* -filter {direction == input}]
set_output_delay {*}$core -max 440 [get_ports m_axis_* -filter {direction == output}]
set_output_delay {*}$core -min 0 [get_ports m_axis_* -filter {direction == output}]

# register port
set_input_delay {*}$config -max 2250 [get_ports reg_* -filter {direction == input}]
set_input_delay {*}$config -min 0 [get_ports reg_* -filter {direction == input}]
set_output_delay {*}$config -max 2250 [get_ports reg_* -filter {direction == output}]
set_output_delay {*}$config -min 0 [get_ports reg_* -filter {direction == output}]

# clock domain crossings
# The clocks stay asynchronous in shift. Every chain keeps to one clock, so
# only the functional crossings remain, bounded as in the functional mode.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] 889
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] 889
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# The tester holds scan_en for whole cycles of both shift clocks, so its
# paths to the cfg_clk flops are bounded by one tester period, not by the
# crossing bound above (which read -4.8 ns in run top-07).
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks cfg_clk] $period
