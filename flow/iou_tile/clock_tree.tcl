# Tile clock tree: the builder's tree, then balanced by delay stages and leaf sizes

clock_tree_synthesis \
    -root_buf $::env(CTS_BUFFER) \
    -buf_list $::env(CTS_BUFFER) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -dont_use_dummy_load \
    -repair_clock_nets

# The builder balances its gated trees against each other in whole buffer
# stages on its own delay model. In run tile-15 that left the column data
# gates on the west edge a stage early and the west cmax and dmax gates about
# 20 ps late, 44 ps between the earliest and the latest register at this
# stage. The rounds below bring every subtree to the latest register, which
# is the insertion the builder's tree already has. Delays are matched
# without the SDC's derates, which come back with the SDC at the end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance $::env(CTS_BALANCE_TOLERANCE)
set delay_cells $::env(CTS_DELAY_CELLS)
set leaf_cells $::env(CTS_LEAF_CELLS)
set leaf_slew $::env(CTS_LEAF_SLEW)
set stage_delay $::env(CTS_STAGE_DELAY)
set stage_min $::env(CTS_STAGE_MIN)
set_propagated_clock [all_clocks]
unset_timing_derate

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# output of a buffer or gate whose clock input this pin is
proc tree_output {pin} {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set input [get_property $pin lib_pin_name]
    if {[string match BUF* $master] && $input eq "A"} {
        return [get_pins -of_objects $cell -filter "lib_pin_name==Y"]
    }
    if {[string match ICG* $master] && $input eq "CLK"} {
        return [get_pins -of_objects $cell -filter "lib_pin_name==GCLK"]
    }
    return ""
}

proc tree_loads {output} {
    return [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]
}

# latest register below each load, kept for every load on the way
proc latest_below {loads} {
    set latest ""
    foreach load $loads {
        set next [tree_output $load]
        if {$next ne ""} {
            set value [latest_below [tree_loads $next]]
        } elseif {[dict exists $::sinks [get_full_name $load]]} {
            set value [arrival $load]
        } else {
            continue
        }
        if {$value eq ""} continue
        dict set ::below [get_full_name $load] $value
        if {$latest eq "" || $value > $latest} {
            set latest $value
        }
    }
    return $latest
}

