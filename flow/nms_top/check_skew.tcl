# Clock skew budgets of the top, flat at SS: each tile's port registers against the
# spine registers facing them, the west region, and neighbouring spine stages
#
#   TOP=nms_top CORNER=SS MODE=func REPORT_DIR=... sta -no_init -exit flow/nms_top/check_skew.tcl
#
# CHECK_BAD=skew slows the clock driver of the latest register in every group
# to an assigned 150 ps, which must fail every budget.

set ::report_name "clock skew"
source [file join [file dirname [file normalize [info script]]] .. common flat_design.tcl]
set session "$top $corner"

set facing_budget 44.45
set region_budget 50.0

# Arrivals are late ones without derates, as the plan's figures are.
unset_timing_derate
set tile_names [lmap tile $tiles {get_full_name $tile}]

proc tile_of {name} {
    foreach tile $::tile_names {
        if {[string first $tile/ $name] == 0} {
            return $tile
        }
    }
    return ""
}

# register clock pins by instance
set clock_pins [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    dict set clock_pins [get_full_name $cell] $pin
}

# branch of the top's tree above a register
# The trunk script names the west branch's root clock_west_root and each
# spine branch's root clock_spine_root_N, N counting the taps from the west.
# A root whose registers spread too wide is split into siblings named
# ROOT_splitM, which stand at the same depth.
set branch_of_net [dict create]
proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return ""
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "output"} {
            return $other
        }
    }
    return ""
}
proc clock_input {cell} {
    set master [get_property $cell ref_name]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    return [get_pins -quiet [get_full_name $cell]/$input]
}
proc branch {pin} {
    set nets {}
    set found unknown
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [get_full_name [get_nets -quiet -of_objects $pin]]
        if {[dict exists $::branch_of_net $net]} {
            set found [dict get $::branch_of_net $net]
            break
        }
        lappend nets $net
        set driver [driver_of $pin]
        if {$driver eq ""} {
            set found root
            break
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[regexp {^clock_west_root(_split\d+)?$} $name]} {
            set found west
            break
        }
        if {[regexp {^clock_spine_root_(\d+)(_split\d+)?$} $name -> tap]} {
            set found stage$tap
            break
        }
        if {[regexp {^clock_(root|trunk_\d+|tap_\d+|tile_\d+)$} $name]} {
            set found trunk
            break
        }
        set pin [clock_input $cell]
        if {![llength $pin]} {
            break
        }
    }
    foreach net $nets {
        dict set ::branch_of_net $net $found
    }
    return $found
}

set groups [dict create]
set strays {}
dict for {name pin} $clock_pins {
    if {[tile_of $name] ne ""} continue
    set where [branch $pin]
    if {$where in {unknown root trunk}} {
        lappend strays "$name ($where)"
        continue
    }
    dict lappend groups $where $pin
}
if {[llength $strays]} {
    fail "[llength $strays] registers on no branch of the trunk: [lrange $strays 0 4]"
}
set stages [lsort -integer [lmap key [dict keys $groups] {
    if {![regexp {^stage(\d+)$} $key -> tap]} continue
    set tap
}]]
# A tap whose facing registers all join other taps has no spine branch.
if {[llength $stages] < 2 || ![dict exists $groups west]} {
    fail "[llength $stages] spine stages and [expr {[dict exists $groups west] ? {a} : {no}}] west region found"
    finish
}

# tile port registers and the top registers facing them
# The registers come from each pin's fanin and fanout cones, since a timing
# path search through every pin takes about half a second on the flat top.
# The scan, clock and tile number pins carry no functional path.
proc cone_registers {pins direction} {
    set found {}
    if {$direction eq "in"} {
        set ends [get_fanin -flat -startpoints_only -to $pins]
    } else {
        set ends [get_fanout -flat -endpoints_only -from $pins]
    }
    foreach end $ends {
        if {[catch {get_cells -quiet -of_objects $end} cell] || ![llength $cell]} continue
        set name [get_full_name $cell]
        if {[dict exists $::clock_pins $name]} {
            dict set found $name 1
        }
    }
    return [dict keys $found]
}
set facing [dict create]
set tile_to_tile 0
foreach tile $tile_names {
    foreach pin [get_pins $tile/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {$port in {clk VDD VSS} || [string match scan_* $port] || [string match tile_id* $port]} continue
        if {[get_property $pin direction] ni {input output}} continue
        set registers [concat [cone_registers $pin in] [cone_registers $pin out]]
        set port_side {}
        set top_side {}
        foreach name $registers {
            set owner [tile_of $name]
            if {$owner eq $tile} {
                lappend port_side $name
            } elseif {$owner eq ""} {
                lappend top_side $name
            } else {
                incr tile_to_tile
            }
        }
        if {![llength $port_side] || ![llength $top_side]} continue
        foreach name $port_side {
            dict set facing $tile port $name 1
        }
        foreach name $top_side {
            dict set facing $tile spine $name 1
        }
    }
}

