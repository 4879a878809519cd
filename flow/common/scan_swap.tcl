# Scan swap: every DFFHQN becomes SDFHx1 of the same threshold voltage
#
# Both flops give QN = !D in function, so no inversion appears in the logic.
# The shift path inverts at every stage (SI to QN), which the stitching and the
# shift test take into account. The kit's scan_replace crashes on ASAP7, so the
# swap is done on the database. Until the chains are stitched each SI takes
# its own flop's QN.
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

load_stage 3_pdn
set db [ord::get_db]
set block [ord::get_db_block]

set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
    error "scan: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} continue
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]

    set name [$inst getName]
    if {[[$inst findITerm QN] getNet] eq "NULL"} {
        error "scan: $name drives nothing"
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}__plain
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [dict get $nets QN]
    odb::dbInst_destroy $inst
    incr swapped
}
global_connect
puts "swapped $swapped flops to SDFHx1"

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left} {
    error "scan: $left flops without a scan twin remain"
}

stage_report 4_scan
checkpoint 4_scan
