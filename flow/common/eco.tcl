# Timing ECO on the routed database
#
# Repair with parasitics extracted from the routes, then route again only the
# nets whose pins were added, resized or moved. Without misses the database
# passes through unchanged.
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

set ::clock_tree_built 1
load_stage 6_3_route
set block [ord::get_db_block]

# parasitics from the routes, one set of rules for every ASAP7 corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_4_eco_before.spef
foreach corner $corners {
    read_spef -corner $corner $build/6_4_eco_before.spef
}
stage_report 6_4_eco_before

# repair with scan_en free, as after the tree
proc snapshot {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
set before [snapshot $block]

set held [get_ports -quiet $::env(HELD_TEST_PORTS)]
if {[llength $held]} {
    unset_case_analysis $held
}
global_route -start_incremental
repair_timing -setup -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

# The router keeps every wire that it finds, so the wires of nets on a changed
# cell go before the incremental routes.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco nets rerouted [dict size $touched]"
global_route -end_incremental
if {[llength $held]} {
    set_case_analysis 0 $held
}

if {[dict size $touched]} {
    lassign $::env(ROUTING_LAYERS) bottom top_layer
    set_routing_layers -signal $::env(SIGNAL_BOTTOM_LAYER)-$top_layer -clock $::env(SIGNAL_BOTTOM_LAYER)-$top_layer
    detailed_route \
        -output_drc $build/reports/6_4_eco_drc.rpt \
        -verbose 1
}
check_placement -verbose

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_4_eco.spef
foreach corner $corners {
    read_spef -corner $corner $build/6_4_eco.spef
}
stage_report 6_4_eco
checkpoint 6_4_eco
