# Hold repair under the shift SDC, in a session of its own
#
# OpenSTA keeps every constraint that a later SDC does not overwrite. With
# both modes read into one session, the functional SDC's false paths from
# the top's scan inputs hid those paths from this repair (shift hold -51.3 ps
# at scan_in[5] in run top-08), and the shift SDC's input delay on rst_n
# stayed on for every functional report after it. The stage before this one
# repairs the functional mode alone.
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

set ::clock_tree_built 1
set source $::env(SHIFT_HOLD_SOURCE)
set target $::env(SHIFT_HOLD_TARGET)
read_db $build/$source.odb
read_kit_liberty
apply_settings
read_sdc $::env(SDC_SHIFT)

# parasitics as the stage before had them
set routed [expr {[info exists ::env(SHIFT_HOLD_PARASITICS)] && $::env(SHIFT_HOLD_PARASITICS) eq "global_routing"}]
if {$routed} {
    if {![grt::have_routes]} {
        error "shift_hold: $source.odb holds no global routes"
    }
    set signal $::env(ROUTING_LAYERS)
    if {[llength $signal] == 2} {
        set signal $::env(SIGNAL_BOTTOM_LAYER)-[lindex $signal 1]
    }
    set clock_layers $signal
    if {[info exists ::env(CLOCK_ROUTING_LAYERS)] && $::env(CLOCK_ROUTING_LAYERS) ne ""} {
        set clock_layers $::env(CLOCK_ROUTING_LAYERS)
    }
    set_routing_layers -signal $signal -clock $clock_layers
    foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
stage_report ${target}_shift_before

# Only the scan paths are repaired here. A data path is the functional
# mode's as well, and is repaired there against its setup at 889 ps; at 10 ns
# this session would buy its hold with setup that the functional mode lacks
# (2,570 delay cells on the top's front end in run top-09, which then read
# -2.2 ns of setup at global route).
set scan_pins {SI SE}
set data_pins {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ni $scan_pins} {
        lappend data_pins $pin
    }
}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
    lappend data_pins {*}[get_pins -quiet -of_objects $gate -filter "lib_pin_name == ENA"]
}
if {[llength $data_pins]} {
    set_false_path -hold -to $data_pins
}

# Delay cells, kept out of every other repair, serve hold here.
set hold_cells [expr {[info exists ::env(HOLD_CELLS)] ? [get_lib_cells -quiet $::env(HOLD_CELLS)] : {}}]
if {[llength $hold_cells]} {
    unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
if {[llength $hold_cells]} {
    set_dont_use $hold_cells
}
detailed_placement
if {$routed} {
    set congestion [expr {[info exists ::env(SHIFT_HOLD_ALLOW_CONGESTION)] && $::env(SHIFT_HOLD_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
    global_route -end_incremental {*}$congestion -congestion_report_file $build/reports/${target}_shift_congestion.rpt
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
check_placement -verbose
report_checks -path_delay min -group_path_count 20 -format end > $build/reports/${target}_shift_hold.txt
stage_report ${target}_shift
checkpoint $target
