# Fill, final checks, the routed database, netlist and extracted parasitics
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

set ::clock_tree_built 1
load_stage [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "6_4_eco"}]

# A net named as an instance makes the written netlist unreadable (run
# top-13's trunk nets stopped sign-off's Yosys), so such a net is renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "finish: $renamed nets renamed"

# Fill cells carry only the rails, so they go in after routing without
# touching a wire. Decaps are left out because their M1 can meet a route.
set fill {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern $::env(FILL_CELLS) {
            if {[string match $pattern [$master getName]]} {
                lappend fill [$master getName]
            }
        }
    }
}
if {![llength $fill]} {
    error "finish: no master matches $::env(FILL_CELLS)"
}
filler_placement [lsort -unique $fill]
global_connect
check_placement -verbose

check_antennas -report_file $build/reports/6_final_antennas.txt
foreach net {VDD VSS} {
    check_power_grid -net $net
}

set odb $build/6_final.odb
write_db $odb.tmp
write_def $build/6_final.def
write_verilog $build/6_final.v
write_sdc $build/6_final.sdc

# one set of extraction rules serves every ASAP7 corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}
# port budgets against the routed clock arrival, as sign-off reads them
read_sdc $::env(SDC_FUNC)
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 -format end > $build/reports/6_final_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $build/reports/6_final_hold.txt
report_checks -path_delay max -fields {fanout cap slew} -format full_clock_expanded > $build/reports/6_final_paths.txt
report_clock_skew > $build/reports/6_final_skew.txt
stage_report 6_final
file rename -force $odb.tmp $odb
