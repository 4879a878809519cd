# Clock tree, then timing repair on the built tree at both corners
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

load_stage 5_4_stitch

# The platform estimates clock wires at 51 ohm/um, which fits no layer the
# tree really takes; the trunk is sized for M5. The kit has no layout for
# the dummy load that the builder would pick (CTS-0118).
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# A level may build its tree by a script of its own (CTS_TREE_SCRIPT), which
# then places every clock sink itself; the top's trunk does so (doc/plan.rst
# "Top clock tree"). Otherwise the builder builds the whole tree.
if {[info exists ::env(CTS_TREE_SCRIPT)] && $::env(CTS_TREE_SCRIPT) ne ""} {
    source $::env(ROOT)/$::env(CTS_TREE_SCRIPT)
} else {
    clock_tree_synthesis \
        -root_buf $::env(CTS_BUFFER) \
        -buf_list $::env(CTS_BUFFER) \
        -sink_clustering_enable \
        -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
        -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
        {*}[expr {[info exists ::env(CTS_EXTRA_ARGS)] ? $::env(CTS_EXTRA_ARGS) : "-balance_levels"}] \
        -dont_use_dummy_load \
        -repair_clock_nets
}
write_db $build/6_1_cts_tree.odb

estimate_parasitics -placement
foreach script [expr {[info exists ::env(CTS_POST_TREE_SCRIPTS)] ? $::env(CTS_POST_TREE_SCRIPTS) : ""}] {
    source $script
}
detailed_placement
estimate_parasitics -placement
report_clock_skew > $build/reports/6_1_cts_skew.txt
report_clock_latency > $build/reports/6_1_cts_latency.txt
stage_report 6_1_cts_tree

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Test ports that the functional SDC holds and HELD_TEST_PORTS names (the
# tile's scan_en) are released here, so that the shift paths get hold repair
# too.
set held [expr {[info exists ::env(HELD_TEST_PORTS)] ? [get_ports -quiet $::env(HELD_TEST_PORTS)] : {}}]
if {[llength $held]} {
    unset_case_analysis $held
}
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
# Delay cells, kept out of every other repair, serve hold here.
set hold_cells [expr {[info exists ::env(HOLD_CELLS)] ? [get_lib_cells -quiet $::env(HOLD_CELLS)] : {}}]
if {[llength $hold_cells]} {
    unset_dont_use $hold_cells
}
# scan pins out of the functional hold repair
set scan_pins {}
if {[info exists ::env(FUNC_HOLD_SCAN_PINS)] && !$::env(FUNC_HOLD_SCAN_PINS)} {
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin lib_pin_name] in {SI SE}} {
            lappend scan_pins $pin
        }
    }
    set_false_path -hold -to $scan_pins
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
if {[llength $scan_pins]} {
    unset_path_exceptions -hold -to $scan_pins
}
if {[llength $hold_cells]} {
    set_dont_use $hold_cells
}
detailed_placement
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -format end > $build/reports/6_1_cts_hold_endpoints.txt
if {[llength $held]} {
    set_case_analysis 0 $held
}

check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $build/reports/6_1_cts_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $build/reports/6_1_cts_paths.txt
stage_report 6_1_cts
# the shift mode's hold repair follows in a session of its own
# (flow/common/shift_hold.tcl)
checkpoint 6_1_cts_func
