# Detailed route on the global routes of the previous stage
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

read_db $build/6_2_global_route.odb
if {![grt::have_routes]} {
    error "route: 6_2_global_route.odb holds no global routes"
}

lassign $::env(ROUTING_LAYERS) bottom top_layer
set_routing_layers -signal $::env(SIGNAL_BOTTOM_LAYER)-$top_layer -clock $::env(SIGNAL_BOTTOM_LAYER)-$top_layer

# The incremental routes after repair left a few nets with guides to only
# part of their pins, which the detailed router then leaves open. A fresh
# global route gives every net whole guides.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $build/reports/6_3_congestion.rpt
detailed_route \
    -output_drc $build/reports/6_3_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

check_antennas -report_file $build/reports/6_3_antennas.txt
checkpoint 6_3_route
