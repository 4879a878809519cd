# Double spacing for the clock nets above the leaves that have no rule
#
# The builder gives its own nets above the leaves a rule of double spacing
# (CTS_NDR_*), but the nets that flow/nms_top/clock_trunk.tcl makes (the
# trunk, the taps, the branch roots, repeaters and delay chains) had none.
# In run top-18 the trunk's stages towards tap 3, 70 to 150 um each on M4
# and M6 through the spine's busiest cuts, read 6 to 10 ps more per stage on
# the routed parasitics at FF than on the placement estimates with M5 clock
# wires that the trunk balanced them with, and those of the east half 3 to
# 7 ps less: tap 3's output came 33 ps later (421.4 against 388.4 ps, late
# derate) and tap 6's 7 ps earlier (337.4 against 344.8 ps, early derate).
# A spine return register on tap 6's branch feeding one on tap 3's read
# +26.1 ps of hold on the estimates at global route and -8.5 ps at sign-off
# (6 endpoints). Every clock net that drives only buffers, inverters and
# clock gates gets the builder's spacing here, so that its coupling stays
# near what the estimates assume. Leaf nets, which drive registers, keep the
# default rule, as the builder's do, and so do the nets into a block's clock
# pin: in a trial on run top-18's tree the global router could not give
# them the spacing at the tiles' pins, and took it off them one per ten
# rounds of its overflow repair (GRT-0273, clock_tile_0_net on).
set ndr_block [ord::get_db_block]
set ndr_name TRUNK_NDR
if {[$ndr_block findNonDefaultRule $ndr_name] eq "NULL"} {
    create_ndr -name $ndr_name -spacing {M1:M9 *2}
}
set ndr_rule [$ndr_block findNonDefaultRule $ndr_name]

set ndr_queue {}
foreach port {clk cfg_clk} {
    set bterm [$ndr_block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock_ndr: no net on port $port"
    }
    lappend ndr_queue [$bterm getNet]
}
set ndr_seen {}
set ndr_given 0
set ndr_kept 0
set ndr_leaves 0
set ndr_block_nets 0
while {[llength $ndr_queue]} {
    set net [lindex $ndr_queue 0]
    set ndr_queue [lrange $ndr_queue 1 end]
    if {[dict exists $ndr_seen [$net getName]]} continue
    dict set ndr_seen [$net getName] 1
    set leaf 0
    set block_sink 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            set block_sink 1
            continue
        }
        if {[string match ICG* $master_name] && $pin eq "CLK"} {
            set next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master_name] && $pin eq "A"} {
            set next [[$inst findITerm Y] getNet]
        } else {
            set leaf 1
            continue
        }
        if {$next ne "NULL"} {
            lappend ndr_queue $next
        }
    }
    if {$leaf} {
        incr ndr_leaves
    } elseif {$block_sink} {
        incr ndr_block_nets
    } elseif {[$net getNonDefaultRule] ne "NULL"} {
        incr ndr_kept
    } else {
        $net setNonDefaultRule $ndr_rule
        incr ndr_given
    }
}
puts "clock nets above the leaves: $ndr_given given double spacing, $ndr_kept with the builder's rule; leaf nets $ndr_leaves, nets into a block $ndr_block_nets"
if {!$ndr_given && !$ndr_kept} {
    error "clock_ndr: no clock net above the leaves"
}
