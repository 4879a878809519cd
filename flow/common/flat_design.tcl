# Flat session of a level: kit and SRAM Liberty, both netlists, parasitics and the SDC

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top [setting TOP nms_top]
set corner [setting CORNER ""]
set mode [setting MODE ""]
if {$corner ni {SS FF} || $mode ni {func shift} || $top ni {nms_top iou_tile}} {
    puts "FAIL flat timing: set TOP to nms_top or iou_tile, CORNER to SS or FF and MODE to func or shift"
    exit 1
}
set check [dict get {SS max FF min} $corner]
set kind [dict get {max setup min hold} $check]
set session "$top $mode $corner $kind"
if {![info exists ::report_name]} {
    set ::report_name flat
}

set netlist [setting NETLIST build/$top/6_final.v]
set spef [setting SPEF build/$top/6_final.spef]
set tile_netlist [setting TILE_NETLIST build/iou_tile/6_final.v]
set tile_spef [setting TILE_SPEF build/iou_tile/6_final.spef]
set sdc [setting SDC constraints/$top.$mode.sdc]
set lib_dir [setting LIB_DIR build/flow/lib]
set platform [setting PLATFORM_DIR [setting FLOW_HOME ""]/platforms/asap7]
set reports [setting REPORT_DIR build/flat_timing]
file mkdir $reports
set prefix $reports/${top}_${mode}_$corner

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc finish {} {
    set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
    set summary $::summary
    if {$summary eq "not run"} {
        append summary " ([join $::failures {, }])"
    }
    set line "$verdict $::report_name $::session: $summary"
    set file [open $::prefix.txt w]
    puts $file $line
    foreach failure $::failures {
        puts $file "  $failure"
    }
    close $file
    puts $line
    exit [expr {[llength $::failures] ? 1 : 0}]
}
set summary "not run"

set files [list $netlist $spef $sdc]
if {$top eq "nms_top"} {
    lappend files $tile_netlist $tile_spef
}
foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "missing $file"
    }
}
if {[llength $failures]} {
    finish
}

# kit Liberty of this corner, SRAM views
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
        if {[llength $found] != 1} {
            fail "no single $group $vt $corner Liberty in $lib_dir"
            finish
        }
        read_liberty [lindex $found 0]
    }
}
foreach sram {fakeram_256x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$sram.lib
}

# netlists, the tile first so that the top links it as a module
if {$top eq "nms_top"} {
    read_verilog $tile_netlist
}
read_verilog $netlist
link_design $top

# parasitics: the level's own nets, then each tile instance's
read_spef $spef
set tiles {}
if {$top eq "nms_top"} {
    set tiles [get_cells -quiet -filter "ref_name == iou_tile" *]
    if {[llength $tiles] != 8} {
        fail "[llength $tiles] instances of iou_tile in $netlist, expected 8"
    }
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $tile_spef
    }
}
report_parasitic_annotation -report_unannotated > $prefix.parasitics.txt

# A driver without loads has no wire to extract, so only loaded nets count.
# Past 100 of them the rest are counted as loaded without a look. Nets that
# lack parasitics on some loads only are counted and not judged, because
# hierarchical SPEF can leave a tile's port so.
set unannotated 0
set unloaded 0
set partial 0
set section ""
set file [open $prefix.parasitics.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^Found [0-9]+ (partially )?unannotated} $line -> section]} continue
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {$section ne ""} {
        incr partial
    } elseif {$unannotated >= 100} {
        incr unannotated
    } else {
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            incr unannotated
        } else {
            incr unloaded
        }
    }
}
close $file

# The SDC propagates every clock once it knows the tree is built. With tiles
# inside, a copy of it takes the mean arrival over the top's own registers
# (flow/common/flat_reference.tcl).
# Full false paths from ports are applied after a first count of the
# unconstrained endpoints, so that the endpoints they alone leave open
# (scan_in in the functional mode, the resets in shift) are told apart.
set ::clock_tree_built 1
set in [open $sdc]
set text [read $in]
close $in
set sourced 0
set lines {}
set false_lines {}
foreach line [split $text \n] {
    if {[regexp {^\s*set_false_path\s+-from\s+\[get_ports\s+[^]]+\]\s*$} $line]} {
        lappend false_lines $line
        continue
    }
    lappend lines $line
    if {[llength $tiles] && [regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        lappend lines "source [file normalize flow/common/flat_reference.tcl]"
        incr sourced
    }
}
if {[llength $tiles]} {
    set ::flat_tiles [lmap tile $tiles {get_full_name $tile}]
    if {$sourced != 1} {
        fail "$sdc sources sdc.tcl $sourced times, expected once"
        finish
    }
}
set flat_sdc $prefix.sdc
set out [open $flat_sdc w]
puts $out [join $lines \n]
close $out
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

proc unconstrained_endpoints {file} {
    check_setup -verbose -unconstrained_endpoints > $file
    set names {}
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            dict set names $name 1
        }
    }
    close $in
    return $names
}
set open_before [unconstrained_endpoints $prefix.unconstrained_before_false.txt]
foreach line $false_lines {
    eval $line
}
