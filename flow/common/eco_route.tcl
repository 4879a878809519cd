# Hold, setup and slew repair on the routed database, with new routes for the nets it touches
#
# ECO_ROUTE_SOURCE and ECO_ROUTE_TARGET name the stages read and written
# (6_4_eco and 6_5_eco_route by default). With ECO_ROUTE_SPLIT = 1 the stage
# splits the clock leaves that flow/common/clock_split.tcl picks and routes
# them, without timing repair, so that the repair stage that follows sees the
# new clock tree with routed parasitics: the resizer's placement estimates do
# not reach nets that the routed parasitics leave out, so in one session the
# new leaves read as having no wire at all.
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

set ::clock_tree_built 1
set source [expr {[info exists ::env(ECO_ROUTE_SOURCE)] ? $::env(ECO_ROUTE_SOURCE) : "6_4_eco"}]
set target [expr {[info exists ::env(ECO_ROUTE_TARGET)] ? $::env(ECO_ROUTE_TARGET) : "6_5_eco_route"}]
set split_only [expr {[info exists ::env(ECO_ROUTE_SPLIT)] && $::env(ECO_ROUTE_SPLIT)}]
load_stage $source
set block [ord::get_db_block]

# parasitics from the routes
exec env EXTRACT_ODB=$build/$source.odb EXTRACT_SPEF=$build/${target}_before.spef \
    openroad -no_init -no_splash -exit $::env(FLOW)/common/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
    read_spef -corner $corner $build/${target}_before.spef
}

# The port budgets count from the mean clock arrival at the time the SDC is
# read, so it is read again over the routed parasitics, as sign-off reads it.
read_sdc $::env(SDC_FUNC)
stage_report ${target}_before

# Shapes of a routed wire by layer, via enclosures included
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                dict lappend shapes [[$shape getTechLayer] getName] \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                dict lappend shapes [[$box getTechLayer] getName] \
                    [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                         [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
        }
    }
    return $shapes
}

# Open nets
# A net is open when it has no wire, or when one of its pins touches no
# segment or via enclosure of its wire on the pin's own layer. The router's
# patches are left out, since they only widen shapes that are already there.
proc open_nets {block} {
    set open {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set boxes {}
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                lappend boxes [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
            lappend pins $boxes
        }
        foreach bterm [$net getBTerms] {
            set boxes {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            lappend pins $boxes
        }
        if {[llength $pins] < 2} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend open $net
            continue
        }
        set shapes [wire_shapes $wire]
        foreach boxes $pins {
            set reached 0
            foreach {layer pin} $boxes {
                if {![dict exists $shapes $layer]} continue
                lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
                foreach rect [dict get $shapes $layer] {
                    lassign $rect x0 y0 x1 y1
                    if {$x0 <= $pin_x1 && $pin_x0 <= $x1 && $y0 <= $pin_y1 && $pin_y0 <= $y1} {
                        set reached 1
                        break
                    }
                }
                if {$reached} break
            }
            if {!$reached} {
                lappend open $net
                break
            }
        }
    }
    return $open
}

remove_fillers

lassign $::env(ROUTING_LAYERS) bottom top_layer
set_routing_layers -signal $::env(SIGNAL_BOTTOM_LAYER)-$top_layer -clock $::env(SIGNAL_BOTTOM_LAYER)-$top_layer
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# cells and connections before the edits
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {$iterm getName}]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# clock leaves spread too wide for one buffer (flow/common/clock_split.tcl),
# before the incremental global route starts: the resizer's buffer removal
# asks an active incremental route for segments of the merged net (GRT-0703)
if {$split_only} {
    source $::env(FLOW)/common/clock_split.tcl
}

global_route -start_incremental

