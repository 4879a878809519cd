# Top clock tree: a trunk on the spine with a tap per tile

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
set tile_master $::env(TRUNK_TILE)
set delay_buffer $::env(TRUNK_DELAY_BUFFER)
set delay_last_buffer $::env(TRUNK_DELAY_LAST_BUFFER)
set delay_step $::env(TRUNK_DELAY_STEP)
set tolerance $::env(TRUNK_TOLERANCE)
set trunk_corner $::env(TRUNK_CORNER)

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {int(round($value * $::dbu))}]
}

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}

proc center {object} {
    set box [$object getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# tile insertion to its port registers
# The view has no latency of its own for the port registers, only their
# clock to output on the ret_ ports, which adds the register's clock to QN
# and the output buffers (TRUNK_TILE_OUTPUT_STAGE). The result must lie
# inside the view's clock tree paths.
set tile_liberty [lsearch -inline -glob $::env(EXTRA_LIBS_$trunk_corner) "*/${tile_master}_$trunk_corner.lib"]
if {$tile_liberty eq ""} {
    error "clock_trunk: no $trunk_corner Liberty of $tile_master in EXTRA_LIBS_$trunk_corner"
}
set pin_name ""
set timing_type ""
set in_rise 0
set tree_path [dict create]
set port_outputs {}
set file [open $tile_liberty]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin_name]} {
        set timing_type ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> timing_type]} {
    } elseif {[regexp {^\s*cell_rise} $line]} {
        set in_rise 1
    } elseif {$in_rise && [regexp {values\s*\(\s*"\s*([-0-9.eE]+)} $line -> value]} {
        set in_rise 0
        if {$pin_name eq "clk" && [string match *_clock_tree_path $timing_type]} {
            dict set tree_path $timing_type $value
        } elseif {[string match ret_* $pin_name] && $timing_type eq "rising_edge"} {
            lappend port_outputs $value
        }
    }
}
close $file
if {[dict size $tree_path] != 2 || ![llength $port_outputs]} {
    error "clock_trunk: $tile_liberty has no clock tree path or no ret_ clock to output"
}
set port_clock_to_output [lindex [lsort -real $port_outputs] [expr {[llength $port_outputs] / 2}]]
set tile_insertion [expr {$port_clock_to_output - $::env(TRUNK_TILE_OUTPUT_STAGE)}]
if {$tile_insertion < [dict get $tree_path min_clock_tree_path] || $tile_insertion > [dict get $tree_path max_clock_tree_path]} {
    error "clock_trunk: port insertion $tile_insertion ps lies outside the tile's clock tree paths ($tree_path)"
}
puts [format "trunk tile insertion %.1f ps (ret_ clock to output %.1f ps over %d ports, tree %.1f to %.1f ps, %s)" \
    $tile_insertion $port_clock_to_output [llength $port_outputs] \
    [dict get $tree_path min_clock_tree_path] [dict get $tree_path max_clock_tree_path] $trunk_corner]

# floorplan from the placed tiles
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        lappend tiles [list [lindex [center [$inst findITerm clk]] 0] $inst]
    }
}
set tiles [lmap pair [lsort -real -index 0 $tiles] {lindex $pair 1}]
set tile_x [lmap tile $tiles {lindex [center [$tile findITerm clk]] 0}]
set row_west [tcl::mathfunc::min {*}[lmap tile $tiles {um [[$tile getBBox] xMin]}]]
set spine_south [tcl::mathfunc::max {*}[lmap tile $tiles {um [[$tile getBBox] yMax]}]]
set core [$block getCoreArea]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set trunk_y [expr {floor(($spine_south + [um [$core yMax]]) / 2 / $row_height) * $row_height}]
set clock_port [$block findBTerm clk]
lassign [center $clock_port] port_x port_y
set root_net [$clock_port getNet]

