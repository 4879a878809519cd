# Short stage reports: slack, area, cell count and SLVT share

proc stage_report {stage} {
    set file [open $::env(BUILD_DIR)/reports/$stage.txt w]
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set flops 0
    set scan 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        if {[string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
        if {[string match DFF* [$master getName]]} {
            incr flops
        }
        if {[string match SDF* [$master getName]]} {
            incr scan
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set lines {}
    if {[sta::network_is_linked] && [llength [all_clocks]]} {
        lappend lines [format "wns %.1f ps" [expr {min(0, [sta::worst_slack_cmd max]) * 1e12}]]
        lappend lines [format "tns %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
        lappend lines [format "hold %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
    }
    lappend lines [format "util %.1f %% (%.0f um2 of cells and taps in %.0f um2 of core)" \
        [expr {100.0 * $area / $core_area}] $area $core_area]
    lappend lines [format "cells %d (%d scan flops, %d plain flops)" $cells $scan $flops]
    lappend lines [format "slvt %.1f %% (%d cells)" [expr {$cells ? 100.0 * $slvt / $cells : 0}] $slvt]
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file
}

proc checkpoint {stage} {
    global_connect
    set odb $::env(BUILD_DIR)/$stage.odb
    write_db $odb.tmp
    file rename -force $odb.tmp $odb
}

# Failing paths grouped by start and end register, worst first, for the RTL
proc path_groups_report {stage} {
    set groups {}
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
        set ends {}
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            set name [get_full_name $pin]
            regsub -all {\[[0-9]+\]} $name {[*]} name
            regsub {\$_[A-Z0-9_]+_} $name {} name
            lappend ends $name
        }
        set key [join $ends " -> "]
        if {![dict exists $groups $key]} {
            set cells [expr {[llength [get_property $path points]] / 2}]
            dict set groups $key [list [get_property $path slack] 0 $cells]
        }
        dict set groups $key [lreplace [dict get $groups $key] 1 1 [expr {[lindex [dict get $groups $key] 1] + 1}]]
    }
    set file [open $::env(BUILD_DIR)/reports/${stage}_path_groups.txt w]
    puts $file [format "%9s %6s %6s  %s" slack_ps ends cells "start -> end"]
    foreach {key value} [lsort -real -index {1 0} -stride 2 $groups] {
        lassign $value slack count cells
        puts $file [format "%9.1f %6d %6d  %s" $slack $count $cells $key]
    }
    close $file
}
