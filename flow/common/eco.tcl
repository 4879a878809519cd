# Timing ECO on the routed database
#
# Repair with parasitics extracted from the routes, by threshold-voltage swaps
# only, so that every wire stays. Without misses the database passes through
# unchanged.
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

set ::clock_tree_built 1
load_stage 6_3_route
set block [ord::get_db_block]

# parasitics from the routes, one set of rules for every ASAP7 corner
exec env EXTRACT_ODB=$build/6_3_route.odb EXTRACT_SPEF=$build/6_4_eco_before.spef \
    openroad -no_init -no_splash -exit $::env(FLOW)/common/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
    read_spef -corner $corner $build/6_4_eco_before.spef
}
stage_report 6_4_eco_before

# Threshold-voltage swaps alone: the three flavours share every footprint and
# pin, so no wire moves and the routes stay as they are. Setup takes faster
# flavours through the resizer. Hold takes slower flavours on the short
# paths, cell by cell and launching flops included, where the setup slack
# through the cell allows it.
# The resizer reports each swap to the global router, which must hold routes
# of its own. Those routes are not used further.
lassign $::env(ROUTING_LAYERS) bottom top_layer
set_routing_layers -signal $::env(SIGNAL_BOTTOM_LAYER)-$top_layer -clock $::env(SIGNAL_BOTTOM_LAYER)-$top_layer
global_route -allow_congestion

set held [get_ports -quiet $::env(HELD_TEST_PORTS)]
if {[llength $held]} {
    unset_case_analysis $held
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}
repair_timing -setup -sequence vt_swap -repair_tns 100

# The swap move can also size a cell up; such a cell takes its old master
# back, since a new footprint would need new routes.
proc base_cell {name} {
    regsub {_ASAP7_75t_(L|R|SL)$} $name {} cell
    return $cell
}
set reverted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    set old [dict get $masters $name]
    if {[base_cell [[$inst getMaster] getName]] ne [base_cell [$old getName]]} {
        $inst swapMaster $old
        incr reverted
    }
}
puts "eco resized cells reverted $reverted"

proc slower_master {master} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $master]} {
            set name [string range $master 0 end-[string length $from]]$to
            return [[ord::get_db] findMaster $name]
        }
    }
    return NULL
}

set swaps 0
for {set round 0} {$round < 4} {incr round} {
    # Path objects do not outlive a swap, so the pins are read first.
    set candidates {}
    foreach path [find_timing_paths -path_delay min -group_path_count 500 -slack_max 0] {
        if {[get_property $path slack] >= 0} continue
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend candidates [get_full_name $pin] [get_property $pin lib_pin_name]
            }
        }
    }
    if {![llength $candidates]} break
    foreach {pin_name port} [lsort -unique -stride 2 $candidates] {
        set pin [get_pins $pin_name]
        if {[get_property $pin slack_min] >= 0} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [regexp {^(ICG|DHL|DLL)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set master [slower_master [[$inst getMaster] getName]]
        if {$master eq "NULL"} continue
        set old [$inst getMaster]
        set setup_before [get_property $pin slack_max]
        $inst swapMaster $master
        set pin [get_pins $pin_name]
        if {[get_property $pin slack_max] < 5e-12 && [get_property $pin slack_max] < $setup_before} {
            $inst swapMaster $old
            continue
        }
        incr swaps
    }
}
puts "eco hold swaps $swaps"
if {[llength $held]} {
    set_case_analysis 0 $held
}

check_placement -verbose

# The swaps move no wire, so the parasitics read above still hold.
stage_report 6_4_eco
checkpoint 6_4_eco
