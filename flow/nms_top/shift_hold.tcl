# The top's shift-mode hold session: flow/common/shift_hold.tcl, with every
# hold repair held to the scan nets
#
# The resizer buys a scan pin's hold wherever the path allows, and in the
# shift mode (10 ns) every functional path has setup to spare. So where a
# scan hop shares a buffer with functional logic, delay cells go in ahead of
# that buffer and slow the functional paths behind it too. In run top-19's
# first tree the shift session put three HB4 cells (340 ps at SS) between
# u_back_end.dmax_valid and a buffer that the tree stage's setup repair had
# made to drive a scan hop and the decay unit's logic together; 23 paths
# into u_back_end.u_decay_unit.exponent_addend then read -270.5 ps at global
# route (run top-12 had met the same with four HB4 cells at the front end).
#
# Each hold repair of this session is therefore wrapped: first every scan
# pin (SI, or a block's scan_in) below the repair's margin whose net also
# feeds other pins gets a net of its own behind a delay cell, and then every
# net that feeds anything but scan pins and output ports is marked
# dont_touch for the repair, so that delay cells land on the scan pins' own
# nets only. The marks are taken off after each repair. A scan pin that can
# only be mended on a shared net stays unrepaired and shows in the stage's
# report.
#
# A wrapper, not an edit of flow/common/shift_hold.tcl, since the tile's
# stages hash that file: the tile of record stays as it was built.

set ::scan_fence_cell [expr {[info exists ::env(SHIFT_HOLD_FENCE_CELL)] ? $::env(SHIFT_HOLD_FENCE_CELL) : "HB1xp67_ASAP7_75t_R"}]
set ::scan_fence_count 0

proc scan_load {iterm} {
    set name [[$iterm getMTerm] getName]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return [string match scan_in* $name]
    }
    return [expr {$name in {SI SE}}]
}

# Signal nets with a load other than a scan pin or an output port
proc shared_nets {block} {
    set shared {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![scan_load $iterm]} {
                lappend shared $net
                break
            }
        }
    }
    return $shared
}

# A scan pin below the margin on a shared net gets a delay cell of its own
proc scan_pins_apart {block margin} {
    set cell [lindex [get_lib_cells */$::scan_fence_cell] 0]
    if {$cell eq ""} {
        error "shift hold fence: no library cell $::scan_fence_cell"
    }
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || ![scan_load $iterm]} continue
            set name [[$iterm getMTerm] getName]
            if {$name eq "SE"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set others 0
            foreach other [$net getITerms] {
                if {$other ne $iterm && [$other isInputSignal]} {
                    incr others
                }
            }
            incr others [llength [$net getBTerms]]
            if {!$others} continue
            set pin [get_pins -quiet [$iterm getName]]
            if {![llength $pin]} continue
            set slack [get_property $pin slack_min]
            if {$slack eq "INF" || $slack >= $margin} continue
            lassign [$inst getLocation] x y
            incr ::scan_fence_count
            insert_buffer -buffer_cell $cell -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name scan_hold_fence_$::scan_fence_count \
                -net_name scan_hold_fence_net_$::scan_fence_count
            incr moved
        }
    }
    return $moved
}

rename repair_timing repair_timing_unfenced
proc repair_timing {args} {
    if {[lsearch -exact $args -hold] < 0} {
        return [repair_timing_unfenced {*}$args]
    }
    set index [lsearch -exact $args -hold_margin]
    set margin [expr {$index >= 0 ? [lindex $args [expr {$index + 1}]] : 0}]
    set block [ord::get_db_block]
    set moved [scan_pins_apart $block $margin]
    set fenced [shared_nets $block]
    foreach net $fenced {
        $net setDoNotTouch 1
    }
    puts "shift hold fence: margin $margin ps, $moved scan pins given a net of their own, [llength $fenced] nets held"
    set failed [catch {repair_timing_unfenced {*}$args} message options]
    foreach net $fenced {
        $net setDoNotTouch 0
    }
    return -options $options $message
}

source $::env(FLOW)/common/shift_hold.tcl
