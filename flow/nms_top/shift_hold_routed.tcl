# The top's shift-mode hold session on global-route parasitics:
# flow/common/shift_hold.tcl, with delay cells only in front of scan pins
#
# The tree stage's session (flow/nms_top/shift_hold.tcl) holds every net
# that feeds more than scan pins while the resizer repairs, so that no
# delay cell slows a functional path (review item L10). With parasitics from
# the global routes the resizer then inserted no delay cell at all (a trial
# on run top-19's global route: none for 24 scan pins under the margin), and
# insert_buffer stopped the session (SIGFPE in dpl::Opendp::pointOffMacro:
# with these parasitics it legalises each new cell at once, with a
# legaliser that only the resizer's own repairs set up). Here, where few
# scan pins are short (27 cells in run top-19's first global route), each
# hold repair of the session is replaced: every scan pin (SI, or a block's
# scan_in) under the repair's margin gets the smallest delay cell that
# covers its deficit at the repair's corner, put in front of that pin
# alone, in rounds until every such pin clears the margin. The cells are
# made with parasitics from placement, the routes' parasitics come back
# after each round, and the session legalises every cell before it ends.
# A separate file, so that the tree stage, which hashes
# flow/nms_top/shift_hold.tcl, is not made again.

set ::scan_delay_count 0
# delay cells and the deficit (ps) each is taken for
set ::scan_delay_cells {HB1xp67_ASAP7_75t_R 8 HB2xp67_ASAP7_75t_R 16 HB3xp67_ASAP7_75t_R 26 HB4xp67_ASAP7_75t_R 1e9}

proc scan_data_load {iterm} {
    set name [[$iterm getMTerm] getName]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return [string match scan_in* $name]
    }
    return [expr {$name eq "SI"}]
}

proc scan_pins_delayed {block margin} {
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    set left 0
    for {set round 0} {$round < 6} {incr round} {
        set short {}
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || ![scan_data_load $iterm] || [$iterm getNet] eq "NULL"} continue
                set pin [get_pins -quiet [$iterm getName]]
                if {![llength $pin]} continue
                set slack [get_property $pin slack_min]
                if {$slack eq "INF" || $slack >= $margin} continue
                lappend short [list $pin $inst [expr {$margin - $slack}]]
            }
        }
        set left [llength $short]
        if {!$left || $round == 5} break
        est::set_parasitics_src placement
        foreach item $short {
            lassign $item pin inst deficit
            foreach {name covers} $::scan_delay_cells {
                if {$deficit <= $covers} break
            }
            set cell [lindex [get_lib_cells */$name] 0]
            if {$cell eq ""} {
                error "shift hold: no library cell $name"
            }
            lassign [$inst getLocation] x y
            incr ::scan_delay_count
            insert_buffer -buffer_cell $cell -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name scan_hold_delay_$::scan_delay_count \
                -net_name scan_hold_delay_net_$::scan_delay_count
            incr added
        }
        est::set_parasitics_src global_routing
        estimate_parasitics -global_routing
    }
    puts "shift hold in front of scan pins: margin $margin ps, $added delay cells, $left scan pins left under the margin"
}

rename repair_timing repair_timing_unfenced
proc repair_timing {args} {
    if {[lsearch -exact $args -hold] < 0} {
        return [repair_timing_unfenced {*}$args]
    }
    set index [lsearch -exact $args -hold_margin]
    set margin [expr {$index >= 0 ? [lindex $args [expr {$index + 1}]] : 0}]
    scan_pins_delayed [ord::get_db_block] $margin
}

source $::env(FLOW)/common/shift_hold.tcl
