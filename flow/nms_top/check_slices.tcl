# Bit-slice registers of every tile instance, counted in top coordinates
#
#   make check_slices    (CHECK_ODB, TILE_ODB, SLOT_TABLE, TILE_ORIENT, TILES)

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top_odb [setting CHECK_ODB build/nms_top/6_final.odb]
set tile_odb [setting TILE_ODB build/iou_tile/6_final.odb]
set slot_file [setting SLOT_TABLE build/iou_tile/bit_slices.tsv]
set expected_orient [setting TILE_ORIENT R0]
set expected_tiles [setting TILES 8]
set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

proc finish {} {
    if {$::failures} {
        puts "FAIL bit slices: $::failures findings"
        exit 1
    }
    puts "PASS bit slices: every scripted register of $::expected_tiles tiles on its slot"
    exit 0
}

foreach file [list $top_odb $tile_odb $slot_file] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "missing $file"
    }
}
if {$failures} {
    finish
}

# Lower-left corner of a box of a master (width, height) after the
# instance's orientation, in the master's own coordinates.
proc oriented_corner {orient width height x0 y0 x1 y1} {
    set xs {}
    set ys {}
    foreach {x y} [list $x0 $y0 $x1 $y1 $x0 $y1 $x1 $y0] {
        switch -- $orient {
            R0    { set point [list $x $y] }
            MX    { set point [list $x [expr {$height - $y}]] }
            MY    { set point [list [expr {$width - $x}] $y] }
            R180  { set point [list [expr {$width - $x}] [expr {$height - $y}]] }
            R90   { set point [list [expr {$height - $y}] $x] }
            R270  { set point [list $y [expr {$width - $x}]] }
            MXR90 { set point [list $y $x] }
            MYR90 { set point [list [expr {$height - $y}] [expr {$width - $x}]] }
            default { error "unknown orientation $orient" }
        }
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys]]
}

# tile database
set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db $tile_odb
set tile_block [[$tile_db getChip] getBlock]
set tile_die [$tile_block getDieArea]
set tile_dbu [$tile_block getDbUnitsPerMicron]
set tile_name [$tile_block getName]
set row_height [[[lindex [$tile_block getRows] 0] getSite] getHeight]

# slot table: register, slice, slot corner in um
set slots {}
set handle [open $slot_file]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line] || [string match instance* $line]} continue
    lassign [split $line \t] name slice x y
    if {![string is double -strict $x] || ![string is double -strict $y]} {
        fail "unreadable slot line: $line"
        continue
    }
    set inst [$tile_block findInst $name]
    if {$inst eq "NULL"} {
        fail "slot register $name is not in $tile_odb"
        continue
    }
    set box [$inst getBBox]
    set master [$inst getMaster]
    set slot_x [expr {round($x * $tile_dbu) - [$tile_die xMin]}]
    set slot_y [expr {round($y * $tile_dbu) - [$tile_die yMin]}]
    lappend slots [list $name \
        [list [expr {[$box xMin] - [$tile_die xMin]}] [expr {[$box yMin] - [$tile_die yMin]}] \
              [expr {[$box xMax] - [$tile_die xMin]}] [expr {[$box yMax] - [$tile_die yMin]}]] \
        [list $slot_x $slot_y [expr {$slot_x + [$master getWidth]}] [expr {$slot_y + [$master getHeight]}]]]
}
close $handle
puts "slot table: [llength $slots] registers of $tile_name"
if {![llength $slots]} {
    fail "no slot register read from $slot_file"
    finish
}

# top database
read_db $top_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$dbu != $tile_dbu} {
    fail "database units differ: $dbu in the top, $tile_dbu in the tile"
    finish
}
set named {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_name} {
        lappend named [list [$inst getName] $inst]
    }
}
set tiles [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
if {[llength $tiles] != $expected_tiles} {
    fail "[llength $tiles] instances of $tile_name in the top, expected $expected_tiles"
}

# Rows run along x unless the tile is turned by a quarter.
set width [$tile_die dx]
set height [$tile_die dy]
if {[string match *90 $expected_orient]} {
    set along_limit $row_height
    set across_limit [expr {2 * $dbu}]
} else {
    set along_limit [expr {2 * $dbu}]
    set across_limit $row_height
}

# The slots go into top coordinates with the orientation the floorplan sets,
# the registers with the one the top database holds, so a tile turned or
# mirrored against its slices shows as misses.
foreach tile $tiles {
    set master [$tile getMaster]
    if {[$master getWidth] != $width || [$master getHeight] != $height} {
        fail "[$tile getName]: the master is [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um, the tile database's die [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"
        continue
    }
    if {![$tile isPlaced]} {
        fail "[$tile getName] is not placed"
        continue
    }
    set origin [$tile getBBox]
    set origin_x [$origin xMin]
    set origin_y [$origin yMin]
    set orient [$tile getOrient]
    set on_slot 0
    set worst {}
    foreach slot $slots {
        lassign $slot name register_box slot_box
        lassign [oriented_corner $orient $width $height {*}$register_box] register_x register_y
        lassign [oriented_corner $expected_orient $width $height {*}$slot_box] slot_x slot_y
        set dx [expr {abs($register_x - $slot_x)}]
        set dy [expr {abs($register_y - $slot_y)}]
        if {$dx <= $along_limit && $dy <= $across_limit} {
            incr on_slot
        } elseif {$worst eq ""} {
            set worst [format "%s at (%.3f, %.3f), slot (%.3f, %.3f)" $name \
                [expr {($origin_x + $register_x) / double($dbu)}] [expr {($origin_y + $register_y) / double($dbu)}] \
                [expr {($origin_x + $slot_x) / double($dbu)}] [expr {($origin_y + $slot_y) / double($dbu)}]]
        }
    }
    set line [format "%s %s at (%.3f, %.3f): %d of %d registers on their slots" [$tile getName] $orient \
        [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}] $on_slot [llength $slots]]
    if {$on_slot == [llength $slots]} {
        puts "check slices $line"
    } else {
        fail "$line; first miss $worst"
    }
}

finish
