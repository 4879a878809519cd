# scan_en buffer tree, ahead of repair_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm scan_en] getNet]
if {[$block findInst scan_en_tree_1] ne "NULL"} {
    error "scan_enable_tree: the database has a scan_en tree already"
}

# Items are {object x y}. A group is halved at the median of its longer side
# until it holds at most $count items and spans at most $span um.
proc split_group {items count span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $count && max($width, $height) <= $span * $::dbu} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 $half-1] $count $span] \
                   [split_group [lrange $sorted $half end] $count $span]]
}

proc tree_buffer {master x y} {
    set name scan_en_tree_[incr ::tree_index]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    # A net named as its driver is left without wires by read_spef.
    [$inst findITerm Y] connect [odb::dbNet_create $::block ${name}_net]
    lappend ::tree_buffers $inst
    return $inst
}

# A load more than $reach um from its driver gets repeaters on the way.
# Beyond that length the placement estimate's wire RC costs more than a
# buffer, and repair_design would leave such a wire alone as long as its
# slew holds.
set reach 100
set repeater [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
proc join_load {net iterm x y from_x from_y} {
    set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
    set stages [expr {int(ceil(double($length) / ($::reach * $::dbu))) - 1}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set inst [tree_buffer $::repeater \
            [expr {$from_x + ($x - $from_x) * $stage / ($stages + 1)}] \
            [expr {$from_y + ($y - $from_y) * $stage / ($stages + 1)}]]
        [$inst findITerm A] connect $net
        set net [[$inst findITerm Y] getNet]
    }
    $iterm disconnect
    $iterm connect $net
}

# loads
# Left to repair_design, the net became a chain of about 40 BUFx24 cells,
# 4.4 ns from the port to the east tiles (run top-11), so it gets a tree of
# its own here. The loads are clustered by location, with a buffer for each
# cluster, level by level up to the port.
set nodes {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend nodes [list $iterm $x $y]
    }
}
set load_count [llength $nodes]
if {$load_count == 0} {
    error "scan_enable_tree: scan_en has no loads"
}

# levels from the leaves up: children, span in um, cell
set levels {
    {24 25 BUFx12_ASAP7_75t_R}
    {8 80 BUFx16f_ASAP7_75t_R}
    {4 250 BUFx24_ASAP7_75t_R}
    {4 2000 BUFx24_ASAP7_75t_R}
}

# cells from the kit, none kept out
foreach cell [concat [lmap level $levels {lindex $level 2}] [$repeater getName]] {
    if {[[ord::get_db] findMaster $cell] eq "NULL"} {
        error "scan_enable_tree: no cell $cell in the kit"
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $cell]} {
            error "scan_enable_tree: $cell is kept out by DONT_USE_CELLS ($pattern)"
        }
    }
}

# Each group's buffer stands on the member nearest the middle of the group,
# so that it lands among cells and not on a macro.
set tree_index 0
set tree_buffers {}
set depth 0
while {1} {
    lassign [lindex $levels [expr {min($depth, [llength $levels] - 1)}]] count span cell
    set master [[ord::get_db] findMaster $cell]
    set parents {}
    foreach group [split_group $nodes $count $span] {
        set xs [lmap item $group {lindex $item 1}]
        set ys [lmap item $group {lindex $item 2}]
        set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        set distances [lmap item $group {
            list [expr {abs([lindex $item 1] - $center_x) + abs([lindex $item 2] - $center_y)}] [lindex $item 1] [lindex $item 2]
        }]
        lassign [lindex [lsort -integer -index 0 $distances] 0] distance x y

        set inst [tree_buffer $master $x $y]
        foreach item $group {
            join_load [[$inst findITerm Y] getNet] {*}$item $x $y
        }
        lappend parents [list [$inst findITerm A] $x $y]
    }
    incr depth
    set nodes $parents
    if {[llength $nodes] == 1} break
}

# port
set port_box [lindex [[lindex [[$block findBTerm scan_en] getBPins] 0] getBoxes] 0]
join_load $port_net {*}[lindex $nodes 0] \
    [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# every load once below the port
proc tree_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match scan_en_tree_* [$inst getName]]} {
            incr loads [tree_loads [[$inst findITerm Y] getNet]]
        } else {
            incr loads
        }
    }
    return $loads
}
set reached [tree_loads $port_net]
if {$reached != $load_count || [llength [$port_net getITerms]] != 1} {
    error "scan_enable_tree: $reached of $load_count loads below the port, [llength [$port_net getITerms]] pins on scan_en"
}

# size
set area 0.0
foreach inst $tree_buffers {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "scan_en tree: %d loads, %d buffers in %d levels, %.1f um2" $load_count [llength $tree_buffers] $depth $area]

# legalise
detailed_placement
estimate_parasitics -placement
