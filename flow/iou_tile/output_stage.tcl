# Output stage of the tile's port registers, for the top's clock trunk
#
#   make -f flow/Makefile LEVEL=iou_tile tcl SCRIPT=flow/iou_tile/output_stage.tcl
#
# The top's trunk (flow/nms_top/clock_trunk.tcl) takes the tile's insertion to
# its port registers as the median clock to output of the ret_* ports in the
# tile's SS Liberty less this stage (TRUNK_TILE_OUTPUT_STAGE in top.mk). The
# stage is timed here as the views are written: routed parasitics at SS, no
# derates (write_timing_model leaves them out), no output load, and the top's
# tap cell driving the clock port. It prints, over the ret_* ports, the clock
# arrival at the launching register and the delay from that register's clock
# pin to the port. A port whose path is not parsed stops the script.
set ::env(CORNERS) SS
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl
set ::clock_tree_built 1
load_stage 6_final
read_sdc $::env(SDC_FUNC)
unset_timing_derate
set_load 0 [all_outputs]
set_driving_cell -lib_cell $::env(CTS_BUFFER) -pin Y -input_transition 16 [get_ports clk]
read_spef $build/6_final.spef

set latency {}
set stage {}
set report [file join $build reports output_stage_path.txt]
foreach port [get_ports ret_*] {
    report_checks -path_delay max -to $port -format full_clock_expanded -fields {} -digits 2 > $report
    set file [open $report]
    set clock ""
    set end ""
    while {[gets $file line] >= 0} {
        if {$clock eq "" && [regexp {^\s*[-\d.]+\s+([-\d.]+)\s+\^\s+\S+/CLK } $line -> time]} {
            set clock $time
        }
        if {[regexp {^\s*[-\d.]+\s+([-\d.]+)\s+[v^]\s+\S+ \(out\)} $line -> time]} {
            set end $time
        }
    }
    close $file
    if {$clock eq "" || $end eq ""} {
        error "output_stage: path to [get_full_name $port] not parsed ($report)"
    }
    lappend latency $clock
    lappend stage [expr {$end - $clock}]
}
if {![llength $stage]} {
    error "output_stage: no ret_* port"
}
proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}
set stage [lsort -real $stage]
set latency [lsort -real $latency]
puts [format "output stage over %d ret_ ports: median %.1f ps (%.1f to %.1f); register clock arrival median %.1f ps (%.1f to %.1f), tap cell included" \
    [llength $stage] [median $stage] [lindex $stage 0] [lindex $stage end] \
    [median $latency] [lindex $latency 0] [lindex $latency end]]
