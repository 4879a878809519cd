# Global route of the placed top: overflow, the load on the spine beside each
# tile channel, and timing with parasitics from the routes
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

load_stage 5_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(ROUTING_LAYERS)
foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_layer_adjustment $layer $::env(ROUTING_ADJUSTMENT)
}
global_route -verbose -allow_congestion -congestion_report_file $build/reports/6_congestion.rpt
write_guides $build/6_global_route.guide

# spine load
# At each cut between two tiles, count the nets whose guides cross the cut
# inside the spine on each horizontal layer, against the tracks there.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "iou_tile"} {
        lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
}
set tiles [lmap pair [lsort -integer -index 0 $tiles] {lindex $pair 1}]
set spine_y0 [[[lindex $tiles 0] getBBox] yMax]
set spine_y1 [[$block getCoreArea] yMax]
set cuts {}
for {set index 1} {$index < [llength $tiles]} {incr index} {
    set west [[lindex $tiles [expr {$index - 1}]] getBBox]
    set east [[lindex $tiles $index] getBBox]
    lappend cuts [expr {([$west xMax] + [$east xMin]) / 2}]
}

set crossings {}
set handle [open $build/6_global_route.guide]
set net ""
while {[gets $handle line] >= 0} {
    if {$line eq "(" || $line eq ")"} continue
    if {[llength $line] == 1} {
        set net $line
        continue
    }
    lassign $line x0 y0 x1 y1 layer
    if {$y1 <= $spine_y0 || $y0 >= $spine_y1} continue
    foreach cut $cuts {
        if {$x0 < $cut && $x1 > $cut} {
            dict set crossings $cut $layer $net 1
        }
    }
}
close $handle

set tech [ord::get_db_tech]
set report [open $build/reports/6_spine.txt w]
set index 1
foreach cut $cuts {
    set fields {}
    set total 0
    set capacity 0
    foreach layer {M2 M4 M6} {
        set nets [expr {[dict exists $crossings $cut $layer] ? [dict size [dict get $crossings $cut $layer]] : 0}]
        set tracks [expr {int(($spine_y1 - $spine_y0) / [[$tech findLayer $layer] getPitch])}]
        lappend fields "$layer $nets/$tracks"
        incr total $nets
        incr capacity $tracks
    }
    set line [format "spine cut %d at x %.1f um: %d nets on %d tracks (%s)" \
        $index [expr {double($cut) / $dbu}] $total $capacity [join $fields ", "]]
    puts $line
    puts $report $line
    incr index
}
close $report

# overflow by region from the congestion markers
set markers 0
set west_markers 0
set spine_markers 0
set west_x [[[lindex $tiles 0] getBBox] xMin]
if {[file exists $build/reports/6_congestion.rpt]} {
    set handle [open $build/reports/6_congestion.rpt]
    while {[gets $handle line] >= 0} {
        if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
        incr markers
        if {$x1 * $dbu <= $west_x} {
            incr west_markers
        } elseif {$y0 * $dbu >= $spine_y0} {
            incr spine_markers
        }
    }
    close $handle
}
puts "overflow markers $markers (west region $west_markers, spine $spine_markers)"

estimate_parasitics -global_routing
stage_report 6_global_route
checkpoint 6_global_route
