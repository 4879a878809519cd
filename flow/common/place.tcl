# Placement: the level's own placement of record, legalisation, then repair
# with parasitics estimated from placement
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

load_stage 5_1_global_place

# placement of record
if {[info exists ::env(PLACE_SCRIPT)] && $::env(PLACE_SCRIPT) ne ""} {
    source $::env(PLACE_SCRIPT)
}
detailed_placement
estimate_parasitics -placement
stage_report 5_2_legal

if {[info exists ::env(SCAN_ENABLE_TREE)] && $::env(SCAN_ENABLE_TREE) ne ""} {
    source $::env(SCAN_ENABLE_TREE)
}

# electrical repair without SLVT, which only timing repair may use
set slvt [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt

# Every port gets its own buffer. The functional SDC holds the test ports
# constant, and repair leaves a constant net alone, so they are released
# while the port buffers and the scan-enable tree are built.
set held [expr {[info exists ::env(HELD_TEST_PORTS)] ? [get_ports -quiet $::env(HELD_TEST_PORTS)] : {}}]
if {[llength $held]} {
    unset_case_analysis $held
}
buffer_ports
repair_design
if {[llength $held]} {
    set_case_analysis 0 $held
}
detailed_placement
estimate_parasitics -placement
stage_report 5_3_repair_design

unset_dont_use $slvt
foreach pattern $::env(DONT_USE_CELLS) {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
        set_dont_use $cells
    }
}
# A pass stops after a fixed number of moves, so further passes follow while
# they gain. SLVT may reach 32% of the cells at most, so passes stop short of
# that.
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match TAPCELL* $name]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    return [expr {100.0 * $slvt / $cells}]
}

set best [sta::worst_slack_cmd max]
for {set pass 1} {$pass <= 4} {incr pass} {
    repair_timing -setup -repair_tns 100
    detailed_placement
    estimate_parasitics -placement
    set slack [sta::worst_slack_cmd max]
    puts [format "repair pass %d: wns %.1f ps, slvt %.1f %%" $pass [expr {$slack * 1e12}] [slvt_share]]
    if {$slack >= 0 || $slack - $best < 5e-12 || [slvt_share] > 28.0} break
    set best $slack
}
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -format end > $build/reports/5_place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $build/reports/5_place_paths.txt
path_groups_report 5_place
stage_report 5_place
checkpoint 5_place
