# Slack through each tile pin of nms_top, on the tile's Liberty or flat
#
#   VIEW=liberty CORNER=SS TABLE=slacks.txt sta -no_init -exit tests/flat_timing/liberty_vs_flat.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "FAIL liberty_vs_flat $::view $::corner: $message"
    exit 1
}

set view [setting VIEW ""]
set corner [setting CORNER ""]
if {$view ni {liberty flat} || $corner ni {SS FF}} {
    set view ?
    set corner ?
    fail "set VIEW to liberty or flat and CORNER to SS or FF"
}
set check [dict get {SS max FF min} $corner]
set kind [dict get {max setup min hold} $check]

set netlist [setting NETLIST build/nms_top/6_final.v]
set spef [setting SPEF build/nms_top/6_final.spef]
set tile_netlist [setting TILE_NETLIST build/iou_tile/6_final.v]
set tile_spef [setting TILE_SPEF build/iou_tile/6_final.spef]
set tile_liberty [setting TILE_LIBERTY build/iou_tile/views/iou_tile_$corner.lib]
set sdc [setting SDC constraints/nms_top.func.sdc]
set lib_dir [setting LIB_DIR build/flow/lib]
set platform [setting PLATFORM_DIR [setting FLOW_HOME ""]/platforms/asap7]
set table [setting TABLE build/flat_timing/nms_top/liberty_vs_flat_${view}_$corner.slacks]

set files [list $netlist $spef $sdc]
if {$view eq "liberty"} {
    lappend files $tile_liberty
} else {
    lappend files $tile_netlist $tile_spef
}
foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "missing $file"
    }
}

# kit Liberty of this corner, SRAM views
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
        if {[llength $found] != 1} {
            fail "no single $group $vt $corner Liberty in $lib_dir"
        }
        read_liberty [lindex $found 0]
    }
}
foreach sram {fakeram_256x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$sram.lib
}

# design
if {$view eq "liberty"} {
    read_liberty $tile_liberty
} else {
    read_verilog $tile_netlist
}
read_verilog $netlist
link_design nms_top

set tiles [get_cells -quiet -filter "ref_name == iou_tile" *]
if {[llength $tiles] != 8} {
    fail "[llength $tiles] instances of iou_tile in $netlist, expected 8"
}
set tile_names [lmap tile $tiles {get_full_name $tile}]
read_spef $spef
if {$view eq "flat"} {
    foreach tile $tile_names {
        read_spef -path $tile $tile_spef
    }
}

# constraints
# The flat session counts the port budgets from the top's own registers, as
# flat_timing.tcl does, so the SDC gets flat_reference.tcl after sdc.tcl.
set ::clock_tree_built 1
if {$view eq "flat"} {
    set ::flat_tiles $tile_names
    set in [open $sdc]
    set lines {}
    set sourced 0
    foreach line [split [read $in] \n] {
        lappend lines $line
        if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
            lappend lines "source [file normalize flow/common/flat_reference.tcl]"
            incr sourced
        }
    }
    close $in
    if {$sourced != 1} {
        fail "$sdc sources sdc.tcl $sourced times, expected once"
    }
    set flat_sdc [file rootname $table].sdc
    set out [open $flat_sdc w]
    puts $out [join $lines \n]
    close $out
    read_sdc $flat_sdc
} else {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# leaf pins beside a tile pin
proc leaf_pins {pin tile kind inside} {
    set found {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf] && [$other is_$kind] && ([string first $tile/ [get_full_name $other]] == 0) == $inside} {
            lappend found $other
        }
    }
    $pins finish
    return $found
}

# The scan chains run from tile to tile, so their pins form a class of their own.
proc path_class {pin tile} {
    if {[get_property $pin direction] eq "input"} {
        set others [leaf_pins $pin $tile driver 0]
        set class top_to_tile
    } else {
        set others [leaf_pins $pin $tile load 0]
        set class tile_to_top
    }
    if {![llength $others]} {
        return $class
    }
    foreach other $others {
        if {[lindex [split [get_full_name $other] /] 0] ni $::tile_names} {
            return $class
        }
    }
    return tile_to_tile
}

# slack through each pin
# Each tile pin is timed by its worst path, enumerated through the pin so
# that every path keeps its own reconvergence credit. Vertex slack is no
# substitute, because its required times share one credit among the paths
# of a tag: on the flat tiles it read up to 86 ps more than the path through
# the pin. Naming the endpoints of the pin's fanout as well cuts each search
# from about 0.5 s to 30 ms on the flat top. The pin's loads lie inside the
# tile for an input (the Liberty pin itself, or the tile's own cells) and
# outside it for an output.
set out [open $table.tmp w]
set timed 0
set counted 0
foreach tile $tiles name $tile_names {
    foreach pin [get_pins -of_objects $tile] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        set port [$pin port_name]
        if {$port in {VDD VSS}} continue
        set class [path_class $pin $name]
        set clocked 0
        set loads [leaf_pins $pin $name load [expr {$direction eq "input"}]]
        foreach load $loads {
            if {[llength [get_property $load clocks]]} {
                set clocked 1
            }
        }
        set slack none
        set endpoint -
        if {$clocked} {
            set slack clock
        } elseif {[llength $loads]} {
            set ends [get_fanout -flat -endpoints_only -from $loads]
            set to [expr {[llength $ends] ? [list -to $ends] : {}}]
            foreach end [find_timing_paths -through $pin {*}$to -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
                set value [sta::time_sta_ui [$end slack]]
                if {$slack eq "none" || $value < $slack} {
                    set slack $value
                    set endpoint [get_full_name [$end pin]]
                }
            }
        }
        if {$slack ni {none clock}} {
            if {![info exists worst($class)] || $slack < [lindex $worst($class) 0]} {
                set worst($class) [list $slack $pin $to]
            }
            set slack [format %.2f $slack]
            incr timed
        }
        puts $out "pin $name $port $class $slack $endpoint"
        incr counted
    }
}
puts $out "session $view $corner $kind $counted pins $timed timed"
close $out

# worst path of each class
set paths [file rootname $table].paths
file delete $paths
foreach class {tile_to_top top_to_tile tile_to_tile} {
    if {[info exists worst($class)]} {
        lassign $worst($class) slack pin to
        report_checks -through $pin {*}$to -path_delay $check -fields {cap slew} -format full_clock_expanded >> $paths
    }
}
file rename -force $table.tmp $table
puts "session $view $corner $kind: $counted tile pins, $timed timed, in $table"