# sinks by region
# Registers that face tiles through their ports join the tap of the middle
# tile they face. The spine's other registers east of the west region join
# the tap of the nearest tile clock pin, and every other sink joins the west
# region, wherever it was placed. The SRAMs are left off until the west tree
# is built, as the builder would put them on a macro tree of their own.
proc nearest_tap {x} {
    set best 0
    set index 0
    foreach tap_x $::tile_x {
        if {abs($tap_x - $x) < abs([lindex $::tile_x $best] - $x)} {
            set best $index
        }
        incr index
    }
    return $best
}
set faces [dict create]
set index 0
foreach tile $tiles {
    foreach pin [get_pins [$tile getName]/*] {
        set port [get_property $pin lib_pin_name]
        if {$port eq "clk" || [string match scan_* $port] || [string match tile_id* $port]} continue
        set input [expr {[get_property $pin direction] eq "input"}]
        foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 100 -endpoint_path_count 100] {
            set register [[sta::sta_to_db_pin [get_property $path [expr {$input ? "startpoint" : "endpoint"}]]] getInst]
            if {$register eq "NULL"} continue
            dict lappend faces [$register getName] $index
        }
    }
    incr index
}
set west_sinks {}
set spine_sinks [dict create]
set srams {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $tile_master} continue
    if {[$master isBlock]} {
        lappend srams $iterm
        continue
    }
    set x [lindex [center $inst] 0]
    if {[dict exists $faces [$inst getName]]} {
        set facing [lsort -integer -unique [dict get $faces [$inst getName]]]
        dict lappend spine_sinks [lindex $facing [expr {([llength $facing] - 1) / 2}]] $iterm
    } elseif {[string match $::env(TRUNK_SPINE_CELLS) [$inst getName]] && $x >= $row_west} {
        dict lappend spine_sinks [nearest_tap $x] $iterm
    } else {
        lappend west_sinks $iterm
    }
}
foreach iterm [$root_net getITerms] {
    $iterm disconnect
}

# trunk
# A net may not take its driver's name, or the netlist that sign-off writes
# does not read back.
proc trunk_buffer {name x y input output} {
    set inst [odb::dbInst_create $::block $::trunk_master $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $::block $output]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}
set x_start [expr {[um [$core xMin]] + 1.0}]
set trunk_net [trunk_buffer clock_root $x_start $port_y $root_net clock_trunk_0]
set west_net [trunk_buffer clock_west_root $x_start $port_y $trunk_net clock_west]
foreach iterm $west_sinks {
    $iterm connect $west_net
}

# Stations stand at most TRUNK_PITCH apart. A chain trunk (TRUNK_SHAPE
# chain) runs from the west end of the spine over every tile's clock pin in
# turn. A balanced trunk runs unloaded to the middle of the tile row and then
# halves the row at each level, so that every tap has the same depth and
# wire length, at the cost of the east end's insertion at every tap.
set station 0
proc trunk_run {net from to} {
    set gaps [expr {max(1, int(ceil(abs($to - $from) / $::env(TRUNK_PITCH) - 1e-6)))}]
    for {set step 1} {$step <= $gaps} {incr step} {
        incr ::station
        set x [expr {$from + $step * ($to - $from) / $gaps}]
        set net [trunk_buffer clock_trunk_$::station $x $::trunk_y $net clock_trunk_${::station}_net]
    }
    return $net
}

# Each tap drives the tile's own buffer (clock_tile_N, the CTS buffer, at
# the tile's clock pin) and the spine branch's root. The tile's views are
# written with that cell alone driving the clock pin (VIEW_TAP_CELL in
# flow/iou_tile/config.mk); in run top-13 the tap drove the pin and the
# branch root together, and the Liberty read 10 to 12 ps off flat timing.
set spine_nets {}
proc trunk_tap {net tap} {
    set x [lindex $::tile_x $tap]
    set tap_net [trunk_buffer clock_tap_$tap $x $::trunk_y $net clock_tap_${tap}_net]
    set pin [[lindex $::tiles $tap] findITerm clk]
    lassign [center $pin] pin_x pin_y
    set tile_net [trunk_buffer clock_tile_$tap $pin_x [expr {$::spine_south + $::row_height}] $tap_net clock_tile_${tap}_net]
    $pin connect $tile_net
    if {[dict exists $::spine_sinks $tap]} {
        set spine_net [trunk_buffer clock_spine_root_$tap $x $::trunk_y $tap_net clock_spine_$tap]
        foreach iterm [dict get $::spine_sinks $tap] {
            $iterm connect $spine_net
        }
        lappend ::spine_nets $spine_net
    }
}

proc trunk_split {net x taps} {
    if {[llength $taps] == 1} {
        trunk_tap $net [lindex $taps 0]
        return
    }
    set half [expr {[llength $taps] / 2}]
    foreach part [list [lrange $taps 0 [expr {$half - 1}]] [lrange $taps $half end]] {
        set part_x [mean [lmap tap $part {lindex $::tile_x $tap}]]
        trunk_split [trunk_run $net $x $part_x] $part_x $part
    }
}

set taps [lsearch -all $tiles *]
if {$::env(TRUNK_SHAPE) eq "balanced"} {
    set middle [mean $tile_x]
    trunk_split [trunk_run $trunk_net $x_start $middle] $middle $taps
} else {
    set x $x_start
    foreach tap $taps {
        set trunk_net [trunk_run $trunk_net $x [lindex $tile_x $tap]]
        set x [lindex $tile_x $tap]
        trunk_tap $trunk_net $tap
    }
}
puts [format "trunk %s, %d stations at y %.2f um, %d facing registers, %d spine sinks, %d west sinks" $::env(TRUNK_SHAPE) \
    $station $trunk_y [dict size $faces] [llength [concat {*}[dict values $spine_sinks]]] [llength $west_sinks]]

# nets for the builder: the branches, every gated net below them and the
# configuration clock
proc gated_nets {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
        set gated [[[$iterm getInst] findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend nets $gated {*}[gated_nets $gated]
        }
    }
    return $nets
}
set tree_nets {}
foreach net [concat $west_net $spine_nets [[$block findBTerm cfg_clk] getNet]] {
    lappend tree_nets $net {*}[gated_nets $net]
}
clock_tree_synthesis \
    -clk_nets [join [lmap net $tree_nets {$net getName}]] \
    -root_buf $::env(CTS_BUFFER) \
    -buf_list $::env(CTS_BUFFER) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -dont_use_dummy_load \
    -repair_clock_nets

# The builder moves a branch root to the middle of its sinks and may buffer
# the tap net on the way, so each tile pin goes back onto its own buffer's net.
set index 0
foreach tile $tiles {
    set iterm [$tile findITerm clk]
    set tap_net [$block findNet clock_tile_${index}_net]
    if {[[$iterm getNet] getName] ne [$tap_net getName]} {
        $iterm disconnect
        $iterm connect $tap_net
    }
    incr index
}

# builder's buffers on the trunk
# The builder's wire repair also buffers the trunk's own nets, which it was
# not asked to build. In run top-12 it put a BUFx16f on the root net that
# then drove both the trunk and the west branch, so the west branch's padding
# went into the trunk. Such buffers come off, and the repeaters below take
# their place.
set trunk_nets [lsearch -all -inline -regexp [lmap net [$block getNets] {$net getName}] {^clock_(trunk|tap|tile)_[0-9]+(_net)?$}]
set unbuffered 0
foreach name $trunk_nets {
    set net [$block findNet $name]
    set found 1
    while {$found} {
        set found 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [string match clock_* [$inst getName]]
                || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            foreach load [$output getITerms] {
                if {[$load isInputSignal]} {
                    $load disconnect
                    $load connect $net
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr unbuffered
            set found 1
            break
        }
    }
}
puts "trunk builder buffers removed $unbuffered"

# Sinks on a tap net go back below their branch root. In run top-14's first
# tree the builder counted 2 of branch 0's 35 sinks, and the other 33 ended
# on the tap net, ahead of the branch's delay chain. Each goes onto the leaf
# net of its branch whose buffer stands nearest, not onto the branch root's
# net: in run top-17 one such register, u_back_end.u_spine.return_merge[18],
# hung on clock_spine_3 itself, 213 um from the root buffer, and read
# 261.87 ps of clock slew at TT. The wide-leaf split below then takes a leaf
# that this widens.
proc branch_leaves {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend leaves {*}[branch_leaves $output]
            }
        } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves $net
    }
    return $leaves
}
proc nearest_leaf {leaves iterm} {
    lassign [center [$iterm getInst]] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [center [$driver getInst]] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    return $best
}
set moved 0
set moved_to_root 0
foreach spine_net $spine_nets {
    set tap [lindex [split [$spine_net getName] _] end]
    set leaves [lsearch -all -inline -not -exact [branch_leaves $spine_net] $spine_net]
    foreach iterm [[$block findNet clock_tap_${tap}_net] getITerms] {
        set name [[$iterm getInst] getName]
        if {![$iterm isInputSignal] || [string match clock_* $name] || [string match clone_* $name]} continue
        set leaf [nearest_leaf $leaves $iterm]
        $iterm disconnect
        if {$leaf eq ""} {
            $iterm connect $spine_net
            incr moved_to_root
        } else {
            $iterm connect $leaf
        }
        incr moved
    }
}
puts "trunk sinks moved from tap nets $moved ($moved_to_root onto a branch root with no leaf)"

# The builder clones a gate whose sinks lie far apart and leaves the clone's
# clock input open (run top-10's decay gate), so a clone joins its
# original's clock net.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} continue
    if {[regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original] && [$block findInst $original] ne "NULL"} {
        [$inst findITerm CLK] connect [[[$block findInst $original] findITerm CLK] getNet]
    }
}

# wide leaves
# The builder's cluster diameter does not hold below the gates and on the
# spine branches: in run top-13 76 of 504 leaf buffers drove registers
# spread over more than 40 um (half perimeter), up to 157 um under a beat
# gate of the stream input, and their clock pins read up to 114.7 ps of slew
# at TT. A leaf whose registers span more than TRUNK_LEAF_SPAN is split by
# bisection at the median across the longer side, until each group spans at
# most that or holds one sink. The group nearest the old
# buffer stays on it; each other group gets a new buffer of the same cell at
# its centre, driven from the old buffer's input net, so that every group
# sits at the same depth as before. The long wires that this leaves above
# the new buffers get repeaters below, and the delay rounds balance them.
proc leaf_groups {sinks span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] == 1 || $width + $height <= $span} {
        return [list $sinks]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
                [leaf_groups [lrange $sorted $half end] $span]]
}
set leaf_span $::env(TRUNK_LEAF_SPAN)
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^clock_(root|west_root|trunk|tap|tile)_} [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set sinks {}
    set registers 0
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match SDF* [[$load getMaster] getName]] || [string match DFF* [[$load getMaster] getName]]} {
            incr registers
        }
        lassign [center $load] x y
        lappend sinks [list $iterm $x $y]
    }
    if {$registers < 2} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $leaf_span} {
        lappend leaves [list $inst $sinks]
    }
}
set split_buffers 0
foreach leaf $leaves {
    lassign $leaf inst sinks
    lassign [center $inst] leaf_x leaf_y
    set groups [leaf_groups $sinks $leaf_span]
    set keep 0
    set nearest ""
    set index 0
    foreach group $groups {
        set distance 0.0
        foreach sink $group {
            set distance [expr {$distance + abs([lindex $sink 1] - $leaf_x) + abs([lindex $sink 2] - $leaf_y)}]
        }
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set keep $index
        }
        incr index
    }
    set input [[$inst findITerm A] getNet]
    set index 0
    foreach group $groups {
        if {$index != $keep} {
            set xs [lmap sink $group {lindex $sink 1}]
            set ys [lmap sink $group {lindex $sink 2}]
            set name [$inst getName]_split$index
            set buffer [odb::dbInst_create $block [$inst getMaster] $name]
            $buffer setLocation [dbu [mean $xs]] [dbu [mean $ys]]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $input
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            foreach sink $group {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $net
            }
            incr split_buffers
        }
        incr index
    }
}

# Leaf buffers away from their registers
# On the spine the builder's H-tree places leaf buffers at its own branch
# points along the long, thin branch, not at their registers. In run top-14
# clkbuf_4_15__f_clock_spine_3 stood 75 um east of its 15 registers (which
# span 16 um), and those 15 clock pins were the only ones over sign-off's
# clock slew limit (99.9 ps at TT). Every leaf buffer, split or kept, that
# stands more than half of TRUNK_LEAF_SPAN from the centre of its registers'
# box moves there; the repeaters and delay rounds below see its new wire.
set recentred 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^clock_(root|west_root|trunk|tap|tile)_} [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set xs {}
    set ys {}
    set registers 0
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match SDF* [[$load getMaster] getName]] || [string match DFF* [[$load getMaster] getName]]} {
            incr registers
        }
        lassign [center $load] x y
        lappend xs $x
        lappend ys $y
    }
    if {$registers < 2} continue
    set sink_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set sink_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [center $inst] x y
    if {abs($x - $sink_x) + abs($y - $sink_y) > $leaf_span / 2.0} {
        set box [$inst getBBox]
        $inst setLocation [dbu [expr {$sink_x - [um [$box getDX]] / 2}]] [dbu [expr {$sink_y - [um [$box getDY]] / 2}]]
        incr recentred
    }
}
global_connect
detailed_placement
puts "trunk wide leaves [llength $leaves], split buffers $split_buffers, leaf buffers moved to their registers $recentred"

# output of a buffer or gate whose clock input this pin is
proc tree_output {pin} {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set input [get_property $pin lib_pin_name]
    if {[string match BUF* $master] && $input eq "A"} {
        return [get_pins -of_objects $cell -filter "lib_pin_name==Y"]
    }
    if {[string match ICG* $master] && $input eq "CLK"} {
        return [get_pins -of_objects $cell -filter "lib_pin_name==GCLK"]
    }
    return ""
}

proc tree_loads {output} {
    return [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]
}

# long clock wires
# The builder moves each branch root to the middle of its sinks, and a
# clone now takes its clock from its original, so a wire into either can
# run 200 um without a buffer (674 ps of slew at TT on the decay gate's
# clone). Every buffer or gate of the tree further than TRUNK_PITCH from its
# driver gets a repeater every TRUNK_PITCH. Repeaters ahead of the trunk
# take its name, which keeps them out of the west branch below.
set repeater_index 0
proc repeat_wire {pin driver} {
    lassign [center [sta::sta_to_db_pin $driver]] x0 y0
    lassign [center [sta::sta_to_db_pin $pin]] x1 y1
    set count [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $::env(TRUNK_PITCH))) - 1}]
    set prefix [expr {[string match clock_trunk* [get_full_name [get_cells -of_objects $pin]]] ? "clock_trunk_repeater" : "clock_repeater"}]
    for {set index 1} {$index <= $count} {incr index} {
        set fraction [expr {double($index) / ($count + 1)}]
        set name ${prefix}_$::repeater_index
        incr ::repeater_index
        insert_buffer -buffer_cell $::env(CTS_BUFFER) -net [get_nets -of_objects $pin] -load_pins [list $pin] \
            -location [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]] \
            -buffer_name $name -net_name ${name}_net
    }
}
set outputs [list [get_pins clock_root/Y]]
while {[llength $outputs]} {
    set driver [lindex $outputs 0]
    set outputs [lrange $outputs 1 end]
    foreach load [tree_loads $driver] {
        set next [tree_output $load]
        if {$next ne ""} {
            repeat_wire $load $driver
            lappend outputs $next
        }
    }
}
puts "trunk repeaters $repeater_index"

# trunk net above a clock net, through buffers only
proc trunk_entry {net} {
    for {set depth 0} {$depth < 256} {incr depth} {
        if {[string match clock_trunk_* [$net getName]] || [string match clock_tap_* [$net getName]]} {
            return [$net getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# SRAMs on the nearest west leaf that no gate drives
foreach iterm $srams {
    lassign [center $iterm] px py
    set best ""
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set leaf 0
        foreach load [$net getITerms] {
            if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
                set leaf 1
                break
            }
        }
        if {!$leaf || [trunk_entry $net] ne "clock_trunk_0"} continue
        lassign [center $inst] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock_trunk: no ungated west leaf for [[$iterm getInst] getName]"
    }
    $iterm connect $best
}

# no clock pin left open
set open {}
foreach inst [$block getInsts] {
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            lappend open [$inst getName]/$name
        }
    }
}
if {[llength $open]} {
    error "clock_trunk: [llength $open] clock pins left open: [lrange $open 0 9]"
}

# delays
# Inside each branch, every subtree whose sinks arrive earlier than its
# siblings' (median against the latest median) is delayed as a whole by a
# chain ahead of its buffer or gate, and early sinks on a net by a chain
# ahead of them. Then each branch's median sink is brought to its target by a
# chain at the branch root. A spine branch aims at its tile's clock pin plus
# the tile's port insertion (itself a median over the tile's ret_ ports),
# and the west branch at the first tile's. Delays are matched without the SDC's derates, which come
# back with the SDC at the end.
unset_timing_derate

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc pin_location {pins} {
    set points [lmap pin $pins {center [sta::sta_to_db_pin $pin]}]
    return [list [mean [lmap point $points {lindex $point 0}]] [mean [lmap point $points {lindex $point 1}]]]
}

set delay_index 0
proc insert_delay {pins offset last_cell {prefix clock_delay} {round_up 0.5}} {
    set count [expr {int($offset / $::delay_step + $round_up)}]
    set location [pin_location $pins]
    for {set index 0} {$index < $count} {incr index} {
        set cell [expr {$index == $count - 1 ? $last_cell : $::delay_buffer}]
        set name ${prefix}_$::delay_index
        incr ::delay_index
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
            -location $location -buffer_name $name -net_name ${name}_net
    }
    return $count
}

# Sinks below each load, and the median of their arrivals kept for every load
# on the way. Subtrees are balanced on that median, the arrival of most of
# their registers, and not on their latest sink: in run top-20's first trial
# tree, with balancing on the latest sink, the west region's register tree
# (3,463 registers) spread 48 ps below its latest sink while a gated net's
# registers spread 15 ps, so the gated registers arrived 25 to 40 ps after
# most of the registers they exchange data with (review item C-R5; 42 ps
# from the beat gates' registers to the score filter's at global route).
proc arrivals_below {loads} {
    set values {}
    foreach load $loads {
        set next [tree_output $load]
        if {$next ne ""} {
            set below_load [arrivals_below [tree_loads $next]]
        } elseif {[dict exists $::sinks [get_full_name $load]]} {
            set value [arrival $load]
            set below_load [expr {$value eq "" ? {} : [list $value]}]
        } else {
            continue
        }
        if {![llength $below_load]} continue
        dict set ::below [get_full_name $load] [median $below_load]
        lappend values {*}$below_load
    }
    return $values
}

proc bulk_of {loads} {
    set values [arrivals_below $loads]
    return [expr {[llength $values] ? [median $values] : ""}]
}

# Padding runs from the leaves up: each subtree is balanced inside first,
# its median measured again when that added cells, and only then compared
# with its siblings. Balanced from the root down on medians measured once a
# round, the first trial of this rule did not settle: every round's padding
# inside a subtree raised the median that its siblings had just been padded
# to, and eight rounds added 1,131 cells with 101 still going in.
proc pad_loads {all_loads} {
    set loads {}
    foreach load $all_loads {
        if {[dict exists $::below [get_full_name $load]]} {
            lappend loads $load
        }
    }
    if {![llength $loads]} {
        return 0
    }
    set inserted 0
    foreach load $loads {
        set next [tree_output $load]
        if {$next ne ""} {
            set inside [pad_loads [tree_loads $next]]
            if {$inside} {
                arrivals_below [list $load]
                incr inserted $inside
            }
        }
    }
    # the latest median among the siblings is the reference
    set latest [tcl::mathfunc::max {*}[lmap load $loads {dict get $::below [get_full_name $load]}]]
    set early {}
    foreach load $loads {
        set value [dict get $::below [get_full_name $load]]
        if {$latest - $value <= $::tolerance} continue
        if {[tree_output $load] ne ""} {
            incr inserted [insert_delay [list $load] [expr {$latest - $value}] $::delay_buffer clock_delay 0.25]
        } else {
            lappend early $load
        }
    }
    if {[llength $early]} {
        set offset [expr {$latest - [median [lmap load $early {dict get $::below [get_full_name $load]}]]}]
        incr inserted [insert_delay $early $offset [expr {[llength $early] > 1 ? $::delay_last_buffer : $::delay_buffer}] clock_delay 0.25]
    }
    return $inserted
}

# Branch entries: the loads of the root net other than the trunk, and the
# loads of each tap net other than the tile. The builder may have split a
# branch root into clones, which hang there too.
proc branch_loads {output skip} {
    set loads {}
    foreach load [tree_loads $output] {
        set name [get_full_name [get_cells -of_objects $load]]
        if {[lsearch -exact $skip [get_full_name $load]] >= 0 || [string match clock_trunk* $name]} continue
        lappend loads $load
    }
    return $loads
}

set trunk_delays 0
for {set round 1} {$round <= $::env(TRUNK_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set sinks [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName] ne $tile_master} {
            dict set sinks [get_full_name $pin] 1
        }
    }
    foreach iterm $srams {
        dict set sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
    }
    set below [dict create]
    set tile_arrival [lmap tile $tiles {arrival [get_pins [$tile getName]/clk]}]
    puts "trunk round $round taps: [lmap value $tile_arrival {format %.1f $value}] ps"
    set entries [dict create]
    foreach tap [lmap net $spine_nets {lindex [split [$net getName] _] end}] {
        dict set entries $tap [branch_loads [get_pins clock_tap_$tap/Y] [list clock_tile_$tap/A]]
    }
    dict set entries west [branch_loads [get_pins clock_root/Y] {}]
    set latest [dict create]
    dict for {branch loads} $entries {
        dict set latest $branch [bulk_of $loads]
    }
    set inserted 0
    dict for {branch loads} $entries {
        incr inserted [pad_loads $loads]
    }

    # Branch roots move once padding has settled, since padding moves a
    # branch's median sink too. Padding stops a quarter step short, so that
    # a padded subtree never passes its reference by more than that (rounded
    # to the nearest step, a second trial of the median rule still put in
    # about 100 cells a round after eight rounds, each overshoot becoming
    # the next reference). A west
    # branch later than its target delays the trunk instead. A spine branch
    # later than its target loses cells of its root chain, if it has one, and
    # is left so otherwise: a chain at the tile's clock pin would move the
    # tile against every other register that faces it. A root chain can
    # overshoot, since its first cell drives the wire from the tap (run
    # top-14's first tree: 222 ps for a 164 ps offset on tap 3's branch).
    if {$inserted == 0 || $round > $::env(TRUNK_ROUNDS) / 2} {
        dict for {branch loads} $entries {
            # padding may have put a chain ahead of an entry in this round
            if {$branch eq "west"} {
                set loads [branch_loads [get_pins clock_root/Y] {}]
            } else {
                set loads [branch_loads [get_pins clock_tap_$branch/Y] [list clock_tile_$branch/A]]
            }
            dict set latest $branch [bulk_of $loads]
            if {$branch eq "west"} {
                set tap 0
                set behind {}
                foreach load [tree_loads [get_pins clock_root/Y]] {
                    if {[string match clock_trunk* [get_full_name [get_cells -of_objects $load]]]} {
                        lappend behind $load
                    }
                }
            } else {
                set tap $branch
                set behind {}
            }
            set target [expr {[lindex $tile_arrival $tap] + $tile_insertion}]
            set offset [expr {$target - [dict get $latest $branch]}]
            puts [format "trunk round %d %s: target %.1f ps, median sink %.1f ps" $round $branch $target [dict get $latest $branch]]
            if {$offset > $tolerance} {
                incr inserted [insert_delay $loads $offset [expr {[llength $loads] > 1 ? $delay_last_buffer : $delay_buffer}]]
            } elseif {$offset < -$tolerance && [llength $behind]} {
                incr inserted [insert_delay $behind [expr {-$offset}] $delay_buffer clock_trunk_delay]
            } elseif {$offset < -$tolerance && [llength $loads] == 1} {
                set chain {}
                set load [lindex $loads 0]
                while {[string match clock_delay_* [get_full_name [get_cells -of_objects $load]]]} {
                    set cell [get_cells -of_objects $load]
                    lappend chain [get_full_name $cell]
                    set next [tree_loads [get_pins -of_objects $cell -filter "lib_pin_name==Y"]]
                    if {[llength $next] != 1} break
                    set load [lindex $next 0]
                }
                set count [expr {min([llength $chain], int(-$offset / $delay_step + 0.5))}]
                foreach name [lrange $chain 0 [expr {$count - 1}]] {
                    set inst [$block findInst $name]
                    set input [[$inst findITerm A] getNet]
                    set output [[$inst findITerm Y] getNet]
                    foreach iterm [$output getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm disconnect
                            $iterm connect $input
                        }
                    }
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $output
                    incr inserted
                }
                puts "trunk round $round $branch: $count of [llength $chain] root chain cells removed"
            }
        }
    }
    puts "trunk round $round: $inserted delay buffers"
    incr trunk_delays $inserted
    if {$inserted == 0} break
    detailed_placement
}
puts "trunk delay buffers $trunk_delays"
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
