# Delay chains ahead of early leaf groups, after the tree
#
# The builder balances neither the gated branches against the free register
# tree nor the tiles' pins against the spine registers above them, and with
# 5% OCV on the clock the hold repair for that skew does not fit the die.

set balance_buffer $::env(CTS_BALANCE_BUFFER)
# The buffer next to the sinks drives a whole leaf group (up to the tree's
# cluster size, 30): a BUFx4 there gave 125 to 140 ps of clock slew at TT on
# 1,043 pins (run top-07), so that one is a stronger cell.
set balance_last_buffer [expr {[info exists ::env(CTS_BALANCE_LAST_BUFFER)] ? $::env(CTS_BALANCE_LAST_BUFFER) : $balance_buffer}]
set balance_tolerance [expr {$::env(CTS_BALANCE_TOLERANCE)}]
set balance_scene [lindex $::env(CTS_BALANCE_CORNER) 0]
set balance_bin 40.0
array set macro_latency $::env(CTS_MACRO_LATENCY)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc late_arrival {pin} {
    sta::redirect_string_begin
    if {[llength $::corners] > 1} {
        report_arrival -scene $::balance_scene $pin
    } else {
        report_arrival $pin
    }
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "clock_balance: no rising arrival at [get_full_name $pin]"
    }
    return $late
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# true if the net reaches the clock port through buffers and inverters only
proc free_net {net} {
    for {set depth 0} {$depth < 256} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 1
        }
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# sink groups: register and SRAM clock pins by leaf net, tile pins alone
proc sink_groups {} {
    set groups [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        dict lappend groups [[$iterm getNet] getName] [list $pin $iterm]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set iterm [$inst findITerm clk]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/clk]
        if {[info exists ::macro_latency([$master getName])]} {
            dict set groups "macro:[$inst getName]" [list [list $pin $iterm]]
        } else {
            dict lappend groups [[$iterm getNet] getName] [list $pin $iterm]
        }
    }
    return $groups
}

proc iterm_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

proc balance_round {round} {
    set groups [sink_groups]
    set arrival [dict create]
    set reference [dict create]
    dict for {name sinks} $groups {
        set values {}
        set xs {}
        set iterms {}
        foreach sink $sinks {
            lassign $sink pin iterm
            lappend iterms $iterm
            set late [late_arrival $pin]
            set master [[$iterm getInst] getMaster]
            if {[info exists ::macro_latency([$master getName])]} {
                set late [expr {$late + $::macro_latency([$master getName])}]
            }
            lappend values $late
            lappend xs [iterm_x $iterm]
        }
        dict set arrival $name [list [median $values] [median $xs] $sinks]
        if {[string match macro:* $name]} continue
        if {![free_net [[lindex $iterms 0] getNet]]} continue
        foreach value $values x $xs {
            dict lappend reference [expr {int($x / $::balance_bin)}] $value
        }
    }

    # target by column: median of the free registers, carried east over
    # columns with too few of them
    set last_bin [expr {int([ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]] / $::balance_bin)}]
    set target {}
    set carried ""
    for {set bin 0} {$bin <= $last_bin} {incr bin} {
        if {[dict exists $reference $bin] && [llength [dict get $reference $bin]] >= 5} {
            set carried [median [dict get $reference $bin]]
        }
        lappend target $carried
    }
    set first ""
    foreach value $target {
        if {$value ne ""} {
            set first $value
            break
        }
    }
    set target [lmap value $target {expr {$value eq "" ? $first : $value}}]

    set inserted 0
    set early 0
    set worst 0.0
    dict for {name record} $arrival {
        lassign $record late x sinks
        set iterms [lmap sink $sinks {lindex $sink 1}]
        set bin [expr {min(int($x / $::balance_bin), $last_bin)}]
        set offset [expr {[lindex $target $bin] - $late}]
        if {$offset <= $::balance_tolerance} continue
        incr early
        set worst [expr {max($worst, $offset)}]
        set count [expr {max(1, int($offset / $::env(CTS_BALANCE_STEP)))}]
        set sx 0
        set sy 0
        foreach iterm $iterms {
            set box [$iterm getBBox]
            incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set location [list [expr {$sx / [llength $iterms] / double($::dbu)}] [expr {$sy / [llength $iterms] / double($::dbu)}]]
        set pins [lmap sink $sinks {lindex $sink 0}]
        for {set index 0} {$index < $count} {incr index} {
            set suffix "${round}_${inserted}"
            set cell [expr {$index == $count - 1 ? $::balance_last_buffer : $::balance_buffer}]
            insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
                -location $location -buffer_name clkbal_$suffix -net_name clkbal_net_$suffix
            incr inserted
        }
    }
    puts [format "clock balance round %d: %d early groups, worst %.1f ps, %d buffers" $round $early $worst $inserted]
    return $inserted
}

for {set round 1} {$round <= $::env(CTS_BALANCE_ROUNDS)} {incr round} {
    if {[balance_round $round] == 0} break
    detailed_placement
    estimate_parasitics -placement
}
