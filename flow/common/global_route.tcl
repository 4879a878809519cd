# Global route, then repair with parasitics from the routes
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

set ::clock_tree_built 1
load_stage 6_1_cts

lassign $::env(ROUTING_LAYERS) bottom top_layer
set clock_layers $::env(SIGNAL_BOTTOM_LAYER)-$top_layer
if {[info exists ::env(CLOCK_ROUTING_LAYERS)] && $::env(CLOCK_ROUTING_LAYERS) ne ""} {
    set clock_layers $::env(CLOCK_ROUTING_LAYERS)
}
set_routing_layers -signal $::env(SIGNAL_BOTTOM_LAYER)-$top_layer -clock $clock_layers
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/reports/6_2_congestion.rpt
estimate_parasitics -global_routing
stage_report 6_2_global_route_unrepaired

# repair as after the tree, with scan_en free
set held [expr {[info exists ::env(HELD_TEST_PORTS)] ? [get_ports -quiet $::env(HELD_TEST_PORTS)] : {}}]
if {[llength $held]} {
    unset_case_analysis $held
}
global_route -start_incremental
# Slew is repaired with a margin, since the routes add to it after this stage.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_2_congestion_repaired.rpt
if {[llength $held]} {
    set_case_analysis 0 $held
}

check_placement -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format end > $build/reports/6_2_global_route_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $build/reports/6_2_global_route_hold.txt
stage_report 6_2_global_route
# the shift mode's hold repair follows in a session of its own
# (flow/common/shift_hold.tcl)
checkpoint 6_2_global_route_func
