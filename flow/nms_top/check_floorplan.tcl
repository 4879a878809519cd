# Holds the top's database to its floorplan targets: outline, pin sides, tile
# row and channels, SRAM orientation, keep-outs, spine rows and layers.
#
#   make -f flow/Makefile top_check CHECK_ODB=build/nms_top/5_place.odb

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc overlaps {a x0 y0 x1 y1} {
    return [expr {[$a xMin] < $x1 && [$a xMax] > $x0 && [$a yMin] < $y1 && [$a yMax] > $y0}]
}

# layer targets from the specification's limits of both levels
proc limit {file key} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp "$key = \"(M\\d+)\"" $text -> value]} {
        error "check: no $key in $file"
    }
    return $value
}
set top_signal_layer [limit signoff/nms_top.limits.toml top_layer]
set top_supply_layer [limit signoff/nms_top.limits.toml top_supply_layer]
set tile_top_layer [limit signoff/iou_tile.limits.toml top_layer]

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "check outline %.3f x %.3f um, %.2f:1" [um [$die dx]] [um [$die dy]] $aspect]
if {abs($aspect - $::env(ASPECT_RATIO)) > 0.01 * $::env(ASPECT_RATIO)} {
    fail [format "outline is %.2f:1, the target %s:1" $aspect $::env(ASPECT_RATIO)]
}

# macros
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "iou_tile"} {
        regexp {u_tile(\d+)$} [$inst getName] -> index
        lappend tiles [list $index $inst]
    } else {
        lappend srams $inst
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        fail "macro [$inst getName] is not fixed"
    }
}
set tiles [lmap pair [lsort -integer -index 0 $tiles] {lindex $pair 1}]

# Signal pins of a placed macro, by the edge of the macro that they lie on
proc pin_edges {inst} {
    set box [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set edge inside
        if {[$pin yMax] == [$box yMax]} { set edge north }
        if {[$pin yMin] == [$box yMin]} { set edge south }
        if {[$pin xMin] == [$box xMin]} { set edge west }
        if {[$pin xMax] == [$box xMax]} { set edge east }
        dict incr edges $edge
    }
    return $edges
}

# tile row: eight tiles west to east in one row, one orientation, pins north
if {[llength $tiles] != 8} {
    fail "[llength $tiles] tiles, 8 expected"
}
set max_channel $::env(TILE_CHANNEL_MAX)
set orients [lsort -unique [lmap tile $tiles {$tile getOrient}]]
if {[llength $orients] != 1} {
    fail "tiles are placed in orientations $orients"
}
set previous ""
set widest 0.0
foreach tile $tiles {
    set edges [pin_edges $tile]
    if {[dict keys $edges] ne {north}} {
        fail "[$tile getName] has its pins on the edges $edges, not north"
    }
    set box [$tile getBBox]
    if {$previous ne ""} {
        set last [$previous getBBox]
        if {[$box yMin] != [$last yMin]} {
            fail "[$tile getName] is not in one row with [$previous getName]"
        }
        set channel [um [expr {[$box xMin] - [$last xMax]}]]
        set widest [expr {max($widest, $channel)}]
        if {$channel < 0 || $channel > $max_channel} {
            fail [format "channel between %s and %s is %.3f um, at most %s" [$previous getName] [$tile getName] $channel $max_channel]
        }
    }
    set previous $tile
}
puts [format "check tiles %d in orientation %s, widest channel %.3f um" [llength $tiles] $orients $widest]

# SRAMs: pins facing east towards the logic, the lower tier flush with the
# south edge of the core, the box store the easternmost of its tier
set tiers {}
foreach sram $srams {
    set edges [pin_edges $sram]
    if {[dict keys $edges] ne {east}} {
        fail "[$sram getName] has its pins on the edges $edges, not east"
    }
    dict lappend tiers [[$sram getBBox] yMin] $sram
}
set lowest [lindex [lsort -integer [dict keys $tiers]] 0]
if {[llength $srams] && $lowest != [$core yMin]} {
    fail "the lowest SRAM tier stands [um [expr {$lowest - [$core yMin]}]] um above the core's south edge"
}
dict for {y tier} $tiers {
    set tier [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tier]
    if {![string match *box_store* [[lindex $tier end] getName]]} {
        fail "the easternmost SRAM of the tier at [um $y] um is [[lindex $tier end] getName], not a box store"
    }
}
puts "check SRAMs [llength $srams] in [dict size $tiers] tiers"

