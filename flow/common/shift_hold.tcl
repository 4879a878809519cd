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
# The port budgets count from the mean clock arrival at the time the SDC is
# read (at_mean_arrival), so the SDC is read again over the parasitics, as
# the ECO stages and sign-off read it. Read before them, the shift hold from
# scan_in[0] to u_tile0/scan_in[0] read +89.5 ps on run top-17's global-route
# database at FF (placement parasitics), and +64.2 ps read after them.
read_sdc $::env(SDC_SHIFT)
stage_report ${target}_shift_before

# Only the scan paths are repaired here. A data path is the functional
# mode's as well, and is repaired there against its setup at 889 ps; at 10 ns
# this session would buy its hold with setup that the functional mode lacks
# (2,570 delay cells on the top's front end in run top-09, which then read
# -2.2 ns of setup at global route).
# A hardened block's scan inputs (scan_in*) are scan pins too: in run top-17
# the tile's scan_in pins were held out of this repair as data pins, and
# sign-off read -15.4 ps of shift hold at FF from scan_in[0] to
# u_tile0/scan_in[0] (run tile-16's Liberty asks 14 ps more hold there than
# run tile-15's).
set scan_pins {SI SE}
proc is_scan_pin {pin} {
    set name [get_property $pin lib_pin_name]
    return [expr {$name in $::scan_pins || [string match scan_in* $name]}]
}
set data_pins {}
foreach pin [all_registers -data_pins] {
    if {![is_scan_pin $pin]} {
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

# Scan hops between clock nets
# A hop from a register on one clock net to a register on another depends on
# the skew between the two, which routing moves; a hop inside one leaf does
# not. After routing, run top-16's shift hold missed on two hops alone, both
# between branches (-9.4 ps from the west region's feeder to a spine register,
# -1.8 ps from a gated branch to the west region), while each stage before
# had left every scan pin 5 ps of margin. With SHIFT_HOLD_CROSS_MARGIN, the
# scan pins whose worst hold path starts on a register of another clock net
# are repaired again to that margin, the others being held out of it. A margin
# of 20 ps on every scan pin took 5,946 delay cells at the top's tree stage
# (run top-17's first tree), and their legalisation lengthened the front
# end's wires enough to cost 49 ps of setup.
if {[info exists ::env(SHIFT_HOLD_CROSS_MARGIN)] && $::env(SHIFT_HOLD_CROSS_MARGIN) ne ""} {
    set scan_data {}
    foreach pin [all_registers -data_pins] {
        set name [get_property $pin lib_pin_name]
        if {$name eq "SI" || [string match scan_in* $name]} {
            lappend scan_data $pin
        }
    }
    proc clock_net_of {cell} {
        set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
        if {![llength $pin]} {
            return ""
        }
        set net [get_nets -quiet -of_objects $pin]
        return [expr {[llength $net] ? [get_full_name $net] : ""}]
    }
    set same_net {}
    set cross {}
    set from_port {}
    foreach path [find_timing_paths -path_delay min -to $scan_data -group_path_count [expr {[llength $scan_data] + 1}] -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        set start [get_property $path startpoint]
        set end_net [clock_net_of [get_cells -of_objects $end]]
        # A top-level port's name has no hierarchy separator; get_cells of
        # a port gives the top instance, not an empty list, so it cannot
        # tell ports apart (run top-18's first tree counted 0 from a port).
        if {[string first / [get_full_name $start]] < 0} {
            lappend from_port $end
            continue
        }
        set start_net [clock_net_of [get_cells -of_objects $start]]
        if {$end_net ne "" && $end_net eq $start_net} {
            lappend same_net $end
        } else {
            lappend cross $end
        }
    }
    puts "shift hold: [llength $scan_data] SI and block scan_in pins, [llength $cross] with a hop from another clock net, [llength $from_port] from a port, margin $::env(SHIFT_HOLD_CROSS_MARGIN) ps"
    # Only the classified pins take these margins: the scan enables and the
    # output ports keep the first repair's (run top-18's first tree gave 305
    # cells to the port margin, most on SE pins).
    set held_out $same_net
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin lib_pin_name] eq "SE"} {
            lappend held_out $pin
        }
    }
    if {[llength $held_out]} {
        set_false_path -hold -to $held_out
    }
    set outputs [all_outputs]
    if {[llength $outputs]} {
        set_false_path -hold -to $outputs
    }
    repair_timing -hold -hold_margin $::env(SHIFT_HOLD_CROSS_MARGIN)
    # Scan pins behind a port get SHIFT_HOLD_PORT_MARGIN. In run top-17 the
    # tile's scan_in pins, which the scan_in ports drive, read -15.4 ps at FF
    # at sign-off and about +64 ps on placement parasitics at global route:
    # the port's budget follows the mean clock arrival, which moved with the
    # routed clock. At 10 ns the shift setup of these paths has over 3 ns.
    if {[info exists ::env(SHIFT_HOLD_PORT_MARGIN)] && $::env(SHIFT_HOLD_PORT_MARGIN) ne "" && [llength $from_port]} {
        if {[llength $cross]} {
            set_false_path -hold -to $cross
        }
        repair_timing -hold -hold_margin $::env(SHIFT_HOLD_PORT_MARGIN)
        if {[llength $cross]} {
            unset_path_exceptions -hold -to $cross
        }
    }
    if {[llength $held_out]} {
        unset_path_exceptions -hold -to $held_out
    }
    if {[llength $outputs]} {
        unset_path_exceptions -hold -to $outputs
    }
}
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
