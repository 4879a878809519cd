# Timing ECO on the routed database
#
# Repair with parasitics extracted from the routes, by threshold-voltage swaps
# only, so that every wire stays. Without misses the database passes through
# unchanged.
#
# Settings, all in ps as OpenROAD reads ASAP7's times:
#   ECO_SETUP_TARGET  setup slack that the setup swaps aim at (default 0)
#   ECO_SETUP_FLOOR   setup slack that a hold swap keeps, or does not lower
#                     (default 5)
#   ECO_HOLD_FLOOR    hold slack that a setup or slew swap keeps, or does not
#                     lower (default HOLD_MARGIN)
#   ECO_SLEW_TARGET   signal slew that the slew swaps aim at; empty (the
#                     default) leaves slew alone
# Slacks read here are in the library's unit, ps; until run top-24 the
# floors were written in seconds and so stood at 0 ps in effect.
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set setup_target [setting ECO_SETUP_TARGET 0.0]
set setup_floor [setting ECO_SETUP_FLOOR 5.0]
set hold_floor [setting ECO_HOLD_FLOOR $::env(HOLD_MARGIN)]
set slew_target [setting ECO_SLEW_TARGET ""]
puts "eco settings: setup target $setup_target ps, setup floor $setup_floor ps, hold floor $hold_floor ps, slew target [expr {$slew_target eq {} ? {none} : "$slew_target ps"}]"

set ::clock_tree_built 1
load_stage 6_3_route
set block [ord::get_db_block]

# parasitics from the routes, one set of rules for every ASAP7 corner
exec env EXTRACT_ODB=$build/6_3_route.odb EXTRACT_SPEF=$build/6_4_eco_before.spef \
    openroad -no_init -no_splash -exit $::env(FLOW)/common/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
    read_spef -corner $corner $build/6_4_eco_before.spef
}
# port budgets from the routed clock arrival, as sign-off reads them
read_sdc $::env(SDC_FUNC)
stage_report 6_4_eco_before

# Threshold-voltage swaps alone: the three flavours share every footprint and
# pin, so no wire moves and the routes stay as they are. The swaps are made
# on the database directly. The resizer's own swap move needs a global route
# in the session, and that route took the wires off every net it marked
# dirty (34 open nets in run tile-12).
set held [get_ports -quiet $::env(HELD_TEST_PORTS)]
if {[llength $held]} {
    unset_case_analysis $held
}

proc flavour_master {master steps} {
    foreach {from to} $steps {
        if {[string match *$from $master]} {
            set name [string range $master 0 end-[string length $from]]$to
            return [[ord::get_db] findMaster $name]
        }
    }
    return NULL
}

# Output pins of the cells on the worst paths, as names: path objects do
# not outlive a swap.
proc path_outputs {delay {target 0.0}} {
    set candidates {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 500 -slack_max $target] {
        if {[get_property $path slack] >= $target} continue
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            # Top-level ports are no cell outputs to swap (an output port
            # stopped run top-09's ECO: get_pins finds no such pin).
            if {[get_property $pin direction] eq "output"
                && [llength [get_pins -quiet [get_full_name $pin]]]} {
                lappend candidates [get_full_name $pin] [get_property $pin lib_pin_name]
            }
        }
    }
    return [lsort -unique -stride 2 $candidates]
}

proc swappable {block pin_name port} {
    # by the timing object: findInst misses escaped bus names such as
    # column_cmax\[272\]$_DFF_P_
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
    if {$inst eq "NULL" || [regexp {^(ICG|DHL|DLL|TAP|FILL)} [[$inst getMaster] getName]]} {
        return NULL
    }
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        return NULL
    }
    return $inst
}

# slew: faster flavours of the drivers of pins over the target, kept where
# the worst slew on the net falls and hold through the cell stays above the
# floor. The cells swapped here take no hold swap below.
proc pin_slew {pin} {
    set worst 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && $value > $worst} {
            set worst $value
        }
    }
    return $worst
}
proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set worst [expr {max($worst, [pin_slew $pin])}]
    }
    return $worst
}
set slew_swaps 0
set slew_cells [dict create]
if {$slew_target ne ""} {
    set drivers [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input" || [pin_slew $pin] <= $slew_target} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        foreach other [get_pins -quiet -of_objects $net] {
            if {[get_property $other direction] eq "output"} {
                dict set drivers [get_full_name $other] [list [get_full_name $net] [get_property $other lib_pin_name]]
            }
        }
    }
    puts "eco slew: [dict size $drivers] drivers of pins over $slew_target ps"
    dict for {pin_name entry} $drivers {
        lassign $entry net_name port
        set inst [swappable $block $pin_name $port]
        if {$inst eq "NULL"} {
            puts "eco slew: $pin_name not swappable"
            continue
        }
        while {[net_slew [get_nets $net_name]] > $slew_target} {
            set master [flavour_master [[$inst getMaster] getName] {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}]
            if {$master eq "NULL"} break
            set old [$inst getMaster]
            set slew_before [net_slew [get_nets $net_name]]
            set hold_before [get_property [get_pins $pin_name] slack_min]
            $inst swapMaster $master
            set slew_after [net_slew [get_nets $net_name]]
            set hold_after [get_property [get_pins $pin_name] slack_min]
            if {$slew_after >= $slew_before || ($hold_after < $hold_floor && $hold_after < $hold_before)} {
                $inst swapMaster $old
                puts [format "eco slew: %s kept %s (slew %.1f to %.1f ps, hold %.1f to %.1f ps)" \
                    $pin_name [$old getName] $slew_before $slew_after $hold_before $hold_after]
                break
            }
            puts [format "eco slew: %s %s to %s, slew %.1f to %.1f ps" $pin_name [$old getName] [$master getName] $slew_before $slew_after]
            dict set slew_cells [$inst getName] 1
            incr slew_swaps
        }
    }
}
puts "eco slew swaps $slew_swaps"

