# Hand-off netlists of a routed level, after a trace of its scan chain table
#
#   HANDOFF_ODB=build/iou_tile/6_final.odb HANDOFF_NETLIST=dir/iou_tile HANDOFF_CHAINS=... openroad -exit scripts/handoff_netlist.tcl

set odb $::env(HANDOFF_ODB)
set prefix $::env(HANDOFF_NETLIST)
if {![file isfile $odb]} {
    puts "FAIL netlist: missing $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]

# physical-only masters: fill, tap and decap cells have supply pins alone
set physical {}
set counts {}
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
foreach name [lsort [dict keys $counts]] {
    set master [[ord::get_db] findMaster $name]
    set signals 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical $name
        puts "physical $name [dict get $counts $name]"
    }
}
if {![llength $physical]} {
    puts "FAIL netlist: no fill or tap cell in $odb"
    exit 1
}

# scan chain table against the database: each stage's SI is driven by the
# stage before it (or scan_in), through buffers and hold cells only
proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {none}
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend inputs $iterm
            }
        }
        if {[string match SDF* [[$inst getMaster] getName]] || [llength $inputs] != 1} {
            return [list pin [$inst getName] [[$driver getMTerm] getName]]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {none}
}

if {[info exists ::env(HANDOFF_CHAINS)] && $::env(HANDOFF_CHAINS) ne ""} {
    set handle [open $::env(HANDOFF_CHAINS)]
    set chains {}
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string match #* $line] || [string match chain* $line]} continue
        lassign [split $line \t] chain position name
        dict lappend chains $chain $name
    }
    close $handle
    set broken 0
    dict for {chain names} $chains {
        set expected [list port "scan_in\[$chain\]"]
        foreach name $names {
            set inst [find_inst $block $name]
            if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
                puts "FAIL chain $chain: $name is no scan flop of the database"
                incr broken
                break
            }
            set found [source_of [[$inst findITerm SI] getNet]]
            if {$found ne $expected} {
                puts "FAIL chain $chain: SI of $name comes from {$found}, the table says {$expected}"
                incr broken
            }
            set expected [list pin [$inst getName] QN]
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        if {$out eq "NULL" || [source_of [$out getNet]] ne $expected} {
            puts "FAIL chain $chain: scan_out\[$chain\] is not driven by the last stage"
            incr broken
        }
        puts "chain $chain: [llength $names] stages"
    }
    if {$broken || ![dict size $chains]} {
        puts "FAIL netlist: the scan chain table does not match the database ($broken findings)"
        exit 1
    }
}

write_verilog -include_pwr_gnd $prefix.pg.v
write_verilog -remove_cells $physical $prefix.v
puts "netlist [file tail $prefix].v: [expr {[llength [$block getInsts]] - [tcl::mathop::+ {*}[lmap name $physical {dict get $counts $name}]]}] of [llength [$block getInsts]] instances"
