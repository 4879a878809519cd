# Clock tree, then timing repair on the built tree at both corners
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

load_stage 5_4_stitch

# The platform estimates clock wires at 51 ohm/um, which fits no layer the
# tree really takes; the trunk is sized for M5. The kit has no layout for
# the dummy load that the builder would pick (CTS-0118).
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

clock_tree_synthesis \
    -root_buf $::env(CTS_BUFFER) \
    -buf_list $::env(CTS_BUFFER) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -balance_levels \
    -dont_use_dummy_load \
    -repair_clock_nets
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew > $build/reports/6_1_cts_skew.txt
report_clock_latency > $build/reports/6_1_cts_latency.txt
stage_report 6_1_cts_tree

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# The functional SDC holds scan_en low, which would leave the shift paths
# without hold repair, so it is released for repair.
set held [expr {[info exists ::env(HELD_TEST_PORTS)] ? [get_ports -quiet $::env(HELD_TEST_PORTS)] : {}}]
if {[llength $held]} {
    unset_case_analysis $held
}
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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
checkpoint 6_1_cts
