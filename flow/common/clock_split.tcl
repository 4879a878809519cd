# Split clock leaves whose sinks lie too far apart for one buffer
#
# Sourced by flow/common/eco_route.tcl with ECO_ROUTE_SPLIT = 1 (the clock
# split stage, 6_4_split), after the routed parasitics are read. That stage
# routes the changed nets and repairs nothing; the routing ECO stage after it
# repairs hold and setup on the new tree with its routed parasitics.
#
# The tree builder can leave a leaf buffer that collects the registers no
# other cluster took, spread over much of the block. Its long wire makes that
# leaf late and its slew high: in run tile-12 one BUFx12 drove 28 registers
# over 25 x 75 um, with 100 ps from its input to its output at the slow
# corner, clock slew up to 81 ps there (69 ps at the typical corner, against
# sign-off's 60 ps), and the latest port register 59 ps after the port
# registers' mean clock arrival (sign-off allows 44.45 ps).
#
# A leaf (a buffer that drives register clock pins) is split when the slowest
# of its sinks sees more clock slew at the slow corner than CLOCK_SPLIT_SLEW
# (ps). Its sinks are divided by bisection at the median, across the longer
# side of their bounding box, until a group spans at most CLOCK_SPLIT_SPAN um
# (half perimeter) or holds at most four sinks. The group nearest the old
# buffer stays on it; each other group gets a new buffer of the same cell,
# placed at the group's centre and driven from the old buffer's input net, so
# that every group sits one buffer below the same branch point as before.
#
# The moved sinks now see their clock earlier, so the hold buffers that were
# added in front of their D pins for the late clock are taken out, and the
# routing ECO stage's hold repair puts back what the new clock needs.

set split_slew $::env(CLOCK_SPLIT_SLEW)
# The edits below have the resizer estimate the nets they change. The global
# route holds no segments for new nets (GRT-0703), so placement serves.
est::set_parasitics_src placement
set split_span [expr {[info exists ::env(CLOCK_SPLIT_SPAN)] ? $::env(CLOCK_SPLIT_SPAN) : 30.0}]
set dbu [[$block getTech] getDbUnitsPerMicron]

proc split_groups {sinks span dbu} {
    # sinks: list of {iterm x y}
    set xs [lmap s $sinks {lindex $s 1}]
    set ys [lmap s $sinks {lindex $s 2}]
    set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= 4 || ($w + $h) <= $span * $dbu} {
        return [list $sinks]
    }
    set axis [expr {$w >= $h ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $span $dbu] \
                [split_groups [lrange $sorted $half end] $span $dbu]]
}

proc pin_slew {pin} {
    set worst 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value > $worst} {
            set worst $value
        }
    }
    # in the SDC's time unit, ps
    return $worst
}

# leaves: buffers that drive register clock pins
set leaves {}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $clock_pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
    dict lappend leaves [$driver_inst getName] $iterm
}

set split_nets {}
set moved_sinks {}
set new_buffers 0
dict for {leaf_name clock_iterms} $leaves {
    set worst 0.0
    foreach iterm $clock_iterms {
        set slew [pin_slew [sta::find_pin [$iterm getName]]]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    if {$worst <= $split_slew} continue
    set leaf [$block findInst $leaf_name]
    set input_net [[$leaf findITerm A] getNet]
    set output_net [[$leaf findITerm Y] getNet]
    lassign [$leaf getLocation] leaf_x leaf_y
    # every sink of the leaf net, registers and anything else on it
    set sinks {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    set groups [split_groups $sinks $split_span $dbu]
    # the group nearest the old buffer keeps it
    set keep -1
    set nearest {}
    set index 0
    foreach group $groups {
        set distance 0
        foreach s $group {
            set distance [expr {$distance + abs([lindex $s 1] - $leaf_x) + abs([lindex $s 2] - $leaf_y)}]
        }
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set keep $index
        }
        incr index
    }
    puts [format "clock split %s: %d sinks, worst slew %.1f ps, %d groups" \
              $leaf_name [llength $sinks] $worst [llength $groups]]
    set index 0
    foreach group $groups {
        set xs [lmap s $group {lindex $s 1}]
        set ys [lmap s $group {lindex $s 2}]
        set cx [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
        set cy [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
        set names [lmap s $group {[[lindex $s 0] getInst] getName}]
        if {$index == $keep} {
            puts "  kept on $leaf_name: [llength $group] sinks, $names"
            incr index
            continue
        }
        set name ${leaf_name}_split$index
        set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $net
        foreach s $group {
            set iterm [lindex $s 0]
            $iterm disconnect
            $iterm connect $net
            lappend moved_sinks $iterm
        }
        # the new cell takes its supplies from the global connections
        lappend split_nets $net
        incr new_buffers
        puts [format "  %s at %.1f %.1f: %d sinks, %s" $name [expr {$cx / double($dbu)}] \
                  [expr {$cy / double($dbu)}] [llength $group] $names]
        incr index
    }
    lappend split_nets $input_net $output_net
}
global_connect

# hold buffers in front of the moved registers' D pins: the single-fanout
# buffers back from D are walked, and those the hold repair added are taken
set hold_buffers {}
foreach iterm $moved_sinks {
    set d [[$iterm getInst] findITerm D]
    if {$d eq "NULL"} continue
    set net [$d getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set driver_inst [$driver getInst]
        if {![string match BUF* [[$driver_inst getMaster] getName]]} break
        if {[string match hold* [$driver_inst getName]]} {
            lappend hold_buffers [$driver_inst getName]
        }
        set net [[$driver_inst findITerm A] getNet]
    }
}
set hold_buffers [lsort -unique $hold_buffers]
puts "clock split: $new_buffers new leaf buffers, [llength $moved_sinks] sinks moved, [llength $hold_buffers] hold buffers removed"
if {[llength $hold_buffers]} {
    # remove_buffers with no argument would strip every buffer in the block
    remove_buffers {*}$hold_buffers
}

# placement estimates for the changed nets until they are routed again
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        set sta_net [sta::find_net $name]
        if {$sta_net ne "NULL"} {
            est::estimate_parasitic_net $sta_net
        }
    }
}
