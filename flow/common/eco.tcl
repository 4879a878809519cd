# Timing ECO on the routed database
#
# Repair with parasitics extracted from the routes, by threshold-voltage swaps
# only, so that every wire stays. Without misses the database passes through
# unchanged.
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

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
proc path_outputs {delay} {
    set candidates {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 500 -slack_max 0] {
        if {[get_property $path slack] >= 0} continue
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

# setup: faster flavours, kept where hold through the cell stays above the
# margin
set hold_floor [expr {$::env(HOLD_MARGIN) * 1e-12}]
set setup_swaps 0
for {set round 0} {$round < 6} {incr round} {
    set swapped 0
    foreach {pin_name port} [path_outputs max] {
        set pin [get_pins $pin_name]
        if {[get_property $pin slack_max] >= 0} continue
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
# setup through the cell keeps 5 ps
set hold_swaps 0
for {set round 0} {$round < 4} {incr round} {
    set swapped 0
    foreach {pin_name port} [path_outputs min] {
        set pin [get_pins $pin_name]
        if {[get_property $pin slack_min] >= 0} continue
        set inst [swappable $block $pin_name $port]
        if {$inst eq "NULL"} continue
        set master [flavour_master [[$inst getMaster] getName] {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}]
        if {$master eq "NULL"} continue
        set old [$inst getMaster]
        set setup_before [get_property $pin slack_max]
        $inst swapMaster $master
        set pin [get_pins $pin_name]
        if {[get_property $pin slack_max] < 5e-12 && [get_property $pin slack_max] < $setup_before} {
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
# hold improves and setup at its pins keeps 5 ps. A miss whose path holds no
# swappable cell but the launching register (a scan path of run tile-15,
# where the launch's functional fanout had no setup to give) is mended so.
proc setup_floor {cell} {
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
    set setup_before [setup_floor $cell]
    $inst swapMaster $master
    set pin [get_pins $endpoint]
    set setup_after [setup_floor [get_cells -of_objects $pin]]
    if {[get_property $pin slack_min] <= $hold_before
        || ($setup_after < 5e-12 && $setup_after < $setup_before)} {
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