if {!$split_only} {
    # clock gates that drive registers themselves
    source $::env(FLOW)/common/clock_gate_sizing.tcl
    size_clock_gates $block

    # slew and setup in the functional mode
    # A buffered net keeps its routed parasitics until it is routed again, so
    # the resizer still sees the old slew there. Slew is repaired with the global
    # route stage's margin for that reason. The design's limit of 0.32 ns, the
    # kit's, is set as in the global-route stage, so that block input pins whose
    # views carry no limit of their own are held to it too (run top-18: two tile
    # input pins at up to 358.2 ps on the routed parasitics).
    set_max_transition 320 [current_design]
    repair_design -slew_margin 20 -cap_margin 10
    repair_timing -setup -repair_tns 100

    # The nets that this changed still carry their routed parasitics, which no
    # longer fit (a net split by a buffer keeps its whole old wire). Hold repair
    # reads them, so they are estimated from placement instead, as are the nets
    # of the hold buffers to come. The global route cannot serve here, since its
    # routes rebuilt from the guides do not reach every pin (RSZ-0074).
    est::set_parasitics_src placement
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            set sta_net [sta::find_net $name]
            if {$sta_net ne "NULL"} {
                est::estimate_parasitic_net $sta_net
            }
        }
    }

    # hold, functional then shift
    # The functional SDC sets no input delay on scan_en, so the shift SDC's 4 ns
    # stays on it when the functional one is read again. Setup is therefore
    # repaired before the shift mode is loaded.
    set held [get_ports -quiet $::env(HELD_TEST_PORTS)]
    if {[llength $held]} {
        unset_case_analysis $held
    }
    set hold_cells [expr {[info exists ::env(HOLD_CELLS)] ? [get_lib_cells -quiet $::env(HOLD_CELLS)] : {}}]
    if {[llength $hold_cells]} {
        unset_dont_use $hold_cells
    }
    # As in the tree stage, a level may leave its scan pins to the shift
    # repair, so that no hold buffer lands on a driver that a data path shares.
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
    read_sdc $::env(SDC_SHIFT)
    repair_timing -hold -hold_margin [expr {[info exists ::env(SHIFT_HOLD_MARGIN)] ? $::env(SHIFT_HOLD_MARGIN) : $::env(HOLD_MARGIN)}]
    read_sdc $::env(SDC_FUNC)
    if {[llength $hold_cells]} {
        set_dont_use $hold_cells
    }
    if {[llength $held]} {
        set_case_analysis 0 $held
    }
    stage_report ${target}_repaired
}

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again: those on new, resized or moved cells, those whose
# pins changed, and those left open by the earlier route
set reroute {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set reroute [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set reroute $name $net
    }
}
set open [open_nets $block]
puts "eco open nets before routing [llength $open]"
foreach net $open {
    dict set reroute [$net getName] $net
}
# nets that stopped an earlier attempt's router with DRT-1231
set stopped_file $build/${target}_stopped_nets.txt
if {[file exists $stopped_file]} {
    set file [open $stopped_file]
    foreach name [split [string trim [read $file]] \n] {
        set net [$block findNet $name]
        if {$name ne "" && $net ne "NULL"} {
            dict set reroute $name $net
        }
    }
    close $file
}
set destroyed 0
dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco nets to route [dict size $reroute], wires removed $destroyed"

global_route -end_incremental -congestion_report_file $build/reports/${target}_congestion.rpt

# Detailed route, as the route stage runs it
# A pin that the router finds no access point for stops it with DRT-1231,
# also on nets that were not touched. The router's unfinished pass stays in
# the database (run tile-13's second try froze at 994 violations), so the
# nets named are written out and the stage starts again from its source with
# their wires taken off too (the Makefile rule repeats it).
# The passes end where the route stage's end (DETAILED_ROUTE_END_ITER), for
# the same reason: at the top, the later passes outgrow the machine's memory.
set end_iteration [expr {[info exists ::env(DETAILED_ROUTE_END_ITER)] ? [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITER)] : {}}]
set failed [catch {
    tee -variable route_log [list detailed_route {*}$end_iteration \
        -output_drc $build/reports/${target}_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose 1]
} message]
if {$failed} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set stopped {}
    foreach line [split $route_log \n] {
        if {![string match *DRT-1231* $line]} continue
        foreach token [regexp -all -inline {[^\s()]+} $line] {
            if {[string first / $token] > 0} {
                set iterm [$block findITerm $token]
                if {$iterm eq "NULL"} {
                    set iterm [$block findITerm [string map {\\ {}} $token]]
                }
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    dict set stopped [[$iterm getNet] getName] 1
                }
            }
        }
    }
    if {![dict size $stopped]} {
        error "eco_route: no net found in the DRT-1231 lines"
    }
    set file [open $stopped_file a]
    foreach name [dict keys $stopped] {
        puts $file $name
    }
    close $file
    puts "eco DRT-1231 on [dict size $stopped] nets, written to $stopped_file"
    exit 3
}
unset route_log

check_antennas -report_file $build/reports/${target}_antennas.txt
set open [open_nets $block]
set file [open $build/reports/${target}_open_nets.txt w]
foreach net $open {
    puts $file [$net getName]
}
close $file
puts "eco open nets after routing [llength $open]"
checkpoint $target
