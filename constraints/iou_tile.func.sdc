# iou_tile functional mode (ps, fF)
source /opt/signoff/sdc.tcl

set period 889

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift held off
# Shift is timed in its own mode at 10 ns, where scan_en is free. The
# abstract leaves it free here too, so that one view serves both modes.
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_case_analysis 0 [get_ports scan_en]
}

# spine drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n tile_id* row_* cmax_* scan_*}]
set_load 10 [all_outputs]

# The abstract is written without a driving cell on the clock, which the
# timing model would add to every arc.
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

set outside [at_mean_arrival clk]

# row bus, cmax broadcast, returns, reset and tile number
# Every port is registered on both sides, so one period is shared between a
# spine register and a tile edge register. The spine gets 70% for up to four
# tiles of wire; the tile keeps 30% for its pin wire and setup or clock to
# output.
set spine_share [expr {0.70 * $period}]
set_input_delay {*}$outside -max $spine_share [get_ports {rst_n tile_id* row_* cmax_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n tile_id* row_* cmax_*}]
set_output_delay {*}$outside -max $spine_share [get_ports ret_*]
set_output_delay {*}$outside -min 0 [get_ports ret_*]

# scan chains
set scan_share [expr {0.40 * $period}]
set_input_delay {*}$outside -max $scan_share [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
