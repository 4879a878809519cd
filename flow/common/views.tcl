# Views of the routed level for the level above, one corner a session
#
# With several corners loaded, every timing model would take the slow clock
# to output and hide hold at the top. The SDC is read with the abstract view
# set, which gives the clock port no driving cell (write_timing_model would
# count it into every arc) and leaves scan_en free for the shift mode.
source $::env(FLOW)/common/libraries.tcl
set ::abstract_view 1
set ::clock_tree_built 1

set corner $::env(CORNERS)
read_db $build/6_final.odb
read_kit_liberty
apply_settings
read_spef $build/6_final.spef
read_sdc $::env(SDC_FUNC)

# port conditions of the model
# write_timing_model adds the SDC's output load to every clock-to-output arc,
# and the level above adds its own load again through the arc's table, so the
# outputs get none here. The clock pin gets the slew that the top's tree
# delivers at the tile's pins (run top-08: 30 to 31 ps at SS, 21 at TT, 16
# to 17 at FF) in place of an ideal edge. A load or slew set after the
# parasitics is timed only once they are read again.
set_load 0 [all_outputs]
set_input_transition [dict get {SS 30 TT 21 FF 16} $corner] [get_ports clk]
read_spef $build/6_final.spef

set out $build/views
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib.model

# check arcs by input slew
# write_timing_model leaves set_timing_derate out and gives each check one
# value, taken at the slew of the SDC's driving cell (16 ps at SS), while the
# top's wires bring 18 to 490 ps to the tile's pins. We time every input
# again with the derates, at a range of slews made by loading the port, and
# write each check as a table over the pin's slew. The margin is the one that
# write_timing_model takes (data delay less the capture clock's latency, plus
# the library check), with the data timed from the port's load pins so that
# the driving cell's own delay, which the top times itself, stays out.
proc port_loads {port} {
    set loads {}
    set wires [[lindex [[sta::get_port_pin $port] vertices] 0] out_edge_iterator]
    while {[$wires has_next]} {
        lappend loads [[$wires next] to_pin]
    }
    $wires finish
    return $loads
}

proc input_margins {ports} {
    set margins {}
    foreach port $ports {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach check {setup hold} delay {max min} {
                set ends [find_timing_paths -path_delay $delay -${edge}_from $port -group_path_count 10 -endpoint_path_count 1]
                if {![llength $ends]} continue
                set start ""
                foreach pin [port_loads $port] {
                    set paths [[lindex [$pin vertices] 0] path_iterator $edge $delay]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        if {[string match "*Filter*" [$path tag]]} {
                            set time [$path arrival]
                            if {$start eq "" || ($delay eq "max" ? $time > $start : $time < $start)} {
                                set start $time
                            }
                        }
                    }
                    $paths finish
                }
                if {$start eq ""} {
                    error "no arrival at the load pins of $name ($edge, $delay)"
                }
                set worst ""
                foreach end $ends {
                    set data [expr {[$end data_arrival_time] - $start}]
                    set clock [$end target_clk_delay]
                    set margin [expr {($check eq "setup" ? $data - $clock : $clock - $data) + [$end margin]}]
                    if {$worst eq "" || $margin > $worst} {
                        set worst $margin
                    }
                }
                set slew [get_property $port slew_${delay}_$edge]
                dict set margins [list $name $check $edge] [list $slew [sta::time_sta_ui $worst]]
            }
        }
    }
    return $margins
}

# scan_en has no input delay in this mode, and the model times it for shift.
set_input_delay 0 -clock clk [get_ports scan_en]
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set tables {}
foreach load {0 10 20 40 80 160 320} {
    set_load $load $inputs
    read_spef $build/6_final.spef
    dict for {key point} [input_margins $inputs] {
        dict lappend tables $key $point
    }
}

# clock to output
# The level above derates these arcs as cell delays, so they stay plain. The
# fast view serves hold, so its arcs move from the latest paths, which
# write_timing_model takes in every corner, to the earliest.
unset_timing_derate
set shifts {}
if {$corner eq "FF"} {
    foreach port [all_outputs] {
        foreach edge {rise fall} {
            set arrivals {}
            foreach delay {min max} {
                foreach end [find_timing_paths -path_delay ${delay}_$edge -to $port] {
                    lappend arrivals [$end data_arrival_time]
                }
            }
            if {[llength $arrivals] == 2} {
                set shift [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
                dict set shifts [list [get_full_name $port] $edge] [sta::time_sta_ui $shift]
            }
        }
    }
}

# model with the tables and shifts
set model [open $out/${top}_$corner.lib.model]
set lib [open $out/${top}_$corner.lib.tmp w]
set pin ""
set type ""
set group ""
set template 0
while {[gets $model line] >= 0} {
    if {!$template && [regexp {^\s*(type|cell)\s*\(} $line]} {
        puts $lib "  lu_table_template(input_slew) {"
        puts $lib "    variable_1 : constrained_pin_transition;"
        puts $lib "    index_1(\"1, 10, 100, 1000\");"
        puts $lib "  }"
        set template 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
        set type ""
        set group ""
    }
    regexp {timing_type : (\w+);} $line -> type
    regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> group
    set edge [string map {cell_ "" _constraint ""} $group]
    set shift 0.0
    switch -glob $type/$group {
        setup_rising/*_constraint - hold_rising/*_constraint {
            set check [lindex [split $type _] 0]
            set key [list $pin $check $edge]
            if {![dict exists $tables $key]} {
                error "no $check timing from $pin ($edge) for the $group table"
            }
            if {[regexp {^(\s*)\w+_constraint\(scalar\)} $line -> indent]} {
                set line "$indent${group}(input_slew) \{"
            } elseif {[regexp {^(\s*)values\(} $line -> indent]} {
                set slews {}
                set values {}
                foreach point [lsort -real -index 0 [dict get $tables $key]] {
                    lassign $point slew margin
                    set slew [format %.3f $slew]
                    if {[llength $slews] && $slew <= [lindex $slews end]} continue
                    lappend slews $slew
                    lappend values [format %.5f $margin]
                }
                puts $lib "${indent}index_1(\"[join $slews {, }]\");"
                set line "${indent}values(\"[join $values {, }]\");"
            }
        }
        rising_edge/cell_* {
            if {[dict exists $shifts [list $pin $edge]]} {
                set shift [dict get $shifts [list $pin $edge]]
            }
        }
    }
    if {$shift != 0.0 && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
        set values [lmap number [split $numbers ,] {format %.5f [expr {[string trim $number] + $shift}]}]
        set line "$head[join $values {, }]$tail"
    }
    puts $lib $line
}
close $model
close $lib
file delete $out/${top}_$corner.lib.model
file rename -force $out/${top}_$corner.lib.tmp $out/${top}_$corner.lib

if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
    write_block_lef $out/$top.lef.tmp
    file rename -force $out/$top.lef.tmp $out/$top.lef
}
