# Clock tree, then timing repair on the built tree at both corners
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

load_stage 5_4_stitch

# The platform estimates clock wires at 51 ohm/um, which fits no layer the
# tree really takes; the trunk is sized for M5. The kit has no layout for
# the dummy load that the builder would pick (CTS-0118).
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# The builder would put the SRAMs on a macro tree of their own, clocked well
# before the registers that face them. Their clock pins are taken off the
# clock before the tree and hung on the register tree after it.
set block [ord::get_db_block]
set hung {}
if {[info exists ::env(CTS_HUNG_MACROS)]} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        foreach pattern $::env(CTS_HUNG_MACROS) {
            if {![string match $pattern [$master getName]]} continue
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk CLK clock}} continue
                lappend hung [list $iterm [$net getName]]
                $iterm disconnect
            }
        }
    }
    puts "hung macro clock pins [llength $hung]"
}

clock_tree_synthesis \
    -root_buf $::env(CTS_BUFFER) \
    -buf_list $::env(CTS_BUFFER) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    {*}[expr {[info exists ::env(CTS_EXTRA_ARGS)] ? $::env(CTS_EXTRA_ARGS) : "-balance_levels"}] \
    -dont_use_dummy_load \
    -repair_clock_nets

write_db $build/6_1_cts_tree.odb

# Each hung pin joins the leaf net of the nearest clock buffer that drives
# registers and that reaches the pin's old net through buffers alone, never
# through a clock gate.
proc ungated_from {net root} {
    for {set depth 0} {$depth < 4096} {incr depth} {
        if {[$net getName] eq $root} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach pair $hung {
    lassign $pair iterm root_name
    set pin_box [$iterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set output [[$inst getMaster] findMTerm Y]
        if {$output eq "NULL"} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set leaf 0
        foreach load [$net getITerms] {
            if {[[$load getInst] isBlock]} continue
            if {[string match SDFH* [[[$load getInst] getMaster] getName]] && [$load getInst] ne $inst} {
                set leaf 1
                break
            }
        }
        if {!$leaf || ![ungated_from $net $root_name]} continue
        lassign [center $inst] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no ungated leaf clock net from $root_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts [format "hung %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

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

# The functional SDC holds scan_en low, which would leave the shift paths
# without hold repair, so it is released for repair.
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
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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