proc measure {} {
    set ::sinks [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set ::sinks [get_full_name $pin] [arrival $pin]
    }
    set ::below [dict create]
    set root [get_nets [[[$::block findBTerm clk] getNet] getName]]
    set ::root_loads [get_pins -quiet -of_objects $root -filter "direction==input"]
    latest_below $::root_loads
    set values [dict values $::sinks]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# A subtree whose latest register is early by more than CTS_STAGE_MIN gets
# a chain of buffers ahead of its root, of about CTS_STAGE_DELAY each. Its
# own subtrees are then matched to its latest register in the same way.
proc pad {loads target} {
    foreach load $loads {
        set name [get_full_name $load]
        if {![dict exists $::below $name]} continue
        set next [tree_output $load]
        if {$next eq ""} continue
        set latest [dict get $::below $name]
        set gap [expr {$target - $latest}]
        if {$gap >= $::stage_min} {
            lappend ::stages [list $load [insert_chain $load $gap] $gap]
        }
        pad [tree_loads $next] $latest
    }
}

proc driver_inst {net} {
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc insert_chain {load gap} {
    set count [expr {max(1, int(round($gap / $::stage_delay)))}]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
    set first ""
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::env(CTS_BUFFER) -net [get_nets -of_objects $load] -load_pins [list $load] \
            -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
            -buffer_name clock_balance -net_name clock_balance_net
        set last [driver_inst [get_nets -of_objects $load]]
        if {$first eq ""} {
            set first $last
        }
    }
    return [list $first $last]
}

# Each size is tried on all the cells at once, since a size change drops the
# wire parasitics of the cell's nets until they are estimated again.
proc try_masters {insts masters probe} {
    set originals [lmap inst $insts {[$inst getMaster] getName}]
    set values [dict create]
    foreach master $masters {
        foreach inst $insts {
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
        estimate_parasitics -placement
        foreach inst $insts {
            dict lappend values $inst $master [{*}$probe $inst]
        }
    }
    foreach inst $insts original $originals {
        $inst swapMaster [[ord::get_db] findMaster $original]
    }
    return $values
}

# The last buffer of each chain takes the size with the largest delay, from
# the chain's input to the subtree's root, that does not pass the gap.
proc chain_delay {inst} {
    lassign [dict get $::chain_of $inst] load first
    return [expr {[arrival $load] - [arrival [get_pins [$first getName]/A]]}]
}

proc size_chains {} {
    set ::chain_of [dict create]
    set gaps [dict create]
    foreach stage $::stages {
        lassign $stage load chain gap
        lassign $chain first last
        dict set ::chain_of $last [list $load $first]
        dict set gaps $last $gap
    }
    set values [try_masters [dict keys $::chain_of] $::delay_cells chain_delay]
    dict for {inst choices} $values {
        set gap [dict get $gaps $inst]
        set best ""
        foreach {master delay} $choices {
            set fits [expr {$delay <= $gap + $::tolerance}]
            if {$best eq "" || ($fits && (!$best_fits || $delay > $best_delay)) || (!$fits && !$best_fits && $delay < $best_delay)} {
                lassign [list $master $delay $fits] best best_delay best_fits
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $best]
    }
}

# Each leaf buffer then takes the size that brings its latest register
# nearest to the target without passing it, within CTS_LEAF_SLEW at its
# registers, so that the routes keep room under the sign-off slew limit. A
# size is judged by the leaf's own delay, from its input to its latest
# register, since trying every leaf at once also moves the nets above them.
proc leaf_probe {inst} {
    lassign [dict get $::leaf_pins $inst] input pins
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {arrival $pin}]]
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
    return [list [expr {$latest - [arrival $input]}] $slew]
}

proc size_leaves {} {
    if {![llength $::leaf_cells]} {
        return 0
    }
    set ::leaf_pins [dict create]
    set latest_now [dict create]
    foreach cell [get_cells -quiet -filter "ref_name =~ BUF*"] {
        set pins {}
        foreach load [tree_loads [get_pins -of_objects $cell -filter "lib_pin_name==Y"]] {
            if {[dict exists $::sinks [get_full_name $load]]} {
                lappend pins $load
            }
        }
        if {![llength $pins]} continue
        set latest [tcl::mathfunc::max {*}[lmap pin $pins {arrival $pin}]]
        if {abs($::target - $latest) > $::tolerance} {
            set inst [sta::sta_to_db_inst $cell]
            dict set ::leaf_pins $inst [list [get_pins -of_objects $cell -filter "lib_pin_name==A"] $pins]
            dict set latest_now $inst $latest
        }
    }
    if {![dict size $::leaf_pins]} {
        return 0
    }
    set originals [dict create]
    foreach inst [dict keys $::leaf_pins] {
        dict set originals $inst [[$inst getMaster] getName]
    }
    set values [try_masters [dict keys $::leaf_pins] [lsort -unique [concat $::leaf_cells [dict values $originals]]] leaf_probe]
    set resized 0
    dict for {inst choices} $values {
        set original [dict get $originals $inst]
        set base [expr {[dict get $latest_now $inst] - [lindex [dict get $choices $original] 0]}]
        set best $original
        set best_error [expr {abs([dict get $latest_now $inst] - $::target)}]
        foreach {master probe} $choices {
            lassign $probe delay slew
            set latest [expr {$base + $delay}]
            if {$slew > $::leaf_slew || $latest > $::target + $::tolerance} continue
            if {abs($latest - $::target) < $best_error} {
                set best $master
                set best_error [expr {abs($latest - $::target)}]
            }
        }
        if {$best ne $original} {
            $inst swapMaster [[ord::get_db] findMaster $best]
            incr resized
        }
    }
    return $resized
}

estimate_parasitics -placement
lassign [measure] earliest target
puts [format "clock balance: registers %.1f to %.1f ps" $earliest $target]
for {set round 1} {$round <= $::env(CTS_BALANCE_ROUNDS)} {incr round} {
    set stages {}
    pad $root_loads $target
    if {[llength $stages]} {
        detailed_placement
        estimate_parasitics -placement
        size_chains
        estimate_parasitics -placement
    }
    measure
    set resized [size_leaves]
    estimate_parasitics -placement
    lassign [measure] earliest latest
    puts [format "clock balance round %d: %d delay chains, %d leaves resized, registers %.1f to %.1f ps" \
        $round [llength $stages] $resized $earliest $latest]
    if {![llength $stages] && !$resized} break
}
detailed_placement
read_sdc $::env(SDC_FUNC)