# setup: faster flavours, kept where hold through the cell stays above the
# floor
set setup_swaps 0
for {set round 0} {$round < 6} {incr round} {
    set swapped 0
    foreach {pin_name port} [path_outputs max $setup_target] {
        set pin [get_pins $pin_name]
        if {[get_property $pin slack_max] >= $setup_target} continue
        set inst [swappable $block $pin_name $port]
        if {$inst eq "NULL"} continue
        set master [flavour_master [[$inst getMaster] getName] {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}]
        if {$master eq "NULL"} continue
        set old [$inst getMaster]
        set setup_before [get_property $pin slack_max]
        set hold_before [get_property $pin slack_min]
        $inst swapMaster $master
        set pin [get_pins $pin_name]
        set hold_after [get_property $pin slack_min]
        if {[get_property $pin slack_max] <= $setup_before
            || ($hold_after < $hold_floor && $hold_after < $hold_before)} {
            $inst swapMaster $old
            continue
        }
        incr swapped
    }
    incr setup_swaps $swapped
    if {!$swapped} break
}
puts "eco setup swaps $setup_swaps"

# hold: slower flavours on the short paths, launching flops included, where
# setup through the cell keeps its floor
set hold_swaps 0
for {set round 0} {$round < 4} {incr round} {
    set swapped 0
    foreach {pin_name port} [path_outputs min] {
        set pin [get_pins $pin_name]
        if {[get_property $pin slack_min] >= 0} continue
        set inst [swappable $block $pin_name $port]
        if {$inst eq "NULL" || [dict exists $slew_cells [$inst getName]]} continue
        set master [flavour_master [[$inst getMaster] getName] {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}]
        if {$master eq "NULL"} continue
        set old [$inst getMaster]
        set setup_before [get_property $pin slack_max]
        $inst swapMaster $master
        set pin [get_pins $pin_name]
        if {[get_property $pin slack_max] < $setup_floor && [get_property $pin slack_max] < $setup_before} {
            $inst swapMaster $old
            continue
        }
        incr swapped
    }
    incr hold_swaps $swapped
    if {!$swapped} break
}
puts "eco hold swaps $hold_swaps"

# hold misses left: a slower flavour of the capturing register, kept where
# hold improves and setup at its pins keeps its floor. A miss whose path holds no
# swappable cell but the launching register (a scan path of run tile-15,
# where the launch's functional fanout had no setup to give) is mended so.
proc worst_setup {cell} {
    set worst 1.0
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set capture_swaps 0
# Path ends go stale once a master is swapped (an assertion in getProperty
# stopped run top-11 here), so their endpoints are read first.
set endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 200 -slack_max 0] {
    get_full_name [get_property $path endpoint]
}]
foreach endpoint [lsort -unique $endpoints] {
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin] || [get_property $pin slack_min] >= 0} continue
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} continue
    set master [flavour_master [[$inst getMaster] getName] {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}]
    if {$master eq "NULL"} continue
    set old [$inst getMaster]
    set hold_before [get_property $pin slack_min]
    set setup_before [worst_setup $cell]
    $inst swapMaster $master
    set pin [get_pins $endpoint]
    set setup_after [worst_setup [get_cells -of_objects $pin]]
    if {[get_property $pin slack_min] <= $hold_before
        || ($setup_after < $setup_floor && $setup_after < $setup_before)} {
        $inst swapMaster $old
        continue
    }
    incr capture_swaps
}
puts "eco capture swaps $capture_swaps"
if {[llength $held]} {
    set_case_analysis 0 $held
}

check_placement -verbose

# The swaps move no wire, so the parasitics read above still hold.
stage_report 6_4_eco
checkpoint 6_4_eco
