# Detailed route on the global routes of the previous stage
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

read_db $build/6_2_global_route.odb
if {![grt::have_routes]} {
    error "route: 6_2_global_route.odb holds no global routes"
}

foreach script [expr {[info exists ::env(ROUTE_PRE_SCRIPTS)] ? $::env(ROUTE_PRE_SCRIPTS) : ""}] {
    source $script
}

lassign $::env(ROUTING_LAYERS) bottom top_layer
set_routing_layers -signal $::env(SIGNAL_BOTTOM_LAYER)-$top_layer -clock $::env(SIGNAL_BOTTOM_LAYER)-$top_layer
set end_iteration [expr {[info exists ::env(DETAILED_ROUTE_END_ITER)] ? [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITER)] : {}}]
detailed_route {*}$end_iteration \
    -output_drc $build/reports/6_3_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

check_antennas -report_file $build/reports/6_3_antennas.txt
checkpoint 6_3_route
