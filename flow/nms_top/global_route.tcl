# Global route of the top after its clock tree, repair with parasitics from
# the routes, then the load on the spine beside each tile channel and the
# overflow
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

set ::clock_tree_built 1
load_stage 6_1_cts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tie cells, one a load
# Synthesis leaves one TIELO for every constant output bit; in run top-11 it
# drove 37 port buffers across the east edge at 2.14 ns of slew.
set ties {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master] && [lsearch $ties $master] < 0} {
        lappend ties $master
    }
}
foreach master $ties {
    set port [expr {[string match TIELO* $master] ? "L" : "H"}]
    set library [get_name [get_property [lindex [get_lib_cells */$master] 0] library]]
    repair_tie_fanout -separation 1 $library/$master/$port
}

# clock gates that drive registers themselves (flow/common/clock_gate_sizing.tcl)
source $::env(FLOW)/common/clock_gate_sizing.tcl
size_clock_gates $block
detailed_placement

# M2 and M3 carry 2.5 to 4 times the resistance of M6 and M7, and the long
# spine nets landed there while M5 to M7 stayed nearly empty. Lower layers
# therefore give up more of their capacity, which moves long nets up.
set_routing_layers -signal $::env(ROUTING_LAYERS)
# Clock nets: the tree was built and balanced on M5 estimates, but with the
# signal range their guides lay mostly on M1 to M3 (run top-08's global
# route), and the routed clock of run top-07 arrived up to about 300 ps later
# than the estimates at some registers. M4 and M5 have about half the
# resistance of M2 and M3.
if {[info exists ::env(CLOCK_ROUTING_LAYERS)] && $::env(CLOCK_ROUTING_LAYERS) ne ""} {
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
}
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Each round of 50 extra iterations took about 20 minutes in run top-10 and
# ended by dropping one clock net's non-default rule. Rounds of ten drop them
# sooner, for the same residual overflow.
global_route -verbose -allow_congestion -congestion_iterations 10 -congestion_report_file $build/reports/6_congestion.rpt
estimate_parasitics -global_routing
stage_report 6_2_global_route_unrepaired
path_groups_report 6_2_global_route_unrepaired

# Clock arrival at every register, before and after this stage's repairs:
# run top-19's first global route lost 66 ps on the front end's worst paths
# in the repairs (-43.9 to -110.4 ps), with 186 ps between launch and capture
# clock, while the tree's arrivals on placement parasitics had not moved.
proc clock_arrivals_report {file} {
    set out [open $file w]
    foreach pin [all_registers -clock_pins] {
        puts $out "[get_full_name $pin] [get_property $pin arrival_max_rise]"
    }
    close $out
}
clock_arrivals_report $build/reports/6_2_global_route_unrepaired_clock.txt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $build/reports/6_2_global_route_unrepaired_clock_paths.txt

