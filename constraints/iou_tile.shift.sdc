# iou_tile scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

set period 10000

# shift clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# spine drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n tile_id* row_* cmax_* scan_*}]
set_load 10 [all_outputs]

# The abstract is written without a driving cell on the clock, which the
# timing model would add to every arc.
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

set outside [at_mean_arrival clk]

# scan chains and enable
set scan_share [expr {0.40 * $period}]
set_input_delay {*}$outside -max $scan_share [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# row bus, cmax broadcast, returns, reset and tile number
# Same share of the period as in the functional mode.
set spine_share [expr {0.70 * $period}]
set_input_delay {*}$outside -max $spine_share [get_ports {rst_n tile_id* row_* cmax_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n tile_id* row_* cmax_*}]
set_output_delay {*}$outside -max $spine_share [get_ports ret_*]
set_output_delay {*}$outside -min 0 [get_ports ret_*]