# keep-outs: no cell within a macro's halo or in a channel between tiles
set halo [expr {int(round($::env(MACRO_HALO) * $dbu))}]
set keep_outs {}
foreach macro [concat $tiles $srams] {
    set box [$macro getBBox]
    lappend keep_outs [list [$macro getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
for {set index 1} {$index < [llength $tiles]} {incr index} {
    set west [[lindex $tiles [expr {$index - 1}]] getBBox]
    set east [[lindex $tiles $index] getBBox]
    lappend keep_outs [list "channel $index" [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out name x0 y0 x1 y1
        if {[overlaps $box $x0 $y0 $x1 $y1]} {
            incr intruders
            if {$intruders <= 10} {
                fail "[$inst getName] lies in the keep-out of $name"
            }
        }
    }
}
if {$intruders > 10} {
    fail "[expr {$intruders - 10}] more cells in keep-outs"
}

# spine: rows above the tile row, with no hard blockage over them
set tile_top [[[lindex $tiles 0] getBBox] yMax]
set tile_west [[[lindex $tiles 0] getBBox] xMin]
set tile_east [[[lindex $tiles end] getBBox] xMax]
set spine_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $tile_top && [$box xMin] <= $tile_west && [$box xMax] >= $tile_east} {
        incr spine_rows
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box yMax] > $tile_top && [$box xMax] > $tile_west} {
        fail "a placement blockage ([um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]) lies over the spine"
    }
}
puts "check spine rows $spine_rows over the whole tile row"
if {!$spine_rows} {
    fail "the spine has no rows"
}

# pins: the NPU stream on the north edge's west third, the rest on the west
# edge, none east or south, on the signal layers
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set sides {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want [expr {[string match s_axis_* $name] ? "north" : "west"}]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "pin $name is not placed"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set side inside
            if {[$box yMax] == [$die yMax]} { set side north }
            if {[$box yMin] == [$die yMin]} { set side south }
            if {[$box xMin] == [$die xMin]} { set side west }
            if {[$box xMax] == [$die xMax]} { set side east }
            dict incr sides $side
            if {$side ne $want} {
                fail "pin $name is on the $side side, not $want"
            }
            if {$side eq "north" && [$box xMax] > [$die xMin] + [$die dx] / 3} {
                fail "pin $name lies east of the north edge's west third"
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail "pin $name is on [[$box getTechLayer] getName], above $top_signal_layer"
            }
        }
    }
}
puts "check pins by side: $sides"

# layers: the tile within its own layers, signal wires to the top signal
# layer, supplies to the top supply layer with their pins there
set tile_level [[$tech findLayer $tile_top_layer] getRoutingLevel]
if {[llength $tiles]} {
    set master [[lindex $tiles 0] getMaster]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $tile_level} {
                    fail "tile pin [$mterm getName] is on [$layer getName], above $tile_top_layer"
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $tile_level} {
            fail "the tile obstructs [$layer getName], above $tile_top_layer"
            break
        }
    }
}
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set limit [expr {$supply ? $supply_level : $top_level}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {[[$wire getTechLayer] getRoutingLevel] > $limit} {
                fail "net [$net getName] has a wire on [[$wire getTechLayer] getName]"
                break
            }
        }
    }
    if {!$supply && [$net getWire] ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin [$net getWire]
        set high {}
        while {$high eq "" && [$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                    set high [[$shape getTechLayer] getName]
                    break
                }
            }
        }
        if {$high ne ""} {
            fail "net [$net getName] is routed on $high"
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    if {[lsort -unique $layers] ne [list $top_supply_layer]} {
        fail "supply pin [$bterm getName] is on [lsort -unique $layers], not $top_supply_layer"
    }
}
puts "check layers: tile to $tile_top_layer, signals to $top_signal_layer, supplies to $top_supply_layer"

# cell area in the west region and in the spine, for the record
set west_x [[[lindex $tiles 0] getBBox] xMin]
set areas {west 0.0 spine 0.0}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [string match FILLER* [[$inst getMaster] getName]]} continue
    set region [expr {[$box xMin] + [$box xMax] < 2 * $west_x ? "west" : "spine"}]
    dict set areas $region [expr {[dict get $areas $region] + [um [$box getDX]] * [um [$box getDY]]}]
}
set rows {west 0.0 spine 0.0}
foreach row [$block getRows] {
    set box [$row getBBox]
    set west_width [expr {max(0, min([$box xMax], $west_x) - [$box xMin])}]
    set spine_width [expr {max(0, [$box xMax] - max([$box xMin], $west_x))}]
    dict set rows west [expr {[dict get $rows west] + [um $west_width] * [um [$box dy]]}]
    dict set rows spine [expr {[dict get $rows spine] + [um $spine_width] * [um [$box dy]]}]
}
foreach region {west spine} {
    set cells [dict get $areas $region]
    set free [dict get $rows $region]
    puts [format "check %s region %.0f um2 of cells and taps in %.0f um2 of rows, %.1f %%" \
        $region $cells $free [expr {$free > 0 ? 100 * $cells / $free : 0}]]
}

if {$failures} {
    puts "FAIL $failures floorplan findings on [file tail $::env(CHECK_ODB)]"
    exit 1
}
puts "PASS floorplan checks on [file tail $::env(CHECK_ODB)]"
