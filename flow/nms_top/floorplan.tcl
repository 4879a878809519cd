# Top floorplan: outline from the tile row, tiles and SRAMs, keep-outs, taps
# and pins
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

read_kit_lefs
read_kit_liberty
read_verilog $build/1_synth.v
link_design $top
apply_settings
set ::flow_scan_free 1
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {int(round($value * $::dbu))}]
}

# Positions snap to a grid common to the M5 tracks (0.048) and the sites
# (0.054), so that the tiles' M5 pins stay on the top's tracks.
set grid 0.432
proc snap_down {value} {
    return [expr {floor($value / $::grid + 1e-6) * $::grid}]
}

set row_height 0.27
set margin $::env(CORE_MARGIN)
set spine $::env(SPINE_HEIGHT)
set channel $::env(TILE_CHANNEL)
set sram_channel $::env(SRAM_CHANNEL)

# macros by query
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "iou_tile"} {
        if {![regexp {u_tile(\d+)$} [$inst getName] -> index]} {
            error "floorplan: tile [$inst getName] has no index"
        }
        lappend tiles [list $index $inst]
    } elseif {[regexp {u_(box_store|sort_a|sort_b)(\d)} [$inst getName] -> role tier]} {
        dict set srams $tier $role $inst
    } else {
        error "floorplan: macro [$inst getName] has no place in the floorplan"
    }
}
set tiles [lmap pair [lsort -integer -index 0 $tiles] {lindex $pair 1}]
if {[llength $tiles] != 8} {
    error "floorplan: [llength $tiles] tiles found, 8 expected"
}
if {[lsort [dict keys $srams]] ne {0 1}} {
    error "floorplan: SRAM tiers [dict keys $srams] found, 0 and 1 expected"
}

# outline
# The height is the tile, the spine above it and the margins, in whole rows.
# The width follows from the 5:1 outline, and the west region takes what the
# tile row leaves.
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set core_height [expr {ceil(($tile_height + $spine) / $row_height - 1e-6) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {round($die_height * $::env(ASPECT_RATIO) / $grid) * $grid}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# tile row
# Tiles sit on the south edge of the core, west to east by index, all R0 with
# their pins on the north edge under the spine.
# The channel grows to the next grid step, so that every tile, not only the
# first, lands on the grid.
set tile_pitch [expr {ceil(($tile_width + $channel) / $grid - 1e-6) * $grid}]
set channel [expr {$tile_pitch - $tile_width}]
set tile_x0 [snap_down [expr {$core_x1 - 8 * $tile_width - 7 * $channel}]]
set index 0
foreach tile $tiles {
    set x [expr {$tile_x0 + $index * $tile_pitch}]
    $tile setOrient R0
    $tile setLocation [dbu $x] [dbu $core_y0]
    $tile setPlacementStatus FIRM
    incr index
}
set spine_y0 [expr {$core_y0 + $tile_height}]
set west_width [expr {$tile_x0 - $core_x0}]

# SRAMs
# Two tiers on the south edge of the west region, each west to east: key
# store (sort_a), sort pair B, box store. All are mirrored (MY) so that their
# pins, on the macro's west edge in R0, face east into a channel of their own.
set x $core_x0
set sram_columns {}
foreach role {sort_a sort_b box_store} {
    set width 0
    foreach tier {0 1} {
        set inst [dict get $srams $tier $role]
        set width [expr {max($width, [um [[$inst getMaster] getWidth]])}]
    }
    lappend sram_columns $role $x $width
    set x [expr {$x + $width + $sram_channel}]
}
set sram_east $x
set y $core_y0
foreach tier {0 1} {
    set height 0
    foreach {role column_x width} $sram_columns {
        set inst [dict get $srams $tier $role]
        $inst setOrient MY
        $inst setLocation [dbu $column_x] [dbu $y]
        $inst setPlacementStatus FIRM
        set height [expr {max($height, [um [[$inst getMaster] getHeight]])}]
    }
    set y [expr {$y + $height}]
    # The lowest pins of the upper tier (rd_out[0], 48 nm above its edge)
    # sit too close to the lower tier's M4 obstruction for any wire: runs
    # top-08 and top-09 each ended with three M4 spacing faults there.
    if {$tier == 0} {
        set y [expr {$y + $::env(SRAM_TIER_GAP)}]
    }
}
set sram_north $y
source $::env(FLOW)/nms_top/sram_tracks.tcl

# The west region must hold the SRAM block and the top's own cells at the
# planned density beside it.
set logic_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set logic_area [expr {$logic_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
}
set west_area [expr {$west_width * $core_height - ($sram_east - $core_x0) * ($sram_north - $core_y0)}]
set spine_area [expr {($core_x1 - $tile_x0) * ($core_y1 - $spine_y0)}]
set west_density [expr {$logic_area / $west_area}]
puts [format "outline %.3f x %.3f um, tiles %.3f x %.3f um, channels %.3f um" \
    $die_width $die_height $tile_width $tile_height $channel]
puts [format "west region %.3f um wide, SRAM block %.3f x %.3f um, spine %.3f um" \
    $west_width [expr {$sram_east - $core_x0}] [expr {$sram_north - $core_y0}] [expr {$core_y1 - $spine_y0}]]
puts [format "cells %.0f um2, %.0f %% of the west region's free area (%.0f um2), spine %.0f um2" \
    $logic_area [expr {100 * $west_density}] $west_area $spine_area]

# Scan flops and repair have added about 15 % to the synthesised area. Every
# um of extra spine height widens the die, and so the west region, by five.
set placed_area [expr {1.15 * $logic_area}]
set target $::env(WEST_DENSITY)
if {$placed_area > $target * $west_area} {
    set extra [expr {$placed_area / $target - $west_area}]
    set rows [expr {int(ceil($extra / ($::env(ASPECT_RATIO) * $die_height) / $row_height))}]
    puts [format "west region over its density target: %.0f um2 placed in %.0f um2 is %.0f %%, against %.0f %%; a spine %.2f um taller would hold it" \
        $placed_area $west_area [expr {100 * $placed_area / $west_area}] [expr {100 * $target}] [expr {$rows * $row_height}]]
}

if {$sram_east > $tile_x0 - $channel} {
    error "floorplan: the SRAM block ([format %.1f [expr {$sram_east - $core_x0}]] um) does not fit the west region ($west_width um)"
}

# rows and taps
# Rows are cut around every macro. Row pieces narrower than the SRAM channel
# rows go, which empties the channels between tiles.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
    -row_min_width $::env(ROW_MIN_WIDTH)
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R

# keep-outs
# Hard blockages over the channels between tiles, where no top cell belongs,
# and soft ones over the SRAM pin channels: global placement leaves those to
# the SRAM nets, while repair may still put hold buffers there.
for {set index 0} {$index < 7} {incr index} {
    set box [[lindex $tiles $index] getBBox]
    set x0 [um [$box xMax]]
    create_blockage -region [list $x0 $core_y0 [expr {$x0 + $channel}] $spine_y0]
}
foreach {role column_x width} $sram_columns {
    set x0 [expr {$column_x + $width}]
    create_blockage -soft -region [list $x0 $core_y0 [expr {$x0 + $sram_channel}] $sram_north]
}

# pins
source $::env(FLOW)/nms_top/pins.tcl

stage_report 2_floorplan
checkpoint 2_floorplan