# bad input
proc latest {pins} {
    set best ""
    set best_arrival -1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > $best_arrival} {
            set best $pin
            set best_arrival $arrival
        }
    }
    return $best
}
if {[setting CHECK_BAD ""] eq "skew"} {
    set slowed 0
    set samples [dict values $groups]
    dict for {tile sides} $facing {
        lappend samples [lmap name [dict keys [dict get $sides port]] {dict get $clock_pins $name}]
    }
    foreach pins $samples {
        set driver [driver_of [latest $pins]]
        set cell [get_cells -of_objects $driver]
        set_assigned_delay -cell -from [clock_input $cell] -to $driver 150
        incr slowed
    }
    puts "bad input: the clock drivers of $slowed registers assigned 150 ps"
}

# figures
# Each group is a list of {arrival register} pairs, earliest first.
proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            fail "no clock arrival at [get_full_name $pin]"
            continue
        }
        lappend values [list $arrival [get_full_name [get_cells -of_objects $pin]]]
    }
    return [lsort -real -index 0 $values]
}
proc earliest {group} {
    return [lindex $group 0 0]
}
proc latest_arrival {group} {
    return [lindex $group end 0]
}
proc cross_skew {first second} {
    return [expr {max([latest_arrival $first] - [earliest $second], [latest_arrival $second] - [earliest $first])}]
}
proc span {count group} {
    return [format "%d %s %.1f to %.1f ps" [llength $group] $count [earliest $group] [latest_arrival $group]]
}
proc write_group {file group} {
    set out [open $file w]
    foreach entry $group {
        puts $out [format "%.1f %s" {*}$entry]
    }
    close $out
}
set report [open $prefix.skew.txt w]
puts $report "Late clock arrivals at SS without derates. Skew inside a group is its latest arrival less its earliest,"
puts $report "and between two groups the larger of either group's latest arrival less the other's earliest."
proc judge {figure value budget detail} {
    set verdict [expr {$value <= $budget ? "pass" : "FAIL"}]
    set line [format "%-4s %s: %.1f ps, budget %.2f ps (%s)" $verdict $figure $value $budget $detail]
    puts $line
    puts $::report $line
    if {$verdict eq "FAIL"} {
        lappend ::failures $figure
    }
}

set worst_facing 0.0
foreach tile $tile_names {
    if {![dict exists $facing $tile]} {
        fail "no register paths through the pins of $tile"
        continue
    }
    set ports [arrivals [lmap name [dict keys [dict get $facing $tile port]] {dict get $clock_pins $name}]]
    set spine [arrivals [lmap name [dict keys [dict get $facing $tile spine]] {dict get $clock_pins $name}]]
    write_group $prefix.$tile.port.txt $ports
    write_group $prefix.$tile.facing.txt $spine
    set skew [cross_skew $ports $spine]
    set worst_facing [expr {max($worst_facing, $skew)}]
    judge "$tile port registers against facing registers" $skew $facing_budget "[span {port registers} $ports], [span facing $spine]"
}

set west [arrivals [dict get $groups west]]
write_group $prefix.west.txt $west
set west_skew [expr {[latest_arrival $west] - [earliest $west]}]
judge "west region" $west_skew $region_budget "[span registers $west], earliest [lindex $west 0 1], latest [lindex $west end 1]"

foreach tap $stages {
    write_group $prefix.stage$tap.txt [arrivals [dict get $groups stage$tap]]
}
set worst_stage 0.0
foreach tap [lrange $stages 0 end-1] next [lrange $stages 1 end] {
    set first [arrivals [dict get $groups stage$tap]]
    set second [arrivals [dict get $groups stage$next]]
    set skew [cross_skew $first $second]
    set worst_stage [expr {max($worst_stage, $skew)}]
    judge "spine stages $tap and $next" $skew $region_budget "[span registers $first], [span {at} $second]"
}
close $report

set summary [format "facing skew worst %.1f ps (budget %.2f), west region %.1f ps (budget %.1f), neighbouring spine stages worst %.1f ps (budget %.1f); %d top registers on the west branch and %d spine stages, %d registers in other tiles left out (%s)" \
    $worst_facing $facing_budget $west_skew $region_budget $worst_stage $region_budget \
    [llength [concat {*}[dict values $groups]]] [llength $stages] $tile_to_tile $prefix.skew.txt]
finish
