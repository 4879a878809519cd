# Flat timing across the tiles, one corner and mode a session: setup at SS, hold at FF
#
#   TOP=nms_top CORNER=SS MODE=func sta -no_init -exit flow/common/flat_timing.tcl
#
# NETLIST, SPEF, TILE_NETLIST, TILE_SPEF and SDC take other files than the final ones.

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

# checks
set unconstrained 0
set false_only 0
foreach name [dict keys [unconstrained_endpoints $prefix.unconstrained.txt]] {
    if {[dict exists $open_before $name]} {
        incr unconstrained
    } else {
        incr false_only
    }
}

report_checks -path_delay $check -group_path_count 20 -format end > $prefix.endpoints.txt
report_checks -path_delay $check -fields {fanout cap slew} -format full_clock_expanded > $prefix.paths.txt

set wns [expr {[sta::worst_slack_cmd $check] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd $check] * 1e12}]
set violations [sta::endpoint_violation_count $check]
set summary [format "wns %.1f ps, tns %.1f ps, %d violating endpoints, %d unconstrained endpoints (%d more behind false ports only), %d tiles, %d loaded nets without parasitics (%d without loads, %d partly)" \
    $wns $tns $violations $unconstrained $false_only [llength $tiles] $unannotated $unloaded $partial]

if {$wns > 1e6} {
    fail "no constrained $kind paths"
}
if {$wns < 0} {
    fail [format "negative %s slack %.1f ps (%s)" $kind $wns $prefix.endpoints.txt]
}
if {$unconstrained} {
    fail "$unconstrained unconstrained endpoints ($prefix.unconstrained.txt)"
}
if {$unannotated} {
    fail "$unannotated nets without parasitics ($prefix.parasitics.txt)"
}
finish
