# Scan swap for the top. The reset synchronizers keep their flops with an
# asynchronous reset, which have no scan twin in the kit and are bypassed in
# scan mode; the level's swap stops on them, so we check here that they are
# the only flops left and then write the checkpoint.
if {![catch {source $::env(FLOW)/common/scan_swap.tcl} message]} {
    return
}
if {![string match "scan: * flops without a scan twin remain" $message]} {
    error $message
}

set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} continue
    if {![string match DFFASRHQN* $master] || ![regexp {^u_(core|cfg)_reset\.} [$inst getName]]} {
        error "scan: [$inst getName] ($master) has no scan twin and is no reset synchronizer stage"
    }
    incr kept
}
puts "kept $kept reset synchronizer flops"

stage_report 4_scan
checkpoint 4_scan
