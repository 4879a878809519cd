# Clock skew ECO on the routed top: threshold-voltage swaps of the west
# branch's clock buffers, so that the west region's late clock arrivals at SS
# spread within the plan's budget (doc/plan.rst "Top clock tree", 50 ps).
#
# The trunk script (flow/nms_top/clock_trunk.tcl) balances each clock gate's
# subtree on its median arrival and keeps the tree builder's buffers below
# it, so a large subtree keeps its own spread (run top-22: the box decoder
# lane gate's 59.7 ps). The three flavours of a cell share its footprint and
# pins, so a swap moves no wire: on run top-22's global-route estimate an RVT
# leaf BUFx12 arrived 9.9 ps later than the LVT one, an SLVT one 5.9 ps
# earlier.
#
# The script picks the window of the budget (less SKEW_ECO_MARGIN) that holds
# the most registers, then swaps buffers above the registers outside it, the
# largest subtree first: slower flavours above early registers, faster ones
# above late registers. Where late registers stay above the window, it tries
# again with the window that ends at the latest register, and then with the
# one that starts at the earliest. A swap stands only where, on the cells
# below it,
#   - registers inside the window stay there, and those outside come no
#     further out,
#   - setup and hold slack stay above their floors or do not fall,
#   - clock-pin slew stays under SKEW_ECO_SLEW_LIMIT or does not rise,
#   - registers on the stream ports' paths stay within SKEW_ECO_PORT_WINDOW
#     of the port registers' mean (sign-off's port skew), and that mean
#     moves no more than SKEW_ECO_PORT_MEAN_SHIFT from where it was, since
#     sign-off counts every port budget from the register nearest it, and
#   - registers facing a tile stay inside the spread that the tile's facing
#     registers had before (the plan's facing budget).
# No buffer above the register that the SDC's port budgets count from is
# swapped (see below).
#
# A second phase then takes the top registers that face a tile (the plan's
# facing budget, 44.45 ps), on any branch: their arrivals are kept within
# the budget less the margin of every tile port register they face. This
# level sees the tiles only through their models, so the port registers'
# arrivals are the tile's clock pin arrival plus the clock insertion that
# the tile's views give (SKEW_ECO_TILE_PORT_CLOCK, written by
# flow/common/views.tcl). Its swaps start at the buffer nearest the
# register and keep every guard of the first phase; in place of the west
# window, no register leaves the spread that its branch (the west region or
# a spine stage) had when the phase began, so that no branch and no pair of
# neighbouring stages spreads further.
# Arrivals here carry the SDC's late derate, so the window is the budget
# times SKEW_ECO_DERATE. The figures without derates, as
# flow/nms_top/check_skew.tcl judges them, are printed before and after.
#
#   SKEW_ECO_SOURCE    stage read (6_4_eco); SKEW_ECO_TARGET stage written
#   SKEW_ECO_SPEF_<corner>  parasitics of each corner (default: the ECO's
#                      extraction, 6_4_eco_before.spef, since swaps move no wire)
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set source [setting SKEW_ECO_SOURCE 6_4_eco]
set target [setting SKEW_ECO_TARGET 6_4_skew]
set budget [setting SKEW_ECO_BUDGET 50.0]
set margin [setting SKEW_ECO_MARGIN 4.0]
set derate [setting SKEW_ECO_DERATE 1.05]
set setup_floor [setting SKEW_ECO_SETUP_FLOOR 5.0]
set hold_floor [setting SKEW_ECO_HOLD_FLOOR 5.0]
set slew_limit [setting SKEW_ECO_SLEW_LIMIT 60.0]
set port_window [setting SKEW_ECO_PORT_WINDOW 40.0]
set port_mean_shift [setting SKEW_ECO_PORT_MEAN_SHIFT 0.5]
set max_swaps [setting SKEW_ECO_MAX_SWAPS 400]
set facing_budget [setting SKEW_ECO_FACING_BUDGET 44.45]
set tile_port_clock [setting SKEW_ECO_TILE_PORT_CLOCK ""]

