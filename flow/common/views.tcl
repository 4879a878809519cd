# Views of the routed level for the level above, one corner a session
#
# With several corners loaded, every timing model would take the slow clock
# to output and hide hold at the top. The SDC is read with the abstract view
# set, which leaves scan_en free for the shift mode and gives the clock port
# no driving cell, since write_timing_model would count it into every arc.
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
# outputs get none here. A load or slew set after the parasitics is timed
# only once they are read again.
set_load 0 [all_outputs]

# clock entry
# The clock net holds 14 fF of wire, most of it behind 1.3 kOhm, and the
# level above sees it as one lumped pin capacitance. With runs top-08 and
# tile-15 that made every tap buffer 5.0 ps slower at SS and 2.8 ps at FF
# than in flat timing. So the model is written with the top's tap cell
# driving the routed net, and the tap's delay into the lumped pin is taken
# off every clock arc below. The top must use this tap cell: a BUFx12 of the
# other Vt moves the arcs by 1.3 ps at SS, a BUFx4 by 7 ps. The tap's input
# slew (run top-08's, TT taken between SS and FF) moves them by 0.01 ps per ps.
set tap_cell [expr {[info exists ::env(VIEW_TAP_CELL)] ? $::env(VIEW_TAP_CELL) : $::env(CTS_BUFFER)}]
set tap_slew [dict get {SS 16 TT 11 FF 8} $corner]
set clock_port [get_ports clk]
set_driving_cell -lib_cell $tap_cell -pin Y -input_transition $tap_slew $clock_port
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

# The level above times its tap into the clock pin as one lumped capacitance.
# That delay, less the part at no load that a driving cell leaves out, is the
# arrival at the clock buffers with the net replaced by that capacitance and
# no wire delay. Reading the parasitics again brings the routed net back.
proc lumped_tap_delay {} {
    set pin [sta::get_port_pin $::clock_port]
    set net [get_nets [get_name $::clock_port]]
    set total [sta::capacitance_sta_ui [sta::Net_capacitance $net [sta::cmd_scene] max]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $loads]} {
        error "no load on the clock net [get_full_name $net]"
    }
    sta::set_pi_model $pin $total 0 0
    foreach load $loads {
        sta::set_elmore $pin $load 0
    }
    set load [lindex $loads 0]
    with_output_to_variable report [list report_arrival $load -digits 5]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        error "no rising clock arrival at [get_full_name $load]: $report"
    }
    read_spef $::build/6_final.spef
    return [list $early $late]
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
lassign [lumped_tap_delay] tap_early tap_late
puts "tap $tap_cell into the lumped clock pin, derated: $tap_early ps early, $tap_late ps late"

# clock to output
# The level above derates these arcs as cell delays, so they stay plain. The
# fast view serves hold, so its arcs move from the latest paths, which
# write_timing_model takes in every corner, to the earliest.
unset_timing_derate
set tap_plain [lindex [lumped_tap_delay] 1]
puts "tap $tap_cell into the lumped clock pin: $tap_plain ps"

# clock insertion of the port registers
# The level above balances its registers against this block's port registers
# (flow/nms_top/skew_eco.tcl), which it sees only through the model. These
# are the registers in the fan-out of the inputs and the fan-in of the
# outputs, the clock, scan and tile number pins left out as in
# flow/nms_top/check_skew.tcl, with their late clock arrivals without
# derates, counted from the clock pin as the model's arcs are (less the tap's
# delay into the lumped pin).
set registers [dict create]
foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] $pin
}
set port_inputs {}
set port_outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name eq "clk" || [string match scan_* $name] || [string match tile_id* $name]} continue
    if {[get_property $port direction] eq "input"} {
        lappend port_inputs $port
    } else {
        lappend port_outputs $port
    }
}
set ends [concat \
    [expr {[llength $port_inputs] ? [get_fanout -flat -endpoints_only -from $port_inputs] : {}}] \
    [expr {[llength $port_outputs] ? [get_fanin -flat -startpoints_only -to $port_outputs] : {}}]]
set port_arrivals [dict create]
foreach end $ends {
    if {[catch {get_cells -quiet -of_objects $end} cell] || ![llength $cell]} continue
    set name [get_full_name $cell]
    if {![dict exists $registers $name] || [dict exists $port_arrivals $name]} continue
    set arrival [get_property [dict get $registers $name] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "no clock arrival at port register $name"
    }
    dict set port_arrivals $name [expr {$arrival - $tap_plain}]
}
if {![dict size $port_arrivals]} {
    error "no port registers found"
}
set values [lsort -real [dict values $port_arrivals]]
set file [open $out/${top}_$corner.port_clock.txt w]
puts $file "# written by flow/common/views.tcl: late clock arrivals at the port registers, ps from the clock pin, $corner, no derates"
puts $file [format "registers %d" [llength $values]]
puts $file [format "min %.2f" [lindex $values 0]]
puts $file [format "max %.2f" [lindex $values end]]
close $file
puts [format "port registers %d, clock insertion %.2f to %.2f ps" [llength $values] [lindex $values 0] [lindex $values end]]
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

# input transition limit
# write_timing_model gives the pins no max_transition, so the level above
# would time the block's inputs at any slew. Each input pin takes the kit's
# default_max_transition of this corner (320 ps), the limit that the block's
# own cells and its check tables above were closed against.
set kit_lib [lindex [glob $::env(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib] 0]
set kit [open $kit_lib]
set input_limit ""
while {[gets $kit line] >= 0} {
    if {[regexp {^\s*default_max_transition\s*:\s*([0-9.]+)\s*;} $line -> input_limit]} break
}
close $kit
if {$input_limit eq ""} {
    error "no default_max_transition in $kit_lib"
}
puts "input max_transition $input_limit"

# model with the tables, shifts and input limits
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
                    set margin [expr {$check eq "setup" ? $margin + $tap_early : $margin - $tap_late}]
                    lappend values [format %.5f $margin]
                }
                puts $lib "${indent}index_1(\"[join $slews {, }]\");"
                set line "${indent}values(\"[join $values {, }]\");"
            }
        }
        rising_edge/cell_* {
            set shift [expr {-$tap_plain}]
            if {[dict exists $shifts [list $pin $edge]]} {
                set shift [expr {$shift + [dict get $shifts [list $pin $edge]]}]
            }
        }
        *_clock_tree_path/cell_* {
            set shift [expr {-$tap_plain}]
        }
    }
    if {$shift != 0.0 && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
        set values [lmap number [split $numbers ,] {format %.5f [expr {[string trim $number] + $shift}]}]
        set line "$head[join $values {, }]$tail"
    }
    puts $lib $line
    if {[regexp {^(\s*)direction : input;} $line -> indent]} {
        puts $lib "${indent}max_transition : $input_limit;"
    }
}
close $model
close $lib
file delete $out/${top}_$corner.lib.model
file rename -force $out/${top}_$corner.lib.tmp $out/${top}_$corner.lib

if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
    write_block_lef $out/$top.lef.tmp
    file rename -force $out/$top.lef.tmp $out/$top.lef
}