# repair with parasitics from the routes
# Placement repair stops at zero slack on estimates from placement, so the
# routes' detours and layers are repaired here, each step followed by
# legalisation and an incremental route of the nets that moved.
set slvt [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt
# The margins cover what detailed routing adds to the global routes: with
# none, 153 pins broke the slew limit at SS after routing (run top-07), and
# the top's routed database has no repair of its own. With a slew margin of
# 20%, 7 pins still broke the 0.32 ns limit on the routed parasitics in runs
# top-14 and top-16 (up to 0.342 and 0.349 ns): INVx3 cells at the spine's
# centre that drive row bits of the west side register to tiles 0 to 3, read
# under 0.256 ns here and up to 36% slower once routed. Those nets end on
# tile pins, where the slew is highest.
# The tile's Liberty gives its input pins no transition limit, so neither
# this repair nor sign-off held them to one: on run top-16's routed
# parasitics about 500 tile input pins read over 0.32 ns at SS, up to 0.65 ns
# (u_tile7/row_index[2]), and each feeds the input buffer of its port inside
# the tile. The design's limit of 0.32 ns, the kit's, is set here so that
# those pins are repaired with the others. Run top-17 did so with a 35%
# margin: 550 buffers and 242 resized cells, whose legalisation cost the
# front end 40 ps of setup in this stage; it then read no pin over the limit
# at sign-off and at most 232 ps at the tile pins. A trial of this stage on
# run top-17's tree with 20% took 446 buffers and 60 resized cells and read
# -63.1 ps against -75.7 ps, so the margin is 20% again.
set_max_transition 320 [current_design]
repair_design -slew_margin 20 -cap_margin 10

# Drivers of the block input pins
# In run top-18, whose global route repaired with the 20% margin, 2 of the
# 1,000 tile input pins read over 0.32 ns on the routed parasitics at SS
# (358.2 ps at u_tile0/row_area[9], the far end of a BUFx2 that drives three
# tiles' pins): the routed slew came out 40% over this stage's estimate, and
# a faster flavour of the same buffer gave only 325.4 ps. The nets into the
# blocks are the spine's longest, so here every buffer or inverter that
# drives a block input pin whose estimated slew is more than
# BLOCK_PIN_SLEW_MARGIN percent (default 40) under the limit is sized up in
# its family and flavour, one step a round, until the pins clear it or the
# family ends. Clock pins are left to the tree.
proc block_pins_over {threshold} {
    set over {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
            set pin [get_pins -quiet [$iterm getName]]
            if {![llength $pin] || [llength [get_property $pin clocks]]} continue
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $threshold} {
                lappend over $pin
            }
        }
    }
    return $over
}
set block_pin_margin [expr {[info exists ::env(BLOCK_PIN_SLEW_MARGIN)] ? $::env(BLOCK_PIN_SLEW_MARGIN) : 40}]
set block_pin_threshold [expr {320.0 * (100 - $block_pin_margin) / 100}]
set families {
    BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
    INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
set block_pin_first [llength [block_pins_over $block_pin_threshold]]
set sized 0
set unsized {}
for {set round 0} {$round < 10} {incr round} {
    set drivers {}
    foreach pin [block_pins_over $block_pin_threshold] {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} {
            dict set unsized [get_full_name $pin] "no single driver"
            continue
        }
        dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
    }
    set step 0
    dict for {name pin} $drivers {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        if {![regexp {^((BUF|INV)x[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size family flavour]} {
            dict set unsized $pin "driven by $master"
            continue
        }
        set sizes [dict get $families $family]
        set index [lsearch $sizes $size]
        if {$index < 0} {
            dict set unsized $pin "driven by $master, above the sizes stepped through"
            continue
        }
        if {$index == [llength $sizes] - 1} {
            dict set unsized $pin "driven by $master, the largest"
            continue
        }
        set next [lindex [get_lib_cells */[lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$flavour] 0]
        replace_cell $cell $next
        incr step
    }
    incr sized $step
    if {!$step} break
}
set block_pin_last [block_pins_over $block_pin_threshold]
puts "block input pins over [format %.0f $block_pin_threshold] ps: $block_pin_first before, [llength $block_pin_last] after $sized driver steps"
foreach pin $block_pin_last {
    set name [get_full_name $pin]
    puts "  block input pin left: $name [format %.1f [get_property $pin slew_max_rise]] ps[expr {[dict exists $unsized $name] ? ", [dict get $unsized $name]" : ""}]"
}
unset_dont_use $slvt
foreach pattern $::env(DONT_USE_CELLS) {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
        set_dont_use $cells
    }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# Hold is repaired with scan_en free, as after the tree.
set held [get_ports -quiet $::env(HELD_TEST_PORTS)]
if {[llength $held]} {
    unset_case_analysis $held
}
# Setup is not repaired here. At this size each move legalises the whole
# die, 25 minutes gave no step past the first, and the router then stopped
# with GRT-0228 (an edge usage of 65535). The routed database gets its setup
# repair by threshold-voltage swaps in the ECO stage.
global_route -start_incremental
set hold_cells [expr {[info exists ::env(HOLD_CELLS)] ? [get_lib_cells -quiet $::env(HOLD_CELLS)] : {}}]
if {[llength $hold_cells]} {
    unset_dont_use $hold_cells
}
# scan pins out of the functional hold repair
set scan_pins {}
if {[info exists ::env(FUNC_HOLD_SCAN_PINS)] && !$::env(FUNC_HOLD_SCAN_PINS)} {
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin lib_pin_name] in {SI SE}} {
            lappend scan_pins $pin
        }
    }
    set_false_path -hold -to $scan_pins
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
if {[llength $scan_pins]} {
    unset_path_exceptions -hold -to $scan_pins
}
if {[llength $hold_cells]} {
    set_dont_use $hold_cells
}
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/6_congestion.rpt
if {[llength $held]} {
    set_case_analysis 0 $held
}
check_placement
write_guides $build/6_2_global_route.guide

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
set handle [open $build/6_2_global_route.guide]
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
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -format full > $build/reports/6_2_global_route_paths.txt
report_checks -path_delay min -group_path_count 20 -format end > $build/reports/6_2_global_route_hold.txt
path_groups_report 6_2_global_route
stage_report 6_2_global_route
clock_arrivals_report $build/reports/6_2_global_route_clock.txt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $build/reports/6_2_global_route_clock_paths.txt
# the shift mode's hold repair follows in a session of its own
# (flow/nms_top/shift_hold.tcl)
checkpoint 6_2_global_route_func