# clock insertion of the tiles' port registers, from the tile's views
set insertion_min ""
set insertion_max ""
if {$tile_port_clock ne ""} {
    if {![file readable $tile_port_clock]} {
        error "skew eco: cannot read $tile_port_clock"
    }
    set in [open $tile_port_clock]
    while {[gets $in line] >= 0} {
        regexp {^min ([-0-9.]+)$} $line -> insertion_min
        regexp {^max ([-0-9.]+)$} $line -> insertion_max
    }
    close $in
    if {$insertion_min eq "" || $insertion_max eq ""} {
        error "skew eco: no min and max insertion in $tile_port_clock"
    }
}

set ::clock_tree_built 1
load_stage $source
set block [ord::get_db_block]
foreach corner $corners {
    read_spef -corner $corner [setting SKEW_ECO_SPEF_$corner $build/6_4_eco_before.spef]
}
# Scan paths are timed too, as in the swap ECO (flow/common/eco.tcl).
set held [get_ports -quiet [setting HELD_TEST_PORTS ""]]
if {[llength $held]} {
    unset_case_analysis $held
}
set log [open $build/reports/$target.txt w]
proc say {line} {
    puts $line
    puts $::log $line
}

# clock tree above the registers, from check_skew.tcl's walk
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
    set input [expr {[string match ICG* [get_property $cell ref_name]] ? "CLK" : "A"}]
    return [get_pins -quiet [get_full_name $cell]/$input]
}
# Cells from the register's clock pin up to the west root, or {} for a
# register on another branch.
proc west_path {pin} {
    set cells {}
    for {set depth 0} {$depth < 100} {incr depth} {
        set driver [driver_of $pin]
        if {$driver eq ""} {
            return {}
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        lappend cells $name
        if {[regexp {^clock_west_root(_split\d+)?$} $name]} {
            return $cells
        }
        if {[regexp {^clock_(root|trunk_\d+|tap_\d+|tile_\d+|spine_root_\d+.*)$} $name]} {
            return {}
        }
        set pin [clock_input $cell]
        if {![llength $pin]} {
            return {}
        }
    }
    return {}
}

# registers: west ones in the window, all below a node for the guards
set clock_pin [dict create]
set west {}
set below [dict create]
set paths [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set path [west_path $pin]
    if {![llength $path]} continue
    dict set clock_pin $name [get_full_name $pin]
    if {![string match fakeram* [get_property $cell ref_name]]} {
        lappend west $name
    }
    dict set paths $name $path
    foreach node $path {
        dict lappend below $node $name
    }
}
if {![llength $west]} {
    error "skew eco: no register below clock_west_root"
}
# clock gates below each node, for their enable checks
set gates_below [dict create]
dict for {name path} $paths {
    # the path runs from the register up, so a gate lies below every later node
    set gates {}
    foreach node $path {
        foreach gate $gates {
            dict set gates_below $node $gate 1
        }
        if {[string match ICG* [get_property [get_cells $node] ref_name]]} {
            lappend gates $node
        }
    }
}

proc arrival {name} {
    set value [get_property [get_pins [dict get $::clock_pin $name]] arrival_max_rise]
    if {![string is double -strict $value]} {
        error "skew eco: no clock arrival at $name"
    }
    return $value
}
proc spread {names} {
    set values [lmap name $names {arrival $name}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# registers on the stream ports' paths (sign-off's port skew), and the top
# registers facing each tile
set all_clock_pins [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    dict set all_clock_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}
proc register_names {pins} {
    set names {}
    foreach pin $pins {
        if {[catch {get_cells -quiet -of_objects $pin} cell] || ![llength $cell]} continue
        set name [get_full_name $cell]
        if {[dict exists $::all_clock_pins $name]} {
            dict set names $name 1
        }
    }
    return [dict keys $names]
}
proc any_arrival {name} {
    return [get_property [get_pins [dict get $::all_clock_pins $name]] arrival_max_rise]
}
set stream_inputs [get_ports -quiet {s_axis_* m_axis_*} -filter {direction == input}]
set stream_outputs [get_ports -quiet {s_axis_* m_axis_*} -filter {direction == output}]
set port_registers [register_names [concat \
    [get_fanout -flat -endpoints_only -from $stream_inputs] \
    [get_fanin -flat -startpoints_only -to $stream_outputs]]]
set port_registers_west [lmap name $port_registers {
    if {![dict exists $clock_pin $name]} continue
    set name
}]
set port_arrivals [lmap name $port_registers {any_arrival $name}]
if {![llength $port_arrivals]} {
    error "skew eco: no clock arrival at the stream port registers"
}
set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
set port_count [llength $port_arrivals]
set port_delta 0.0
set port_low [expr {$port_mean - $port_window * $derate}]
set port_high [expr {$port_mean + $port_window * $derate}]
say [format "port registers: %d, %d below the west root, mean arrival %.1f ps; kept within %.1f to %.1f" \
    [llength $port_registers] [llength $port_registers_west] $port_mean $port_low $port_high]

set facing_range [dict create]
set facing_of_tile [dict create]
set tiles [get_cells -quiet * -filter "ref_name == $::env(TRUNK_TILE)"]
if {![llength $tiles]} {
    error "skew eco: no $::env(TRUNK_TILE) in the design"
}
foreach tile $tiles {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $tile] {
        set port [get_property $pin lib_pin_name]
        if {$port in {clk VDD VSS} || [string match scan_* $port] || [string match tile_id* $port]} continue
        switch [get_property $pin direction] {
            input { lappend inputs $pin }
            output { lappend outputs $pin }
        }
    }
    set names [register_names [concat \
        [expr {[llength $inputs] ? [get_fanin -flat -startpoints_only -to $inputs] : {}}] \
        [expr {[llength $outputs] ? [get_fanout -flat -endpoints_only -from $outputs] : {}}]]]
    dict set facing_of_tile [get_full_name $tile] $names
    set values [lmap name $names {any_arrival $name}]
    if {![llength $values]} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    foreach name $names {
        if {![dict exists $clock_pin $name]} continue
        set range [list $low $high]
        if {[dict exists $facing_range $name]} {
            lassign [dict get $facing_range $name] old_low old_high
            set range [list [expr {max($low, $old_low)}] [expr {min($high, $old_high)}]]
        }
        dict set facing_range $name $range
    }
}
say "west registers facing one of the [llength $tiles] tiles: [dict size $facing_range]"

# guards on the cells below a node
proc guard_pins {node} {
    set pins {}
    foreach name [concat [dict get $::below $node] [expr {[dict exists $::gates_below $node] ? [dict keys [dict get $::gates_below $node]] : {}}]] {
        foreach pin [get_pins -of_objects [get_cells $name]] {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}
proc worst {pins property} {
    set worst 1e9
    foreach name $pins {
        set value [get_property [get_pins $name] $property]
        if {[string is double -strict $value] && $value < $worst} {
            set worst $value
        }
    }
    return $worst
}
proc worst_slew {node} {
    set worst 0.0
    foreach name [dict get $::below $node] {
        set value [get_property [get_pins [dict get $::clock_pin $name]] slew_max_rise]
        if {[string is double -strict $value] && $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

proc flavour_master {master steps} {
    foreach {from to} $steps {
        if {[string match *$from $master]} {
            return [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
        }
    }
    return NULL
}
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}

proc outside {value low high} {
    return [expr {max(0.0, $low - $value, $value - $high)}]
}

# Swap one node a flavour slower or faster; keep it where every guard holds.
# Returns the reason a swap was undone, or "" for a swap kept.
proc try_swap {node direction low high} {
    set inst [$::block findInst $node]
    if {$inst eq "NULL"} {
        set inst [sta::sta_to_db_inst [get_cells $node]]
    }
    set old [$inst getMaster]
    if {[regexp {^(ICG|DFF|SDF|DHL|DLL|fakeram)} [$old getName]]} {
        return "not a buffer"
    }
    set new [flavour_master [$old getName] [expr {$direction eq "slower" ? $::slower : $::faster}]]
    if {$new eq "NULL"} {
        return "no $direction flavour"
    }
    set registers [dict get $::below $node]
    set pins [guard_pins $node]
    set setup_before [worst $pins slack_max]
    set hold_before [worst $pins slack_min]
    set slew_before [worst_slew $node]
    $inst swapMaster $new
    set reason ""
    set port_shift 0.0
    foreach name $registers {
        if {![dict exists $::west_set $name]} continue
        set value [arrival $name]
        # registers inside the window stay there, and those outside come no
        # further out
        set before [dict get $::arrivals $name]
        if {[outside $value $low $high] > [outside $before $low $high] + 0.05} {
            set reason [format "%s at %.1f ps, outside %.1f to %.1f" $name $value $low $high]
            break
        }
        if {[dict exists $::facing_range $name]} {
            lassign [dict get $::facing_range $name] facing_low facing_high
            set before [dict get $::arrivals $name]
            if {($value < $facing_low - 0.05 && $value < $before) || ($value > $facing_high + 0.05 && $value > $before)} {
                set reason [format "%s facing a tile at %.1f ps, outside %.1f to %.1f" $name $value $facing_low $facing_high]
                break
            }
        }
        if {[dict exists $::port_set $name]} {
            set before [dict get $::arrivals $name]
            set port_shift [expr {$port_shift + $value - $before}]
            if {($value < $::port_low && $value < $before) || ($value > $::port_high && $value > $before)} {
                set reason [format "port register %s at %.1f ps" $name $value]
                break
            }
        }
    }
    set mean_before [expr {$::port_delta / $::port_count}]
    set mean_after [expr {($::port_delta + $port_shift) / $::port_count}]
    if {$reason eq "" && abs($mean_after) > $::port_mean_shift && abs($mean_after) > abs($mean_before)} {
        set reason [format "port registers' mean %+.2f ps from the start" $mean_after]
    }
    if {$reason eq ""} {
        set setup_after [worst $pins slack_max]
        set hold_after [worst $pins slack_min]
        set slew_after [worst_slew $node]
        if {$setup_after < $::setup_floor && $setup_after < $setup_before - 0.05} {
            set reason [format "setup %.1f ps (was %.1f)" $setup_after $setup_before]
        } elseif {$hold_after < $::hold_floor && $hold_after < $hold_before - 0.05} {
            set reason [format "hold %.1f ps (was %.1f)" $hold_after $hold_before]
        } elseif {$slew_after > $::slew_limit && $slew_after > $slew_before + 0.05} {
            set reason [format "clock slew %.1f ps (was %.1f)" $slew_after $slew_before]
        }
    }
    if {$reason ne ""} {
        $inst swapMaster $old
        return $reason
    }
    set ::port_delta [expr {$::port_delta + $port_shift}]
    foreach name $registers {
        if {[dict exists $::west_set $name]} {
            dict set ::arrivals $name [arrival $name]
        }
    }
    say [format "swap %s %s to %s (%d registers)" $node [$old getName] [$new getName] [llength $registers]]
    return ""
}

set west_set [dict create]
foreach name $west {
    dict set west_set $name 1
}
set port_set [dict create]
foreach name $port_registers_west {
    dict set port_set $name 1
}
proc all_arrivals {} {
    set ::arrivals [dict create]
    foreach name $::west {
        dict set ::arrivals $name [arrival $name]
    }
}
proc figure {label} {
    set values [lsort -real [dict values $::arrivals]]
    say [format "%s: %d registers, %.1f to %.1f ps, spread %.1f ps with derates" $label [llength $values] \
        [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
proc facing_skews {label scale} {
    # estimated facing skew of each tile, as check_skew.tcl counts it
    set worst 0.0
    set lines {}
    dict for {tile names} $::facing_of_tile {
        set clock [get_property [get_pins $tile/clk] arrival_max_rise]
        set port_low [expr {$clock + $::insertion_min * $scale}]
        set port_high [expr {$clock + $::insertion_max * $scale}]
        set values [lmap name $names {any_arrival $name}]
        if {![llength $values]} continue
        set skew [expr {max($port_high - [tcl::mathfunc::min {*}$values], [tcl::mathfunc::max {*}$values] - $port_low)}]
        set worst [expr {max($worst, $skew)}]
        lappend lines [format "%s %.1f" $tile $skew]
    }
    say [format "%s: facing skew estimate worst %.1f ps (%s)" $label $worst [join $lines ", "]]
}

# the figure that check_skew.tcl judges: late arrivals without derates
proc plain_figure {label} {
    unset_timing_derate
    set values [lsort -real [lmap name $::west {arrival $name}]]
    say [format "%s without derates: %d registers, %.1f to %.1f ps, spread %.1f ps (budget %.1f)" $label [llength $values] \
        [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] $::budget]
    if {$::insertion_min ne ""} {
        facing_skews "$label without derates" 1.0
    }
    read_sdc $::env(SDC_FUNC)
    if {[llength $::held]} {
        unset_case_analysis $::held
    }
}

plain_figure before
all_arrivals

# The SDC counts the port budgets from the clock pin of the register nearest
# the mean arrival (signoff's at_mean_arrival, which names it in
# ::clock_arrival::chosen). A swap above that register would move every port
# budget with it in this session, where sign-off picks the pin again on the
# finished layout, so no buffer above it is swapped.
if {![array exists ::clock_arrival::chosen]} {
    error "skew eco: the SDC named no reference pin for the port budgets"
}
set locked [dict create]
foreach key [array names ::clock_arrival::chosen clk,*] {
    set name [get_full_name [get_cells -of_objects $::clock_arrival::chosen($key)]]
    say "port budgets count from $name"
    if {[dict exists $paths $name]} {
        foreach node [dict get $paths $name] {
            dict set locked $node 1
        }
    }
}
figure before
stage_report ${target}_before

# the window of the budget that holds the most registers
set window [expr {($budget - $margin) * $derate}]
proc sorted_arrivals {} {
    return [lsort -real -index 1 [lmap name $::west {list $name [dict get $::arrivals $name]}]]
}
proc outside_names {low high} {
    return [lmap entry [sorted_arrivals] {
        lassign $entry name value
        if {$value >= $low - 0.05 && $value <= $high + 0.05} continue
        set name
    }]
}
set sorted [sorted_arrivals]
set count [llength $sorted]
set best_low [lindex $sorted 0 1]
set best_inside 0
set last 0
for {set first 0} {$first < $count} {incr first} {
    set start [lindex $sorted $first 1]
    while {$last < $count && [lindex $sorted $last 1] <= $start + $window} {
        incr last
    }
    if {$last - $first > $best_inside} {
        set best_inside [expr {$last - $first}]
        set best_low $start
    }
}

# Swaps, the node nearest the root first, for the registers outside the
# window. Returns the number kept.
proc balance {low high} {
    set swaps 0
    set refused [dict create]
    for {set pass 0} {$pass < 4 && $::swaps + $swaps < $::max_swaps} {incr pass} {
        set kept 0
        set outside [outside_names $low $high]
        if {![llength $outside]} break
        foreach name $outside {
            foreach node [lreverse [dict get $::paths $name]] {
                set value [dict get $::arrivals $name]
                if {$value >= $low - 0.05 && $value <= $high + 0.05} break
                set direction [expr {$value < $low ? "slower" : "faster"}]
                if {[dict exists $refused $node,$direction] || [dict exists $::locked $node]} continue
                # a node whose registers already reach the far edge moves none in
                lassign [spread [lmap other [dict get $::below $node] {
                    if {![dict exists $::west_set $other]} continue
                    set other
                }]] node_low node_high
                if {($direction eq "slower" && $node_high >= $high) || ($direction eq "faster" && $node_low <= $low)} {
                    dict set refused $node,$direction 1
                    continue
                }
                set reason [try_swap $node $direction $low $high]
                if {$reason ne ""} {
                    dict set refused $node,$direction 1
                    puts "skew eco: $node $direction refused: $reason"
                    continue
                }
                incr swaps
                incr kept
                # another step of the same node may follow
                dict unset refused $node,slower
                dict unset refused $node,faster
            }
        }
        if {!$kept} break
    }
    return $swaps
}

# First the fullest window; where late registers stay above it, the window
# ending at the latest; where early ones stay below, the one starting at the
# earliest.
set swaps 0
set low $best_low
set high [expr {$low + $window}]
foreach round {fullest latest earliest} {
    if {$round eq "latest"} {
        set high [lindex [sorted_arrivals] end 1]
        set low [expr {$high - $window}]
    } elseif {$round eq "earliest"} {
        set low [lindex [sorted_arrivals] 0 1]
        set high [expr {$low + $window}]
    }
    set before [llength [outside_names $low $high]]
    if {!$before} break
    say [format "window %.1f to %.1f ps with derates (%s): %d of %d registers outside" $low $high $round $before $count]
    incr swaps [balance $low $high]
    lassign [lindex [sorted_arrivals] 0] - first
    lassign [lindex [sorted_arrivals] end] - last
    if {$last - $first <= $window + 0.05} break
}
lassign [lindex [sorted_arrivals] 0] - first
lassign [lindex [sorted_arrivals] end] - last
say [format "skew eco: %d swaps, spread %.1f ps with derates against a window of %.1f" $swaps [expr {$last - $first}] $window]
say [format "skew eco: the port registers' mean moved %+.2f ps with derates" [expr {$port_delta / $port_count}]]

# Second phase: top registers facing a tile, on every branch
proc branch_path {pin} {
    set cells {}
    for {set depth 0} {$depth < 100} {incr depth} {
        set driver [driver_of $pin]
        if {$driver eq ""} {
            return {}
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        lappend cells $name
        if {[regexp {^clock_west_root(_split\d+)?$} $name]} {
            return [list west $cells]
        }
        if {[regexp {^clock_spine_root_(\d+)(_split\d+)?$} $name -> tap]} {
            return [list stage$tap $cells]
        }
        if {[regexp {^clock_(root|trunk_\d+|tap_\d+|tile_\d+)$} $name]} {
            return {}
        }
        set pin [clock_input $cell]
        if {![llength $pin]} {
            return {}
        }
    }
    return {}
}
proc facing_windows {} {
    # tile port registers: the tile's clock pin plus the views' insertion,
    # both with the session's derate
    set windows [dict create]
    set width [expr {($::facing_budget - $::margin) * $::derate}]
    dict for {tile names} $::facing_of_tile {
        set clock [get_property [get_pins $tile/clk] arrival_max_rise]
        if {![string is double -strict $clock]} {
            error "skew eco: no clock arrival at $tile/clk"
        }
        set port_low [expr {$clock + $::insertion_min * $::derate}]
        set port_high [expr {$clock + $::insertion_max * $::derate}]
        dict set windows $tile [list [expr {$port_high - $width}] [expr {$port_low + $width}] $port_low $port_high]
    }
    return $windows
}
proc try_facing_swap {node direction} {
    set inst [$::block findInst $node]
    if {$inst eq "NULL"} {
        set inst [sta::sta_to_db_inst [get_cells $node]]
    }
    set old [$inst getMaster]
    if {[regexp {^(ICG|DFF|SDF|DHL|DLL|fakeram)} [$old getName]]} {
        return "not a buffer"
    }
    set new [flavour_master [$old getName] [expr {$direction eq "slower" ? $::slower : $::faster}]]
    if {$new eq "NULL"} {
        return "no $direction flavour"
    }
    set registers [dict get $::all_below $node]
    set pins {}
    foreach name [concat $registers [expr {[dict exists $::all_gates_below $node] ? [dict keys [dict get $::all_gates_below $node]] : {}}]] {
        foreach pin [get_pins -of_objects [get_cells $name]] {
            lappend pins [get_full_name $pin]
        }
    }
    set setup_before [worst $pins slack_max]
    set hold_before [worst $pins slack_min]
    set slew_before 0.0
    foreach name $registers {
        set value [get_property [get_pins [dict get $::all_clock_pins $name]] slew_max_rise]
        if {[string is double -strict $value]} {
            set slew_before [expr {max($slew_before, $value)}]
        }
    }
    $inst swapMaster $new
    set reason ""
    set port_shift 0.0
    foreach name $registers {
        set value [any_arrival $name]
        set before [dict get $::current $name]
        if {[dict exists $::allowed $name]} {
            lassign [dict get $::allowed $name] low high
            if {[outside $value $low $high] > [outside $before $low $high] + 0.05} {
                set reason [format "%s facing a tile at %.1f ps, outside %.1f to %.1f" $name $value $low $high]
                break
            }
        }
        lassign [dict get $::group_span [dict get $::group_of $name]] low high
        if {[outside $value $low $high] > [outside $before $low $high] + 0.05} {
            set reason [format "%s at %.1f ps, outside its branch's %.1f to %.1f" $name $value $low $high]
            break
        }
        if {[dict exists $::all_port_set $name]} {
            set port_shift [expr {$port_shift + $value - $before}]
            if {($value < $::port_low && $value < $before) || ($value > $::port_high && $value > $before)} {
                set reason [format "port register %s at %.1f ps" $name $value]
                break
            }
        }
    }
    set mean_before [expr {$::port_delta / $::port_count}]
    set mean_after [expr {($::port_delta + $port_shift) / $::port_count}]
    if {$reason eq "" && abs($mean_after) > $::port_mean_shift && abs($mean_after) > abs($mean_before)} {
        set reason [format "port registers' mean %+.2f ps from the start" $mean_after]
    }
    if {$reason eq ""} {
        set setup_after [worst $pins slack_max]
        set hold_after [worst $pins slack_min]
        set slew_after 0.0
        foreach name $registers {
            set value [get_property [get_pins [dict get $::all_clock_pins $name]] slew_max_rise]
            if {[string is double -strict $value]} {
                set slew_after [expr {max($slew_after, $value)}]
            }
        }
        if {$setup_after < $::setup_floor && $setup_after < $setup_before - 0.05} {
            set reason [format "setup %.1f ps (was %.1f)" $setup_after $setup_before]
        } elseif {$hold_after < $::hold_floor && $hold_after < $hold_before - 0.05} {
            set reason [format "hold %.1f ps (was %.1f)" $hold_after $hold_before]
        } elseif {$slew_after > $::slew_limit && $slew_after > $slew_before + 0.05} {
            set reason [format "clock slew %.1f ps (was %.1f)" $slew_after $slew_before]
        }
    }
    if {$reason ne ""} {
        $inst swapMaster $old
        return $reason
    }
    set ::port_delta [expr {$::port_delta + $port_shift}]
    foreach name $registers {
        dict set ::current $name [any_arrival $name]
    }
    say [format "swap %s %s to %s (%d registers)" $node [$old getName] [$new getName] [llength $registers]]
    return ""
}

set facing_swaps 0
if {$tile_port_clock eq ""} {
    say "skew eco: no tile port clock insertion given, facing phase not run"
} else {
    say [format "tile port registers: clock insertion %.2f to %.2f ps from the tile's clock pin (%s)" $insertion_min $insertion_max $tile_port_clock]

    # the tree above every top register, by branch
    set all_below [dict create]
    set all_gates_below [dict create]
    set all_paths [dict create]
    set group_of [dict create]
    foreach name [dict keys $all_clock_pins] {
        set found [branch_path [get_pins [dict get $all_clock_pins $name]]]
        if {![llength $found]} continue
        lassign $found group path
        dict set group_of $name $group
        dict set all_paths $name $path
        set gates {}
        foreach node $path {
            dict lappend all_below $node $name
            foreach gate $gates {
                dict set all_gates_below $node $gate 1
            }
            if {[string match ICG* [get_property [get_cells $node] ref_name]]} {
                lappend gates $node
            }
        }
    }
    set all_port_set [dict create]
    foreach name $port_registers {
        dict set all_port_set $name 1
    }
    set facing_locked [dict create]
    foreach key [array names ::clock_arrival::chosen clk,*] {
        set name [get_full_name [get_cells -of_objects $::clock_arrival::chosen($key)]]
        if {[dict exists $all_paths $name]} {
            foreach node [dict get $all_paths $name] {
                dict set facing_locked $node 1
            }
        }
    }
    set current [dict create]
    set group_span [dict create]
    dict for {name group} $group_of {
        set value [any_arrival $name]
        dict set current $name $value
        if {[dict exists $group_span $group]} {
            lassign [dict get $group_span $group] low high
            dict set group_span $group [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
        } else {
            dict set group_span $group [list $value $value]
        }
    }
    set windows [facing_windows]
    set allowed [dict create]
    dict for {tile names} $facing_of_tile {
        lassign [dict get $windows $tile] low high port_low port_high
        say [format "%s: port registers %.1f to %.1f ps, facing registers kept within %.1f to %.1f (with derates)" $tile $port_low $port_high $low $high]
        foreach name $names {
            if {![dict exists $group_of $name]} continue
            set window [list $low $high]
            if {[dict exists $allowed $name]} {
                lassign [dict get $allowed $name] old_low old_high
                set window [list [expr {max($low, $old_low)}] [expr {min($high, $old_high)}]]
            }
            dict set allowed $name $window
        }
    }
    facing_skews "facing before, with derates" $derate
    set refused [dict create]
    for {set pass 0} {$pass < 4 && $swaps + $facing_swaps < $max_swaps} {incr pass} {
        set kept 0
        set outside_names [lmap name [dict keys $allowed] {
            lassign [dict get $allowed $name] low high
            if {[outside [dict get $current $name] $low $high] <= 0.05} continue
            set name
        }]
        if {![llength $outside_names]} break
        say "facing pass $pass: [llength $outside_names] registers outside their windows"
        foreach name $outside_names {
            foreach node [dict get $all_paths $name] {
                lassign [dict get $allowed $name] low high
                set value [dict get $current $name]
                if {[outside $value $low $high] <= 0.05} break
                set direction [expr {$value < $low ? "slower" : "faster"}]
                if {[dict exists $refused $node,$direction] || [dict exists $facing_locked $node]} continue
                set reason [try_facing_swap $node $direction]
                if {$reason ne ""} {
                    dict set refused $node,$direction 1
                    puts "skew eco: $node $direction refused: $reason"
                    continue
                }
                incr facing_swaps
                incr kept
                dict unset refused $node,slower
                dict unset refused $node,faster
            }
        }
        if {!$kept} break
    }
    set left [lmap name [dict keys $allowed] {
        lassign [dict get $allowed $name] low high
        if {[outside [dict get $current $name] $low $high] <= 0.05} continue
        format "%s %.1f (%.1f to %.1f)" $name [dict get $current $name] $low $high
    }]
    say "skew eco: $facing_swaps facing swaps, [llength $left] facing registers left outside their windows[expr {[llength $left] ? ": [lrange $left 0 4]" : ""}]"
    facing_skews "facing after, with derates" $derate
    set swaps [expr {$swaps + $facing_swaps}]
}

say [format "skew eco: the port registers' mean moved %+.2f ps with derates, both phases" [expr {$port_delta / $port_count}]]
all_arrivals
figure after
plain_figure after
if {[llength $held]} {
    set_case_analysis 0 $held
}
close $log

check_placement -verbose
stage_report $target
checkpoint $target
